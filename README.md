# Tunja-ERS

Tunja-ERS is the fabric egress shaper-resequencer of a line-card fabric interface chip, one per 200 GbE
egress port. It takes reassembled 256-bit packet beats from the fabric, restores their order per source card
and class over an 8-packet window, keeps them in one shared 32 KB buffer with dynamic-threshold admission and
a lossless reserve, and drains them to the egress packet processor through a token bucket per class and a
deficit weighted round robin. A credit engine returns buffer credits to the source cards on the fabric clock,
and a 528-bit pass-through bus crosses the block on the same clock. It is built flat in ASAP7 at 1.125 GHz, with
eight SRAM macros and six traffic classes. Release 1.1 is a functional ECO on the routed database of release
1.0, which the repository still rebuilds byte for byte.

<img src="runs/ers_eco1_route.png" width="480" alt="Routed layout of release 1.1 with the ECO's cells in red">

## Releases

A tag does not travel with every copy of the repository, so each release is named here by its commit. Commit
4638cae adds the records of the closing and release runs to 439217c, whose build inputs it keeps, as a854a0b does
for 480b5b1.

| Release | Commit | Sign-off level | Layout | Sign-off |
|---|---|---|---|---|
| 1.0 | a854a0b | `ers` (`signoff/ers.toml`) | The flow from RTL to GDS, `make final` | SIGNOFF PASS under the release bars on a clean checkout of 480b5b1 (`runs/release.rst`), and SIGNOFF PASS again in the closing run of 1.1 below |
| 1.1 | 4638cae | `ers_eco1` (`signoff/ers_eco1.toml`) | Functional ECO on release 1.0's final database, `make eco1-final` | SIGNOFF PASS on a clean checkout of 439217c, and under the release bars on a clean checkout of 1149196 (`runs/eco1.rst`) |

Release 1.1 changes the credit engine. A freed unit's credit now reaches the credit FIFO within 8 clk_core
cycles in every state, also while the initial grants are sent, because the initial grants take neither a memory
cycle nor a pipeline slot. Every resync at the `cr_` pins carries the complement of the epoch of the one before,
also after a resync that a reset discarded. The testbench's workload run reads 1,000 beats each way in the
simulator too, and a case covers the AXI write that meets the cfg reset. The released `rtl/` and `tb/` stay as
they are: the changes are patches in `eco/` that make applies to a copy, and the ECO is a stage of the flow on
release 1.0's routed database (`flow/eco1.tcl`).

## Targets and results

