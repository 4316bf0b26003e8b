#!/usr/bin/env python3
# Scan shift simulation through every chain of a netlist

import argparse
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, run_guarded
from layout_files import ReadError, platform_lefs, read_lef
from netlist_files import NetlistError, read_verilog
from netlist_sim import MACRO_MODELS, cell_models, port_connections, run, simulation_copy
from scan_chains import ChainError, scan_flops, trace

CHAIN_COUNT = 12
EXTRA_CYCLES = 8
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")

TESTBENCH = """\
// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors = 0;
  int compared [CHAINS];

  ers dut (
{connections}
  );

  always #5 scan_clk = ~scan_clk;

  // Each chain shifts 0011 repeated, a bit later per chain, so every flop passes 0->1 and 1->0
  function automatic bit pattern(int chain, int cycle);
    return ((cycle + chain) >> 1) & 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) compared[chain] = 0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle - 1);
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            if (errors < 20) $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                      scan_out[chain], pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain]);
            errors++;
          end
          compared[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN CHAIN %0d length %0d compared %0d", chain, LENGTH[chain], compared[chain]);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("--netlist", default=ROOT / "build/final/ers.v")
    parser.add_argument("--simulate", default="", help="simulator command with {files} and {top}")
    parser.add_argument("--work", default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    report = Report("scan-shift-sim")

    def body():
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Chains in the order that the netlist wires them
        report.progress(f"reading {args.netlist}")
        try:
            masters = read_lef(platform_lefs(MACROS))
            netlist = read_verilog(args.netlist, masters, top="ers")
            instances, ports = netlist.connectivity()
            chains = trace(instances, ports, masters, CHAIN_COUNT)
        except (ReadError, NetlistError, ChainError) as error:
            raise CheckError(str(error)) from None
        flops = scan_flops(instances)
        on_chains = {name for chain in chains for name in chain.members}
        for chain in chains:
            report.progress(f"chain {chain.index}: {chain.flops} flops, {chain.latches} lockup latches, "
                            f"{chain.inversions} inversions, ends at {chain.end}")
        report.check("chains traced", flops <= on_chains and all(c.end == f"scan_out[{c.index}]" for c in chains),
                     f"{len(flops & on_chains)} of {len(flops)} scan flops on {len(chains)} chains")

        # Testbench in shift mode: scan_mode and scan_en high, resets released, other inputs low
        values = {"scan_mode": "1'b1", "scan_en": "1'b1", "scan_clk": "scan_clk", "scan_in": "scan_in",
                  "scan_out": "scan_out"}
        values.update({port: "1'b1" for port in netlist.port_order if port.startswith("rst_")})
        testbench = work / "scan_shift_tb.sv"
        testbench.write_text(TESTBENCH.format(
            chains=CHAIN_COUNT,
            cycles=max(chain.flops for chain in chains) + EXTRA_CYCLES,
            lengths=", ".join(str(chain.flops) for chain in chains),
            inverts=", ".join(str(chain.inversions % 2) for chain in chains),
            connections=port_connections(netlist, values)))

        copy = simulation_copy(args.netlist, work)
        status, lines = run(args.simulate, cell_models() + MACRO_MODELS + [copy, testbench], "scan_shift_tb",
                            work, args.timeout, report)
        for line in lines:
            if line.startswith("SCAN"):
                print(f"  {line}", flush=True)
        verdict = [line for line in lines if line in ("SCAN PASS",) or line.startswith("SCAN FAIL")]
        if not verdict:
            tail = " | ".join(lines[-4:])
            raise CheckError(f"the simulation ended (status {status}) without a verdict: {tail}")
        compared = [line for line in lines if line.startswith("SCAN CHAIN")]
        if len(compared) != CHAIN_COUNT:
            raise CheckError(f"the simulation reported {len(compared)} of {CHAIN_COUNT} chains")
        report.check("shift", verdict[-1] == "SCAN PASS" and status == 0,
                     f"{verdict[-1]} (simulator status {status}), {EXTRA_CYCLES} or more bits compared at each scan_out")
        return report.finish()

    return run_guarded("scan-shift-sim", body)


if __name__ == "__main__":
    sys.exit(main())
