# Tunja-ERS

Tunja-ERS is the fabric egress shaper-resequencer of a line-card fabric interface chip, one per 200 GbE
egress port. It takes reassembled 256-bit packet beats from the fabric, restores their order per source card
and class over an 8-packet window, keeps them in one shared 32 KB buffer with dynamic-threshold admission and
a lossless reserve, and drains them to the egress packet processor through a token bucket per class and a
deficit weighted round robin. A credit engine returns buffer credits to the source cards on the fabric clock,
and a 528-bit pass-through bus crosses the block on the same clock. It is built flat as one level, `ers`, in
ASAP7 at 1.125 GHz, with eight SRAM macros and six traffic classes.

<img src="runs/ers_route.png" width="480" alt="Routed layout of ers">

## Targets and results

The figures below come from the whole sign-off run of `make THREADS=8 SIGNOFF_FLAGS=--record signoff` on a
clean checkout of commit 63db886 (record `runs/signoff_closing.rst`), unless a row names another run. Its layout
is byte for byte that of the clean-checkout run of babc331, which differed only in one check of the testbench.
The sign-off command's verdict was **SIGNOFF PASS**, and every project check of `make signoff` passed. The
release run of `make SIGNOFF_FLAGS=--release signoff` on a clean checkout of commit 480b5b1 rebuilt the same
layout and hand-off and gave SIGNOFF PASS under the release bars as well (`runs/release.rst`); this release is
tagged `v1.0`. The placed-cell count misses the specification's size and stays listed in `signoff/pending`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 0.8889 ns, 25 ps uncertainty, 5% OCV | +44.5 ps worst slack | met |
| clk_cfg, clk_fab, scan_clk setup | 1.7778 ns, 1.0 ns, 10 ns | +246.0, +132.1, +4,530.1 ps at SS | met |
| Hold at SS, TT and FF, both modes | no negative slack, 8 ps uncertainty | func +24.3, +13.4, +4.0 ps; shift +18.9, +12.0, +4.4 ps | met |
| Throughput | one beat in and one out every core cycle | 1,000 and 1,000 beats per 1,000 cycles (`test=workload`) | met |
| Credit loop | 8 clk_core plus 6 clk_fab cycles, 13.11 ns | 11.71 ns at most (`test=credits +seed=2`); 12 clk_core cycles to the FIFO while initial grants are sent | met end to end, see below |
| Clock skew per domain | 80 ps (plan 50) | clk_core 63.9, clk_cfg 21.9, clk_fab 22.9, scan_clk 63.9 ps at SS | met |
| Insertion delay per domain | 350 ps (plan 280) | clk_core 308.8, clk_cfg 300.8, clk_fab 272.5, scan_clk 329.6 ps at SS | met |
| core and cfg sinks | within 80 ps of each other | 60.2 ps over every clk_core and clk_cfg register at SS | met |
| Hold buffers | 10% of standard-cell area | 265.7 um2, 2.81%: macro pins 13.2, pass-through 56.6, core-to-cfg 0.8, scan 131.2, other ports 30.7, other 33.3 um2 (`runs/hold_buffers.rst`) | met |
| SLVT share | 25% of cells | 7.9% | met |
| Static IR drop | 3% per rail | 2.10% (VSS), 2.04% (VDD) | met |
| Outline | 1.5:1, long side east-west, 52%, M1 to M7 | die 256.176 x 170.640 um (43,713.9 um2), core 251.856 x 166.320 um, 55.5% after routing | met |
| Scan | twelve chains within 10% | 12 chains of 1,105 or 1,106 flops, 13,269 in all, shift simulation passes | met |
| Macros | eight, 13,630 to 13,650 um2 | 13,639.9 um2 | met |
| Placed cells | about 50,000 | 60,599 at the least class count, 6 | missed, listed |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 router markers | met |
| Testbench, coverage, gate level | every run passes | 12 of 12 runs, 99.3% of lines, 98.0% of branches, gate level passes | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | met |
| Power (workload, TT) | reported | 100.4 mW, 69.2 mW of it in the macros | - |

The class count is the size's main setting. Six classes, the least that the specification accepts, give
49,198 cells after synthesis and 60,599 placed cells after routing: 4,180 hold buffers, 340 clock tree buffers
and inverters, 1,560 port buffers, 6,639 single inverters on the inverted output of the scan flops (the only
output they have), and 47,880 other cells, 13,638 of them flops, latches and clock gates (`make placed-cells`).
The planned size is corrected in `doc/plan.rst` rather than padded or cut.

The credit loop meets its end-to-end bound, which sign-off checks as a goal. Inside it, a freed unit can wait up
to 9 clk_core cycles for its entry in the credit FIFO while the initial grants after a reset are sent, one more
than the architecture gives, because the FIFO takes one entry every second cycle. The interface allows 12
cycles there, and the choice of a fix is open (`doc/design_review.rst`, row F10).

## What is open

- The placed-cell count is 21% above the specification's 50,000 at the least class count.
- The 8-cycle credit bound does not hold while the initial grants are sent (row F10 of the design review).
- An epoch can repeat if a core or fab reset discards a resync before it reaches `cr_` (row F12).
- In the simulator, `test=workload` reads 994.8 egress beats per 1,000 cycles, where Verilator, which sign-off
  runs, reads 1,000 (`doc/verification.rst`).

`signoff/pending` lists the open checks with their figures. `runs/` holds the table of runs and a record of
each run that decided something. The RTL froze at commit 29e0193; the changes since, each with the failing
case that gave its reason, are rows F2, F9 and F11 of `doc/design_review.rst`.

## Building

The project needs the sign-off command `signoff`, the four flow tools described in `tools/README.rst`
(synthesis, layout, simulation and equivalence), OpenROAD for pictures, Verilator, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make setup` installs the Debian package for the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check tests, the sign-off command's function checks, the flow through global placement, the equivalence proof, the floorplan check and the early constraint check |
| `make place` | Synthesis, floorplan with scan flops, power grid and global placement with scan chains |
| `make final` | Clock trees, routing, the routed-database ECO, fill, DEF, GDS, netlist and SPEF |
| `make handoff` | The hand-off folder: routed database, DEF, GDS, netlists with and without physical cells, SPEF per corner, constraints for both modes, the abstract and a timing model per corner, checked against the layout (`views/README.rst`) |
| `make update-views` | Copies the checked abstract and timing models into `views/`, which sign-off compares with each rebuild |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off, then `signoff run signoff/ers.toml` and the project's own checks |
| `make own-checks` | Clock trees, hold buffers by cause, Vt mix, scan shift simulation, four-state reset simulation |
| `make placed-cells` | The placed-cell count by cause against the specification's size |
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
- `views/README.rst`: the hand-off views, how they are built and checked, and what the timing model leaves out.
- `tools/README.rst`: which tool runs each step, with versions.