The figures below are those of release 1.1's ECO layout, from the whole run of `make THREADS=8
SIGNOFF_FLAGS=--record signoff` on a clean checkout of commit 439217c placed beside the locked copy (record
`runs/eco1.rst`), unless a row names another run. The same run rebuilt release 1.0 with the DEF of its release
run (SHA-256 fc81c551…) and gave **SIGNOFF PASS** at both levels: `ers` with 29 checks passed and `ers_eco1`
with 30 passed, the lock check among them. Every project check of `make signoff` passed on both
layouts. The release run of `make THREADS=8 SIGNOFF_FLAGS=--release signoff` on a clean checkout of 1149196,
whose build inputs are those of 439217c, rebuilt both layouts byte for byte and gave SIGNOFF PASS at both levels
under the release bars, with the record check passing (`ers` 30 passed, `ers_eco1` 31 passed). The placed-cell
count misses the specification's size and stays listed in `signoff/pending`. The
column for release 1.0 gives the figures of its release run.

| Target | Specification | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|---|
| Setup, func, SS / TT / FF | 0.8889 ns on clk_core, 25 ps uncertainty, 5% OCV | +26.8, +167.7, +210.1 ps | +44.5, +167.5, +209.9 ps | met |
| Setup, shift, SS / TT / FF | 10 ns on scan_clk | +4,530.4, +4,799.3, +4,838.8 ps | +4,530.1, +4,801.8, +4,840.9 ps | met |
| Hold, func, SS / TT / FF | no negative slack, 8 ps uncertainty | +24.1, +12.5, +3.4 ps | +24.3, +13.4, +4.0 ps | met |
| Hold, shift, SS / TT / FF | no negative slack | +19.6, +13.4, +4.4 ps | +18.9, +12.0, +4.4 ps | met |
| Throughput | one beat in and one out every core cycle | 1,000 and 1,000 beats per 1,000 cycles in both simulators (`test=workload`) | 1,000 in Verilator, 994.8 out in the simulator | met |
| Credit to the FIFO | 8 clk_core cycles from the dequeue | RTL assertion of 8 cycles with no exception, in every run; initial grants 4 or 5 cycles apart | up to 9 cycles while the initial grants were sent | met |
| Credit loop end to end | 8 clk_core plus 6 clk_fab cycles, 13.11 ns | 11.85 ns at most (`bench_max_credit_grant_ns`) | 11.71 ns | met |
| Resync epoch | never repeats at the pins | each resync the complement of the one before, over 42 trials of a second reset around the first resync (`test=resets`) | repeats after a discarded resync | met |
| Clock skew per domain | 80 ps (plan 50) | clk_core 63.8, clk_cfg 23.0, clk_fab 22.4, scan_clk 63.8 ps at SS | 63.9, 21.9, 22.9, 63.9 ps | met |
| Insertion delay per domain | 350 ps (plan 280) | clk_core 309.3, clk_cfg 302.5, clk_fab 273.2, scan_clk 330.1 ps at SS | 308.8, 300.8, 272.5, 329.6 ps | met |
| core and cfg sinks | within 80 ps of each other | 60.2 ps over every clk_core and clk_cfg register at SS | 60.2 ps | met |
| Hold buffers | 10% of standard-cell area | 265.7 um2, 2.80%, 4,180 buffers (`runs/eco1.rst`) | 265.7 um2, 2.81% | met |
| SLVT share | 25% of cells | 7.9% | 7.9% | met |
| Static IR drop | 3% per rail | 2.10% | 2.10% | met |
| Outline | 1.5:1, long side east-west, 52%, M1 to M7 | die 256.176 x 170.640 um, unchanged; 55.6% after routing | same die, 55.5% | met |
| Scan | twelve chains within 10% | 12 chains of 1,104 to 1,109 flops, 13,271 in all, shift simulation passes | 12 chains of 1,105 or 1,106 flops | met |
| Macros | eight, 13,630 to 13,650 um2 | 13,639.9 um2 | 13,639.9 um2 | met |
| Placed cells | about 50,000 | 60,688 at the least class count, 6 | 60,599 | missed, listed |
| ECO: frozen start | ports, pins, pin order, outline, placement and clock tree of release 1.0 | 7 of 7 items; 1,065 cells added (target at most 1,162), 976 removed (1,162), 0 moved (0), 0 resized, 3,058 nets rerouted (3,425) | - | met |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 router markers | 0, pass, 0 | met |
| Testbench, coverage, gate level | every run passes | 12 of 12 runs, 99.3% of lines, 97.8% of branches, gate level passes | 12 of 12, 99.3%, 98.0% | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | met |
| Power (workload, TT) | reported | 100.1 mW, 69.2 mW of it in the macros | 100.4 mW | - |

The ECO's worst setup path at SS runs from the free-unit count through the lossy grant and the new
initial-grant multiplexer into the credit FIFO, 17.6 ps closer to the clock than release 1.0's worst path. The
timing models of release 1.1 differ from release 1.0's by at most 8.7 ps at the ports, and nothing changed at
the pins (`doc/integration.rst`, section Release 1.1).

## What is open

- The placed-cell count is 21% above the specification's 50,000 at the least class count, in both releases.
- The interface specification counts the admission decision (2 cycles) and the drop return (10 cycles) from the
  SOP transfer, while its release-queue rule can hold an SOP in the input buffer longer. `test=credits
  +seed=18`, which sign-off does not run, fails the drop-return check on release 1.1 for that reason.
- A CLASS_INIT_GRANT write during a resync window leaves the credit records and the initial grants of that epoch
  apart until the reset that the register rule asks for (row E5 of the design review).
- For resets that overlap by less than eight clk_cfg cycles, STATUS[1] can read 0 until a first resync that
  carries 1 (row E7). The epoch at the pins still never repeats.
- The testbench still has processes that meet at a clk_core edge, so seven runs take different paths in the two
  simulators. All of them pass in both.
- The hold-buffer report and the view check still accept any end of their timing sessions once the table is
  written. The clock report accepts only the end on the design's unread inputs.
- CI holds the constraints of `ers_eco1` to its synthesized netlist, where the scan outputs are still tied low,
  so the scan-out bound matches no path there. That item of the early check is listed in `signoff/pending`, and
  the whole run on the ECO layout matches it.
- The equivalence job of `make eco1-equiv` proves the synthesized netlist of release 1.1 equal to its RTL. On the
  routed netlists of either release it gives no verdict within its budget, and sign-off's equiv check proves them.

`signoff/pending` lists the open checks with their figures. `runs/` holds the table of runs and a record of
each run that decided something.

## Building

The project needs the sign-off command `signoff`, the four flow tools described in `tools/README.rst`
(synthesis, layout, simulation and equivalence), OpenROAD for pictures, Verilator, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make setup` installs the Debian package for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check tests, the sign-off command's function checks of both levels, the flow through global placement, the equivalence proofs, the floorplan check and the early constraint checks |
| `make place` | Synthesis, floorplan with scan flops, power grid and global placement with scan chains |
| `make final` | Clock trees, routing, the routed-database ECO, fill, DEF, GDS, netlist and SPEF of release 1.0 |
| `make eco1-final` | Release 1.1: the patched copy of the sources, its synthesis, the ECO stage on release 1.0's final database, then fill, DEF, GDS, netlists and SPEF |
| `make handoff`, `make eco1-handoff` | The hand-off folder of each release, checked against its layout (`views/README.rst`, `views/eco1/README.rst`) |
| `make update-views`, `make eco1-update-views` | Copies the checked abstract and timing models into `views/` or `views/eco1/` |
| `make signoff` | Both levels from a clean checkout to GDS and the hand-off, `signoff run` of each, and the project's own checks on each layout |
| `make own-checks`, `make eco1-own-checks` | Clock trees, hold buffers by cause, Vt mix, scan shift simulation, four-state reset simulation |
| `make placed-cells` | The placed-cell count by cause against the specification's size |
| `make compare-models` | The timing models of the two releases compared by interface |
| `make clock-paths` | The stage-by-stage clock path of the latest and earliest register of each clock at SS |
| `make test-fifo-reset` | The credit FIFO under a core reset at every phase of clk_core, in the RTL and in its gates |
| `make model` | The Murphi models of the credit protocol and the resequencer pipeline (about four minutes) |

Build results go to `build/`, which you can link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and size.
- `doc/interface.rst`: ports, registers, protocol rules and timing bounds, enough to verify from.
- `doc/protocol.rst`: the protocol models, what they check and what they found.
- `doc/verification.rst`: the test plan of the testbench.
- `doc/design_review.rst`: the design review findings with their fixes and covering runs.
- `doc/integration.rst`: the outline, pins, clocks, budgets, scan, power grid and open items for placing the block.
- `views/README.rst`, `views/eco1/README.rst`: the hand-off views of each release, how they are built and checked.
- `tools/README.rst`: which tool runs each step, with versions.
