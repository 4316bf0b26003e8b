# Tunja-ERS

Tunja-ERS is the fabric egress shaper-resequencer of a line-card fabric interface chip, one per 200 GbE
egress port. It takes reassembled 256-bit packet beats from the fabric, restores their order per source card
and class over an 8-packet window, keeps them in one shared 32 KB buffer with dynamic-threshold admission and
a lossless reserve, and drains them to the egress packet processor through a token bucket per class and a
deficit weighted round robin. A credit engine returns buffer credits to the source cards on the fabric clock,
and a 528-bit pass-through bus crosses the block on the same clock. It is built flat in ASAP7 at 1.125 GHz, with
eight SRAM macros and six traffic classes. Revision B (release 2.2) is the newest: release 1.3's function with
its faults fixed in the RTL, laid out anew from synthesis on release 1.2's outline and pins. Its drain starts a
packet in every cycle in which a class may start one, no SOP that has passed the pins waits for room in the
release queue, the credit engine never loses a drop return, every gap ages at each tick, and two resyncs in a
row at the `cr_` pins never carry the same epoch, whatever the phase of a fab reset. Releases 1.0 to 1.3 rebuild
byte for byte on the same flow library, and release 1.3 stays not signed off.

<img src="runs/ers_revb_route.png" width="480" alt="Routed layout of revision B">

## Releases

A tag does not travel with every copy of the repository, so each release is named here by its commit. The
records of release 2.2's closing run follow 32d638b (`runs/revb_release22.rst`), and those of release 2.1's
follow dc64fc7 (`runs/revb_release21.rst`). Release 2.0's layout is built
by the same targets at its own commit. The records of release 2.0's closing run follow 306334a, with the make order fix of ca5b692, and the testbench patch
`eco/tb3.patch` (merged in c57e3dd) comes after release 2.0 and was not part of its closing run. The
records of release 1.3's closing run follow 1d01339 and keep its build inputs. Commit
4638cae adds the records of the closing and release runs to 439217c, whose build inputs it keeps, as a854a0b does
for 480b5b1, and 0d891e1 does for the release runs of 4b9f9c8 and efb737e, whose layouts are the same.

| Release | Commit | Sign-off level | Layout | Sign-off |
|---|---|---|---|---|
| 2.2 | 32d638b | `ers_revb` (`signoff/ers_revb.toml`) | Release 2.1's netlist, layout and views. The RTL checks stay off from shift mode until their domain's reset (`eco/rtl5.patch`); only the checks read the new flags and synthesis removes them, so `make revb-final` rebuilds release 2.1's layout byte for byte | SIGNOFF PASS at `ers_revb` on a clean checkout of 32d638b, own checks and hold correlation passing, record written and equal to release 2.1's; SIGNOFF PASS under the release bars, record compared, in the same checkout at 927b6c2 (`runs/revb_release22.rst`) |
| 2.1 | dc64fc7 | `ers_revb` (`signoff/ers_revb.toml`) | Revision B with four more faults mended in the RTL (`eco/rtl4.patch`): the drain's stall in step with the write bank, a lost gap tick, RTL checks in shift mode and the epoch of the next resync; laid out anew in the same way, `make revb-final` | SIGNOFF PASS at `ers_revb` on a clean checkout of dc64fc7, own checks and hold correlation passing, record written; SIGNOFF PASS under the release bars, record compared, in the same checkout at 0bc8702 (`runs/revb_release21.rst`) |
| 2.0 | 306334a | `ers_revb` (`signoff/ers_revb.toml`) | Revision B: release 1.3's function with the drain, the release-queue room and the drop queue fixed in the RTL, from synthesis on release 1.2's outline and pins, `make revb-final` | SIGNOFF PASS at `ers_revb` on a clean checkout of 306334a, own checks passing, hold correlation 0.07 ps over its margin (listed); not run under the release bars (`runs/revb_release.rst`) |
| 1.3 | 1d01339 | `ers_eco2` (`signoff/ers_eco2.toml`) | Functional ECO on release 1.2's final database, `make eco2-final` | Not signed off: SIGNOFF OPEN on a clean checkout, every failure from `test=workload`, which fails on the drain's fault (What is open); SIGNOFF FAIL under the release bars (`runs/eco2.rst`) |
| 1.2 | 0d891e1 | `ers_area` (`signoff/ers_area.toml`) | Release 1.1's function from synthesis with fewer cells, `make area-final` | SIGNOFF PASS under the release bars at all three levels on a clean checkout of 4b9f9c8, and again at all three on a clean checkout of efb737e, `ers_eco1` in a run of its own (`runs/area.rst`) |
| 1.1 | 4638cae | `ers_eco1` (`signoff/ers_eco1.toml`) | Functional ECO on release 1.0's final database, `make eco1-final` | SIGNOFF PASS on a clean checkout of 439217c, under the release bars on a clean checkout of 1149196 (`runs/eco1.rst`), and again in the release run of 1.2 |
| 1.0 | a854a0b | `ers` (`signoff/ers.toml`) | The flow from RTL to GDS, `make final` | SIGNOFF PASS under the release bars on a clean checkout of 480b5b1 (`runs/release.rst`), and again in the release runs of 1.1 and 1.2 |

