# Tunja-ERS egress shaper-resequencer, area-recovered implementation: limits of the specification,
# those of the released block but for the outline band, which the smaller netlist may shrink
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram_256x128 = 4.0
fakeram7_256x32 = 2.0
fakeram7_128x64 = 2.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# North edge: reassembly input (clk_core)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# North edge: credit output (clk_fab)
[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# South edge: egress output (clk_core)
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# West edge: pass-through input (clk_fab)
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# East edge: pass-through output (clk_fab)
[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.550]

# East edge: AXI4-Lite (clk_cfg)
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Every other port and mode: scan ports in shift, drivers and loads
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Eight SRAM macros: four 256x256, one 256x128, two 256x32, one 128x64
[[goal]]
figure = "macro_area_um2"
min = 13630.0
max = 13650.0

# One beat in and one out every core cycle, from the sustained workload
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000.0

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 1000.0

# Credit loop: a credit reaches the clk_fab FIFO within 8 clk_core cycles of the dequeue that
# frees it and the cr_ pins within 6 more clk_fab cycles, 8 x 0.8889 + 6 x 1.0 ns, as the
# longest time that any run of the bench prints on its 'FIGURE credit_grant_ns' line
[[goal]]
figure = "bench_max_credit_grant_ns"
max = 13.11

# Outline: a 1.5:1 rectangle sized for 52% utilization of the standard cells (flops swapped to
# scan flops) and the macros at the floorplan. Release 1.0's netlist gave 256.176 x 170.640 um,
# 43,713.9 um2, with about 8,140 um2 of cells. A smaller netlist shrinks it: 42,000 um2 leaves room
# for the 290 um2 of QN inverters and about 7% of the other cells to go; the upper bound is
# release 1.0's
[[goal]]
figure = "die_area_um2"
min = 42000.0
max = 44380.0
