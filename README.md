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

The figures below come from a whole sign-off run on a clean checkout of commit b9fdf41, whose RTL is the
frozen RTL of commit 29e0193 (record `runs/signoff_final.rst`), unless the row names another run. The design
is **not signed off**: the sign-off command's verdict was SIGNOFF FAIL with 25 checks passed and 2 failed,
and every miss is listed in `signoff/pending`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C | 0.8889 ns, 25 ps uncertainty, 5% OCV | +27.2 ps worst slack | met |
| clk_cfg, clk_fab, scan_clk setup | 1.7778 ns, 1.0 ns, 10 ns | met in both modes | met |
| Hold at SS, TT and FF, both modes | no negative slack, 8 ps uncertainty | +24.8, +16.3, +9.2 ps | met |
| Throughput | 1,000 beats in and out per 1,000 core cycles | 1,000 and 1,000 (`test=workload`) | met |
| Clock skew per domain | 80 ps (plan 50) | 50.8 ps clk_core at SS, macro pins included | met |
| Insertion delay per domain | 350 ps (plan 280) | 342.4 ps clk_core at SS; scan_clk 362.3 ps in shift mode | missed in shift mode |
| core and cfg sinks | within 80 ps | means 9.5 ps apart at SS | met |
| Hold buffers | 10% of standard-cell area | 374.3 um2, 4.0%: macro pins 16.0, pass-through and ports 147.7, core-to-cfg 0, scan 205.1, other 5.5 um2 | met |
| SLVT share | 25% of cells | 4.4% | met |
| Static IR drop | 3% per rail | 2.09% | met |
| Outline | 1.5:1, long side east-west, 52% | die 256.2 x 170.6 um, core 251.9 x 166.3 um, 55.4% after routing | met |
| Scan | twelve chains within 10% | 12 chains, 13,261 flops, shift simulation passes | met |
| Macros | eight, 13,630 to 13,650 um2 | 13,639.9 um2 | met |
| Placed cells | about 50,000 | 61,616 at the least class count, 6 | missed, see below |
| DRC and LVS | no error beyond a stock block's | 0 and 0 | met |
| Router check | no marker | 1 M4 spacing marker beside `u_link0` | open |
| Testbench, coverage, gate level | every run passes | 12 of 12 runs, 99.3% of lines, 97.9% of branches, gate level passes | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 in this run; the mutants check passes at bc183db, whose bench ends the pass-through run in shift mode (CI run; 26 of 30 and 18 of 20 in `doc/verification.rst`) | met at bc183db |
| Power (workload, TT) | reported | 99.0 mW, 69.3 mW of it in the macros | - |

The class count is the size's main setting. Six classes, the least that the specification accepts, give
48,881 cells after synthesis and 61,616 placed cells after routing. Of them 10,273 are single inverters (INVx1),
most beside the scan flops, which have only an inverted output, and 5,681 are hold buffers. The planned size is
corrected in `doc/plan.rst` rather than padded or cut.

## What is open

- One M4 spacing marker beside the `u_link0` macro fails the router check, in both whole runs.
- scan_clk reaches 362.3 ps of insertion at SS in shift mode, over the 350 ps limit, while every functional
  tree is within it.
- The bench asserts the credit latency bound but prints no figure of it for the project's script to read.
- The placed-cell count is 23% above the specification's 50,000 at the least class count.
- The flow's changes after commit b9fdf41 (repair and scan input settings) have not been through a whole
  sign-off run.

`signoff/pending` lists each with its figure. `runs/` holds the table of runs and a record of each run that
decided something. The RTL is frozen at commit 29e0193 (`doc/plan.rst`).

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
| `make views` | The hand-off LEF and a Liberty timing model per corner |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/ers.toml` and the project's own checks |
| `make own-checks` | Clock trees, hold buffers by cause, Vt mix, scan shift simulation, four-state reset simulation, bench figures |
| `make model` | The Murphi models of the credit protocol and the resequencer pipeline (about four minutes) |

Build results go to `build/`, which you can link to a folder outside the checkout.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and size.
- `doc/interface.rst`: ports, registers, protocol rules and timing bounds, enough to verify from.
- `doc/protocol.rst`: the protocol models, what they check and what they found.
- `doc/verification.rst`: the test plan of the testbench.
- `doc/design_review.rst`: the design review findings with their fixes and covering runs.
- `doc/integration.rst`: the outline, pins, clocks, budgets, scan, power grid and open items for placing the block.
- `tools/README.rst`: which tool runs each step, with versions.