Revision B (releases 2.0 to 2.2) is the level `ers_revb` (`flow/revb.mk`). Its RTL is release 1.3's sources
with `eco/rtl3.patch`, `eco/rtl4.patch` and `eco/rtl5.patch` applied after the locked patches, and its
testbench adds `eco/tb3.patch`, `eco/tb4.patch` and `eco/tb5.patch`. The drain chooses a class in every cycle in which one may start a packet,
and holds its choice, turn and spare while the start waits only for its bank's read slot. Where the chosen queue
empties in the cycle of the choice, a spare class, taken from the ready classes first, starts instead. Expiries in flight count in the room that an SOP needs, an expiry needs one entry
more to spare, and no expiry is decided while an SOP waits in the input buffer, so no SOP that has passed the
pins waits for the release queue. The credit engine writes a waiting drop return in a FIFO entry of its own
between the pipeline's writes, so a return waits at most one cycle and the drop queue never overflows. The pins
reach `rx_ready` only through a final select. A record write no longer hides the gap timeout tick of its cycle,
the RTL checks are off from shift mode until their domain's reset, the epoch of the next resync follows the `cr_` pin registers, and the
credit engine opens an epoch without the unretimed core reset. The layout runs the stage scripts of `flow/` on release 1.2's
settings with revision B's own in `flow/settings/revb/`: each output's buffer drives its pin alone, the clock
trees are built from SLVT buffers, and a second ECO pass after the hold buffer trim repairs hold only where a
functional scene misses its margin (`doc/plan.rst`, Work-conserving drain, Room for an SOP at the pins and Drop
returns; `doc/integration.rst`, Revision B; `runs/revb_rtl.rst`, `runs/revb_drop_queue.rst`,
`runs/revb_layout.rst`, `runs/revb_drain.rst`, `runs/revb_release21.rst`, `runs/revb_release22.rst`).

