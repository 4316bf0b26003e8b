VERSION 5.8 ;
DESIGN ers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_ram fakeram7_256x32 + FIXED ( 20000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u_core_clock_mux.u_mux AO22x2_ASAP7_75t_R + FIXED ( 324 0 ) N ;
    - scan_clock_tap BUFx4f_ASAP7_75t_L + FIXED ( 648 0 ) N ;
    - clkbuf_0 BUFx12f_ASAP7_75t_L + PLACED ( 972 0 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clkbuf_gated BUFx4f_ASAP7_75t_L + PLACED ( 2268 0 ) N ;
    - clkinv_0 INVx3_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - clkinv_1 INVx3_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 5184 0 ) N ;
    - flop_d DFFHQNx1_ASAP7_75t_R + PLACED ( 6264 0 ) N ;
    - inv_a INVx1_ASAP7_75t_R + PLACED ( 7236 0 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 7398 0 ) N ;
    - inv_b INVx1_ASAP7_75t_R + PLACED ( 7614 0 ) N ;
    - inv_d INVx1_ASAP7_75t_R + PLACED ( 7776 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 7938 0 ) N ;
    - input5 BUFx2_ASAP7_75t_R + PLACED ( 8154 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 8424 0 ) N ;
    - output6 BUFx2_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 8910 0 ) N ;
    - rebuffer9 HB1xp67_ASAP7_75t_R + PLACED ( 9126 0 ) N ;
    - cell_unplaced AND2x2_ASAP7_75t_R ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - clk_core ( PIN clk_core ) ( u_core_clock_mux.u_mux A1 ) ;
    - clk_cfg ( PIN clk_cfg ) ;
    - scan_clk ( PIN scan_clk ) ( scan_clock_tap A ) ;
    - scan_clock ( scan_clock_tap Y ) ( u_core_clock_mux.u_mux B1 ) ;
    - core_root ( u_core_clock_mux.u_mux Y ) ( clkbuf_0 A ) ;
    - core_leaf ( clkbuf_0 Y ) ( flop_a CLK ) ( flop_b CLK ) ( u_gate.u_icg CLK ) ( u_ram clk ) ;
    - gated ( u_gate.u_icg GCLK ) ( clkbuf_gated A ) ;
    - gated_leaf ( clkbuf_gated Y ) ( flop_c CLK ) ;
    - clk_fab ( PIN clk_fab ) ( clkinv_0 A ) ;
    - fab_inverted ( clkinv_0 Y ) ( clkinv_1 A ) ;
    - fab_leaf ( clkinv_1 Y ) ( flop_d CLK ) ;
    - a_qn ( flop_a QN ) ( inv_a A ) ;
    - b_qn ( flop_b QN ) ( hold7 A ) ;
    - b_qn_late ( hold7 Y ) ( inv_b A ) ;
    - d_qn ( flop_d QN ) ( inv_d A ) ;
    - rx_data[0] ( PIN rx_data[0] ) ( hold1 A ) ;
    - rx_late ( hold1 Y ) ( input5 A ) ;
    - rx_buffered ( input5 Y ) ( nand_0 A ) ;
    - logic ( inv_a Y ) ( nand_0 B ) ( rebuffer9 A ) ;
    - result ( nand_0 Y ) ( output6 A ) ;
    - result_buffered ( output6 Y ) ( hold2 A ) ;
    - tx_valid ( hold2 Y ) ( PIN tx_valid ) ;
END NETS
END DESIGN
