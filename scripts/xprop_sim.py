#!/usr/bin/env python3
# Unknown control outputs after reset, in a four-state simulation of a netlist

import argparse
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, run_guarded
from layout_files import ReadError, platform_lefs, read_lef
from netlist_files import NetlistError, read_verilog
from netlist_sim import MACRO_MODELS, cell_models, port_connections, run, simulation_copy

# Outputs that need not be known after reset: the data buses, which their valid qualifies, and the
# scan outputs, which carry the chains' contents. Every other output is a control output.
DATA_OUTPUTS = ("tx_data", "pt_out_data", "scan_out")
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")

# Reset held for 24 core cycles, outputs watched from 12 cycles into it, and for 2,000 cycles after
# it, past the memory initialisation (256 cycles), the flight time (1,024) and the initial grants
RESET_CYCLES = 24
WATCH_FROM = 12
AFTER_CYCLES = 2000

TESTBENCH = """\
// Control outputs known from reset on

`timescale 1ps/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 888.9;
  localparam realtime FAB_PERIOD = 1000.0;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_fab = 1'b0;
  logic reset_n = 1'b0;
  logic watching = 1'b0;
  int unknown = 0;
  int cycle = 0;
  int unknown_samples [{outputs}];

{declarations}

  ers dut (
{connections}
  );

  // clk_cfg is clk_core divided by two with the edges aligned; clk_fab runs apart
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  initial begin
    #137;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // Each control output must be 0 or 1 at every falling core edge while watched
  always @(negedge clk_core) begin
    cycle++;
    if (watching) begin
{checks}
    end
  end

  initial begin
    repeat ({watch_from}) @(posedge clk_core);
    watching = 1'b1;
    repeat ({reset_cycles} - {watch_from}) @(posedge clk_core);
    reset_n = 1'b1;
    repeat ({after_cycles}) @(posedge clk_core);
{summary}
    if (unknown == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d unknown samples", unknown);
    $finish;
  end

endmodule
"""

CHECK = """\
      if ($isunknown(out_{name})) begin
        if (unknown_samples[{index}] == 0) $display("XPROP UNKNOWN {name} = %b first at core cycle %0d%s", out_{name},
                                                 cycle, reset_n ? "" : " in reset");
        unknown_samples[{index}]++;
        unknown++;
      end"""
SUMMARY = """\
    if (unknown_samples[{index}] > 0) $display("XPROP UNKNOWN {name} in %0d samples", unknown_samples[{index}]);"""


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of reset: no control output stays unknown.")
    parser.add_argument("--netlist", default=ROOT / "build/final/ers.v")
    parser.add_argument("--simulate", default="", help="simulator command with {files} and {top}")
    parser.add_argument("--work", default=ROOT / "build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    report = Report("xprop-sim")

    def body():
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        report.progress(f"reading {args.netlist}")
        try:
            netlist = read_verilog(args.netlist, read_lef(platform_lefs(MACROS)), top="ers")
        except (ReadError, NetlistError) as error:
            raise CheckError(str(error)) from None

        # Ports: functional mode, resets together, every valid low and every ready high
        outputs = [port for port in netlist.port_order if netlist.directions[port] == "output"]
        controls = [port for port in outputs if port not in DATA_OUTPUTS]
        missing = [port for port in ("rx_ready", "tx_valid", "cr_grant_valid", "cfg_rvalid") if port not in controls]
        if missing:
            raise CheckError(f"the netlist lacks the outputs {', '.join(missing)}")
        report.progress(f"{len(controls)} control outputs watched, {', '.join(p for p in outputs if p in DATA_OUTPUTS)} left out")
        values = {"clk_core": "clk_core", "clk_cfg": "clk_cfg", "clk_fab": "clk_fab"}
        values.update({port: "reset_n" for port in netlist.port_order if port.startswith("rst_")})
        values.update({port: "1'b1" for port in ("tx_ready", "cfg_bready", "cfg_rready") if port in netlist.directions})
        values.update({port: f"out_{port}" for port in outputs})
        declarations = []
        for port in outputs:
            bits = len(netlist.port_bits[port])
            declarations.append(f"  wire {f'[{bits - 1}:0] ' if bits > 1 else ''}out_{port};")
        testbench = work / "xprop_tb.sv"
        testbench.write_text(TESTBENCH.format(
            declarations="\n".join(declarations),
            connections=port_connections(netlist, values),
            outputs=len(controls),
            checks="\n".join(CHECK.format(name=port, index=index) for index, port in enumerate(controls)),
            summary="\n".join(SUMMARY.format(name=port, index=index) for index, port in enumerate(controls)),
            watch_from=WATCH_FROM, reset_cycles=RESET_CYCLES, after_cycles=AFTER_CYCLES))

        copy = simulation_copy(args.netlist, work)
        status, lines = run(args.simulate, cell_models() + MACRO_MODELS + [copy, testbench], "xprop_tb",
                            work, args.timeout, report)
        for line in lines:
            if line.startswith("XPROP"):
                print(f"  {line}", flush=True)
        verdict = [line for line in lines if line == "XPROP PASS" or line.startswith("XPROP FAIL")]
        if not verdict:
            tail = " | ".join(lines[-4:])
            raise CheckError(f"the simulation ended (status {status}) without a verdict: {tail}")
        report.check("control outputs", verdict[-1] == "XPROP PASS" and status == 0,
                     f"{verdict[-1]} (simulator status {status}); {len(controls)} outputs watched from core cycle "
                     f"{WATCH_FROM} of a {RESET_CYCLES}-cycle reset to {AFTER_CYCLES} cycles after it")
        return report.finish()

    return run_guarded("xprop-sim", body)


if __name__ == "__main__":
    sys.exit(main())