Release 1.3 is the level `ers_eco2`. Ingress registers whether the next beat at the pins starts a packet, and
`rx_ready` then also needs room in the release queue for that SOP, judged from the queue's counts of the current
cycle and the resequencer's registered copies of the batch flags. A gap expiry is decided on the same room. The
RTL change is `eco/rtl2.patch`, applied after the locked patches, and `flow/eco1.tcl` places it on release 1.2's
final database with its own settings (`flow/settings/area/eco2.tcl`): 55 cells added, 39 removed, none moved and
135 nets rerouted. The testbench patch `eco/tb2.patch` puts every clock edge on an even picosecond and every step
of the test sequence on an odd one, and every run's transfer log is the same in both simulators (`make
eco2-transfers`). The pins, outline and constraints are release 1.2's (`doc/plan.rst`, Room for an SOP at the
pins; `doc/integration.rst`, Release 1.3).

Release 1.2 is release 1.1's RTL, testbench and constraints, laid out anew as the level `ers_area`
(`flow/settings/area/`, `flow/area.mk`). Synthesis runs at high effort and turns register enables that 8 bits or more
share into clock gates. An output that the inverter behind a register's QN drives alone takes no further
buffer. The flow extracts the routed layout as sign-off does, repairs hold on those wires with a margin of 1 ps,
and a trim stage then takes out every hold buffer that no scene needs. The ports, the edge, layer and order of
every pin, the macro row and the power grid are release 1.1's, on a die 0.864 um narrower (`doc/plan.rst`,
Area-recovered implementation; `doc/integration.rst`, Release 1.2).

Release 1.1 changes the credit engine. A freed unit's credit reaches the credit FIFO within 8 clk_core cycles
in every state, and every resync at the `cr_` pins carries the complement of the epoch of the one before. Its
changes are patches in `eco/` that make applies to a copy, on release 1.0's routed database (`flow/eco1.tcl`).

## Targets and results

The Release 2.2 column comes from the closing run of release 2.2, `make THREADS=8 SIGNOFF_FLAGS=--record
revb-signoff` on a clean checkout of commit 32d638b placed beside the locked copy (record
`runs/revb_release22.rst`). It rebuilt release 1.2's layout byte for byte and revision B's with release 2.1's
DEF, da23a61edb811725ed3d8bde639e8e4cbdc4881fb27d9db5ac4f95ebcd43e3c6, since synthesis of the mended RTL gives
release 2.1's netlist byte for byte, and gave **SIGNOFF PASS** at `ers_revb` (30 passed, the figures written to
`runs/signoff.csv`, where they equal release 2.1's, rather than compared), with the own checks and the hold
correlation passing. The same checkout, brought to commit 927b6c2, whose changes after 32d638b are records and
documents only, so that make rebuilt nothing, then gave **SIGNOFF PASS** at `ers_revb` under the release bars
(`SIGNOFF_FLAGS=--release`, 31 passed, the record compared, 18 of 18 figures), with the own checks and the hold
correlation passing again. Release 2.1's closing run on dc64fc7 gave the same layout figures
(`runs/revb_release21.rst`). CI (`.ci/run`, which runs `make ci`)
passed in 11 minutes on a fresh clone of 927b6c2 with an empty `HOME`. Release 2.0's figures, from its closing
run on commit 306334a, are in `runs/revb_release.rst`: there `ers`, `ers_eco1`, `ers_area` and `ers_revb` gave
SIGNOFF PASS and `ers_eco2` SIGNOFF OPEN. The columns of releases 1.3 to 1.0 give the figures of release 1.3's closing run on
commit 66e0b9a (`runs/eco2.rst`), which the earlier releases' records reproduce.

| Target | Specification | Release 2.2 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | 0.8889 ns on clk_core, 25 ps uncertainty, 5% OCV | +48.8, +169.5, +217.0 ps | +10.2, +167.5, +234.3 ps | +14.9, +186.3, +234.3 ps | +26.8, +167.7, +210.1 ps | +44.5, +167.5, +209.9 ps | met |
| Setup, shift, SS / TT / FF | 10 ns on scan_clk | +4,365.0, +4,749.7, +4,798.1 ps | +4,308.6, +4,608.8, +4,721.1 ps | +4,306.0, +4,608.9, +4,721.2 ps | +4,530.4, +4,799.3, +4,838.8 ps | +4,530.1, +4,801.8, +4,840.9 ps | met |
| Hold, func, SS / TT / FF | no negative slack, 8 ps uncertainty | +7.8, +8.0, +1.5 ps | +12.9, +10.0, +2.3 ps | +12.9, +10.0, +2.3 ps | +24.1, +12.5, +3.4 ps | +24.3, +13.4, +4.0 ps | met |
| Hold, shift, SS / TT / FF | no negative slack | +7.8, +8.0, +3.4 ps | +12.9, +3.5, +2.6 ps | +10.8, +3.6, +1.7 ps | +19.6, +13.4, +4.4 ps | +18.9, +12.0, +4.4 ps | met |
| Throughput | one beat in and one out every core cycle | 1,000 in and 1,000 out per 1,000 cycles (`test=workload`) | 1,000 in and 999.7 out per 1,000 cycles (`test=workload` fails, row D10) | 1,000 and 1,000 beats per 1,000 cycles (`test=workload`) | 1,000 and 1,000 | 1,000 in Verilator, 994.8 out in the simulator | met in 1.0 to 1.2, 2.1 and 2.2, 1.3 not met, listed |
| Credit loop end to end | 8 clk_core plus 6 clk_fab cycles, 13.11 ns | 11.6 ns at most | 11.51 ns at most | 11.85 ns at most (`bench_max_credit_grant_ns`) | 11.85 ns | 11.71 ns | met |
| Clock skew per domain | 80 ps (plan 50) | 43.2, 26.2, 19.1, 46.6 ps | 63.9, 19.7, 27.1, 66.6 ps | clk_core 63.8, clk_cfg 19.7, clk_fab 27.1, scan_clk 66.6 ps at SS | 63.8, 23.0, 22.4, 63.8 ps | 63.9, 21.9, 22.9, 63.9 ps | met |
| Insertion delay per domain | 350 ps (plan 280) | 286.7, 289.9, 268.0, 307.6 ps | 300.9, 303.5, 265.6, 323.9 ps | clk_core 300.8, clk_cfg 303.5, clk_fab 265.6, scan_clk 324.0 ps at SS | 309.3, 302.5, 273.2, 330.1 ps | 308.8, 300.8, 272.5, 329.6 ps | met |
| core and cfg sinks | within 80 ps of each other | 31.7 ps | 56.3 ps | 56.5 ps at SS | 60.2 ps | 60.2 ps | met |
| Hold buffers | 10% of standard-cell area | 132.6 um2, 1.48%, 1,825 buffers, 52 needed in no scene | 119.2 um2, 1.34%, 1,655 buffers, 88 needed in no scene | 119.2 um2, 1.34%, 1,655 buffers, 85 needed in no scene | 265.7 um2, 2.80%, 4,180 buffers, 2,410 needed in no scene | 265.7 um2, 2.81% | met |
| SLVT share | 25% of cells | 9.5% | 5.9% | 5.9% | 7.9% | 7.9% | met |
| Static IR drop | 3% per rail | 2.05% | not measured, its activity run fails | 2.05% | 2.10% | 2.10% | met in 1.0 to 1.2, 2.1 and 2.2, 1.3 not measured |
| Outline | 1.5:1, long side east-west, 52%, M1 to M7 | release 1.2's die, 54.7% | release 1.2's die, 54.4% | die 255.312 x 170.640 um (43,566.4 um2), 54.3% after routing | die 256.176 x 170.640 um (43,713.9 um2), 55.6% | same die, 55.5% | met |
| Scan | twelve chains within 10% | 12 chains of 1,107 or 1,108, shift simulation passes | 12 chains of 1,105 to 1,107, shift simulation passes | 12 chains of 1,105 or 1,106 flops, shift simulation passes | 12 chains of 1,104 to 1,109 | 12 chains of 1,105 or 1,106 | met |
| Macros | eight, 13,630 to 13,650 um2 | 13,639.9 um2 | 13,639.9 um2 | 13,639.9 um2 | 13,639.9 um2 | 13,639.9 um2 | met |
| Placed cells | about 52,800 (50,200 to 55,400), corrected from about 50,000 at the least class count | 53,248 (revision B's target at most 54,000) | 52,779 | 52,763 (release 1.2's target at most 54,000) | 60,688 | 60,599 | 1.2 to 2.2 met, 1.0 and 1.1 above |
| Pins | release 1.1's ports, edges and order (1.2), release 1.2's layout but the ECO (1.3) | frozen against release 1.2 (ports, pin shapes, pin order, die and core), 4 of 4 items | frozen against release 1.2, 7 of 7 items | frozen ports and pin order, 2 of 2 items | 7 of 7 frozen items against release 1.0 | - | met |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 router markers | 0, pass, 0 | 0, pass, 0 | met |
| Testbench, coverage, gate level | every run passes | 12 of 12 runs with `test=shift_exit`, 18 of 18 items, 99.5% of lines, 98.2% of branches, gate level 24 of 24 | 11 of 12 runs; coverage not run, 99.3% and 97.8% without `test=workload`; gate level 22 of 24 | every run, 18 of 18 items of the bench check, 99.3% of lines, 97.8% of branches, gate level passes | 12 of 12 runs, 99.3%, 97.8% | 12 of 12, 99.3%, 98.0% | met in 1.0 to 1.2, 2.1 and 2.2, 1.3 not met, listed |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | not run; 27 of 30, 19 of 20 without `test=workload` | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | met in 1.0 to 1.2, 2.1 and 2.2, 1.3 not run, listed |
| Power (workload, TT) | reported | 95.7 mW | not measured, its activity run fails | 95.1 mW, 69.1 mW of it in the macros | 100.1 mW | 100.4 mW | - |

The placed cells of each release by cause (`make revb-placed-cells`, `make eco2-placed-cells`, `make area-placed-cells`, `make placed-cells`), against the corrected plan of about 52,800 (`doc/plan.rst`, Size):

| Cause | Releases 2.1 and 2.2 | Release 1.3 | Release 1.2 | Release 1.1 |
|---|---|---|---|---|
| Hold buffers | 1,825 | 1,655 | 1,655 | 4,180 |
| Clock tree buffers and inverters | 426 | 340 | 340 | 340 |
| Port buffers | 493 | 596 | 596 | 1,560 |
| Single inverters on a scan flop's QN | 5,001 | 4,911 | 4,908 | 6,679 |
| Remaining logic, flops, latches and clock gates among it | 45,503 | 45,277 | 45,264 | 47,929 |
| Placed cells | 53,248 | 52,779 | 52,763 | 60,688 |
| Standard-cell area | 8,970.9 um2 | 8,891.5 um2 | 8,889.1 um2 | 9,476.9 um2 |

## What is open

- Release 2.2 was signed off at `ers_revb` alone, and its release run was made in the closing run's checkout
  brought to 927b6c2 rather than in a fresh one. The other four levels were last signed off in
  release 2.0's closing run, where `ers`, `ers_eco1` and `ers_area` had to be run again in the same checkout after a
  make order fault and the out-of-memory killer stopped them (`runs/revb_release.rst`).
- Revision B's mutant check passes at 28 of 30 and 18 of 20 in control. Survivor 96 (control) was not among
  release 2.0's survivors: without the credit of a unit whose last beat leaves in the same cycle, the drain reads
  one cycle later with four units out, and no run sees that within the read-ahead. It still needs a better test. Survivors 9, 29 and 92 are
  those of the earlier releases, and release 2.2's run has the same four (`runs/revb_release21.rst`,
  `runs/revb_release22.rst`).
- `test=shift_exit` leaves shift mode with the functional clocks standing high, so only the clock muxes' exit
  edge reads the state of shift mode before the resets. Functional clocks that run on between the exit and the
  resets, which the interface also allows, give more such edges; the testbench's pin checks would need to skip
  them, and no run drives that case.
- `test=workload +seed=31` fails its throughput check on every release, on the testbench's own traffic, which
  leaves every class queue empty for 115 cycles behind a 9,216-byte packet. 99 of 100 seeds of `test=workload`
  and all 300 of `test=credits` pass on release 2.1's RTL, whose function release 2.2 keeps.
- `make test-epoch-reset` shows the fault of the next resync's epoch with the unit's slow-corner delays only in
  the case where `next_epoch` moves without a resync at the pins. The cases where `cr_resync` and `cr_epoch`
  split did not occur with these delays, and the test models no metastability. The mend of the credit engine's
  `current_epoch`, which no longer takes the unretimed core reset, has no test that can fail without it, since a
  zero-delay simulation cannot split a reset. At the first clk_fab edge of a fab reset a grant or drop lane can
  still show its `valid` with some of its fields cleared, because the pins are cleared from the unretimed reset.
- The directed room case reaches row D4 of the design review, not row D2, whose write-slot wait was found not to
  occur right after an expiry, so review row R4 rests on the cycle model alone (`runs/revb_bench.rst`).
- Release 1.3 is not signed off. Its `test=workload` fails on the drain's fault of every release before revision
  B (row D10), so its bench, coverage, mutant, gate-level, power, IR and throughput-goal items fail, and it keeps
  the release-queue wait (rows D2 and D4) and the drop queue overflow (row D13). Revision B fixes all three.
  Releases 1.0 to 2.0 also keep the lost gap tick and the next resync's epoch under a fab reset, which release
  2.1 fixes.
- Releases 1.0 and 1.1 place 60,599 and 60,688 cells, above the corrected plan of about 52,800. Of revision B's
  53,248 in releases 2.1 and 2.2, 5,001 are inverters behind a scan flop's QN.
- 532 outputs of release 2.1, as 533 of release 1.2, are driven by the inverter behind their register, and their
  timing model allows 46.08 fF of load. The 10 fF of the constraints lies well within it
  (`doc/integration.rst`, Revision B).
- A CLASS_INIT_GRANT write during a resync window leaves the credit records and the initial grants of that epoch
  apart until the reset that the register rule asks for (row E5 of the design review).
- For resets that overlap by less than eight clk_cfg cycles, STATUS[1] can read 0 until a first resync that
  carries 1 (row E7). The epoch at the pins still never repeats.
- The testbench's initial grant checks hold the interface's figures at six classes: they allow no slot for a VC
  whose grant is 0 (no run sets one) and wait 1,024 cycles for STATUS[3], short of the 1,344 that the interface
  gives at eight classes.
- The hold buffer report counts a buffer as needed where its path fails without all the hold buffers on it
  (row A6).
- CI holds the constraints of `ers_eco1` and `ers_eco2` to their synthesized netlists, where the scan outputs are
  still tied low, so the scan-out bound matches no path there. Those items of the early check are listed in
  `signoff/pending`, and the whole runs on the ECO layouts match them.
- The equivalence jobs prove the synthesized netlists equal to their RTL. On the routed netlists they give no
  verdict within their budget, and sign-off's equiv check proves them.

`signoff/pending` lists the open checks with their figures. `runs/` holds the table of runs and a record of
each run that decided something.

## Building

The project needs the sign-off command `signoff`, the four flow tools described in `tools/README.rst`
(synthesis, layout, simulation and equivalence), OpenROAD for pictures and for the extraction of release 1.2's
layout, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make
setup` installs the Debian package for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check tests, the sign-off command's function checks of every level with coverage and mutants, release 1.3's transfer comparison, the flows of `ers`, `ers_area` and `ers_revb` through global placement, the equivalence proofs, the floorplan checks, the early constraint checks and `make test-epoch-reset`, in three chains side by side |
| `make place` | Synthesis, floorplan with scan flops, power grid and global placement with scan chains |
| `make final` | Clock trees, routing, the routed-database ECO, fill, DEF, GDS, netlist and SPEF of release 1.0 |
| `make eco1-final` | Release 1.1: the patched copy of the sources, its synthesis, the ECO stage on release 1.0's final database, then fill, DEF, GDS, netlists and SPEF |
| `make area-final` | Release 1.2: synthesis of the patched sources with clock gates, floorplan on release 1.1's pins, placement, tree, routing, repair on the extracted routes, the hold buffer trim, then fill, DEF, GDS, netlists and SPEF |
| `make revb-final` | Revision B: the copy of the sources with revision B's patches, synthesis, floorplan on release 1.2's pins, placement, tree, routing, repair on the extracted routes, the hold buffer trim, a second repair where a functional scene misses its margin, then fill, DEF, GDS, netlists and SPEF |
| `make eco2-final` | Release 1.3: the copy of the sources with release 1.3's patches, its synthesis, the ECO stage on release 1.2's final database, then fill, DEF, GDS, netlists and SPEF |
| `make eco2-transfers` | Every run of release 1.3's testbench in Verilator and the simulator, with their transfer logs compared clock by clock |
| `make eco2-paths` | Hold at FF and setup at SS of every path through release 1.3's ECO cells |
| `make handoff`, `make eco1-handoff`, `make area-handoff`, `make eco2-handoff`, `make revb-handoff` | The hand-off folder of each release, checked against its layout (`views/README.rst` and the README of each release's folder) |
| `make update-views`, `make eco1-update-views`, `make area-update-views`, `make eco2-update-views`, `make revb-update-views` | Copies the abstract and timing models into `views/`, `views/eco1/`, `views/area/`, `views/eco2/` or `views/revb/` |
| `make signoff` | The five levels from a clean checkout to GDS and the hand-off, `signoff run` of two levels at a time, and the project's own checks on each layout |
| `make own-checks`, `make eco1-own-checks`, `make area-own-checks`, `make eco2-own-checks`, `make revb-own-checks` | Clock trees, hold buffers by cause, Vt mix, scan shift simulation, four-state reset simulation |
| `make area-hold-correlation`, `make revb-hold-correlation` | The hold slack at every endpoint near a miss against sign-off's, held to the flow's 1 ps margin |
| `make placed-cells`, `make area-placed-cells`, `make eco2-placed-cells`, `make revb-placed-cells` | The placed-cell count by cause against the plan's corrected size |
| `make compare-models` | The timing models of two releases compared by interface (`MODELS_OLD`, `MODELS_NEW`) |
| `make clock-paths` | The stage-by-stage clock path of the latest and earliest register of each clock at SS |
| `make test-fifo-reset` | The credit FIFO under a core reset at every phase of clk_core, in the RTL and in its gates |
| `make test-epoch-reset` | Revision B's credit FIFO with a resync at its head under a fab reset at every phase of clk_fab, in the RTL and in its gates |
| `make model` | The Murphi models of the credit protocol, the credit engine's cycles and the resequencer pipeline, and the cycle model of the release-queue room (`make room-model`) |

Build results go to `build/`, which you can link to a folder outside the checkout.

Every level runs the stage scripts of `flow/`. The ers level's settings are in `flow/settings/`, and the
area-recovered level's folder `flow/settings/area/` holds only the values that differ from them, read after
them. The two functional ECOs run one stage script, `flow/eco1.tcl`, with their own settings, `eco1.tcl` and
`flow/settings/area/eco2.tcl`. Revision B reads release 1.2's folder and then its own, `flow/settings/revb/`
(`doc/plan.rst`, Flow scripts and levels).

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and size.
- `doc/interface.rst`: ports, registers, protocol rules and timing bounds, enough to verify from.
- `doc/protocol.rst`: the protocol models, what they check and what they found.
- `doc/verification.rst`: the test plan of the testbench.
- `doc/design_review.rst`: the design review findings with their fixes and covering runs.
- `doc/integration.rst`: the outline, pins, clocks, budgets, scan, power grid and open items for placing the block.
- `views/README.rst`, `views/eco1/README.rst`, `views/area/README.rst`, `views/eco2/README.rst`, `views/revb/README.rst`: the hand-off views of each release, how they are built and checked.
- `tools/README.rst`: which tool runs each step, with versions.
