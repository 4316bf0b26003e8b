include = "signoff/ers_area.limits.toml"
design = "eco/design3.json"

# clk_cfg is clk_core divided by two and edge-aligned, so their paths are timed, not synchronized
related_clocks = [["clk_cfg", "clk_core"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ers_func.sdc", "constraints/ers_eco1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_shift.sdc"]

# Macros, each with the project's model
[[macro]]
name = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv", "sim/macros/ers_fakeram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv", "sim/macros/ers_fakeram_model.sv"]

# Built files
[files]
synth = "build/revb/synth/ers.v"
def = "build/revb/final/ers.def"
gds = "build/revb/final/ers.gds"

# Chip integration drops revision B into release 1.2's place: every port, pin shape, the edge and
# order of every pin, and the die and core, as release 1.2's final layout has them
[frozen]
start = "build/area/final/ers.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B implements release 1.3's function with three faults fixed in the RTL, anew from synthesis on release 1.2's outline and pins, so the cells and wires change while the ports, the pin shapes, the edge and order of the pins, the die and the core stay"

# Targets of revision B, set before its first layout from release 1.2's 52,763 placed cells by
# cause. Hold buffers 1,655, of a fresh repair on the same margins: 1,750. Clock tree 340, with
# the registers of the three fixes among its sinks: 360. Port buffers 596 on the same ports: 596,
# since each output's buffer only changes place. QN inverters 4,908, and 4,911 in release 1.3:
# 4,950 with the new registers. Remaining logic 45,264, 13 more in release 1.3, then the drain's
# fallback choice, the room with the expiries in flight and the drop queue's own write slot, a
# few hundred cells, and a fresh placement's setup repair, which moved by 1% between layouts of
# release 1.2: 46,300. That gives 53,956, so at most 54,000, release 1.2's own target.
[[goal]]
figure = "placed_cells"
max = 54000

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties scan_out low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a scan chain passes from one clock domain into the next"

# Domain resets, released through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage_n", "u_core_reset_sync.second_stage_n"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released on clk_core through the two stages of u_core_reset_sync; the registers that the core reset holds rather than clears take its retimed copy, which two more clk_core flops launch"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.first_stage_n", "u_cfg_reset_sync.second_stage_n"]
modes = ["func"]
reason = "rst_cfg_n is asserted asynchronously and released on clk_cfg through the two stages of u_cfg_reset_sync; the configuration registers and the epoch take its retimed copy, which two more clk_cfg flops launch"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.first_stage_n", "u_fab_reset_sync.second_stage_n"]
modes = ["func"]
reason = "rst_fab_n is asserted asynchronously and released on clk_fab through the two stages of u_fab_reset_sync; the flush of the FIFO's read pointer takes its retimed copy, which two more clk_fab flops launch"

# Scan mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_fab_n"]
modes = ["shift"]
reason = "with scan_mode high each reset synchronizer passes its pin straight to the domain, so the tester drives the resets as inputs timed against scan_clk"

# Credit FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_credit_fifo.write_pointer_gray", "u_credit_fifo.read_pointer_gray"]
reason = "each FIFO pointer is held in Gray code alone, so one bit moves at a time; the write pointer crosses into u_write_pointer_sync on clk_fab and the read pointer into u_read_pointer_sync on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_credit_fifo.storage"]
reason = "an entry is written on the clk_core edge that advances the Gray write pointer, and clk_fab reads it only once that pointer has passed u_write_pointer_sync"

# Cfg reset to fab, added by release 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.second_stage_n"]
to = ["u_cfg_reset_to_fab.first_stage"]
reason = "the cfg reset reaches the fab side through the two-flop synchronizer u_cfg_reset_to_fab, whose output clears the epoch at the pins only together with the core and fab resets"

# Epoch at the pins, added by release 1.1
[[crossing]]
scheme = "synchroniser"
from = ["u_credit_fifo.next_epoch"]
to = ["u_credit_fifo.u_next_epoch_sync.first_stage"]
reason = "the epoch that the next resync carries changes only when a resync reaches the pins, and crosses into the two-flop synchronizer u_next_epoch_sync on clk_core, which the engine reads only for the next resync"

# Resets between core and fab
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_reset_sync.second_stage_n"]
to = ["u_fab_reset_to_core.first_stage"]
reason = "the fab reset reaches the credit engine and the FIFO's core side through the two-flop synchronizer u_fab_reset_to_core, whose output holds the write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage_n"]
to = ["u_core_reset_to_fab.first_stage"]
reason = "the core reset reaches the FIFO's fab side through the two-flop synchronizer u_core_reset_to_fab, whose output flushes the read pointer and clears the credit pins"

# Inputs that no logic needs
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "every register is one aligned 32-bit word, so the byte offset within the word is ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "no writable field lies above bit 15, so the upper two byte lanes of a write are ignored"

[[allow]]
what = "unread_input"
names = ["rx_empty[0]", "rx_empty[1]", "rx_empty[2]", "rx_empty[3]", "rx_empty[4]"]
reason = "the empty bytes of the last beat follow from rx_len, which arrives with the SOP, so the block does not read rx_empty"

# The admission loop checks, bound into ers_admission in a bench of their own, since the sign-off bench
# acts at the pins alone; they count for coverage and mutants
[[extra_bench]]
top = "ers_tb"
files = ["build/revb/src/tb/ers_tb_pkg.sv", "build/revb/src/tb/ers_tb.sv", "build/revb/src/tb/ers_admission_checks.sv"]
plusargs = ["+test=admission", "+test=workload"]
timescale = "1ns/1ps"

# Hand-off views, written by make revb-handoff from the routed layout
[[rebuilt]]
committed = "views/revb/ers.lef"
built = "build/revb/handoff/ers.lef"

[[rebuilt]]
committed = "views/revb/ers_*.lib"
built = "build/revb/handoff/ers_*.lib"
