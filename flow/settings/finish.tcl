# Finishing settings

# Fill every gap in the rows: decaps where they fit, then fillers. Each threshold has its own
# implant, so each gets fill cells of its own flavour.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Physical cells left out of the hand-off netlist
set physical_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*}

# Cell layouts merged into the GDS; the fakeram macros have none
set cell_gds {asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
set empty_cells {fakeram.*}
