#!/usr/bin/env python3
# Clock tree report of the routed design

import argparse
import statistics
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, number, run_guarded
from layout_session import CORNERS, MODES, routed_inputs, run_table, saved_table

# Limits
SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
CORE_CFG_LIMIT = 80.0

# Plan targets, reported only
SKEW_TARGET = 50.0
INSERTION_TARGET = 280.0
MEANS_TARGET = 40.0

FUNCTIONAL_CLOCKS = ("clk_core", "clk_cfg", "clk_fab")
SCAN_CLOCK = "scan_clk"


def read_table(lines, mode):
    sinks = {}
    arrivals = {}
    unreached = []
    estimated = set()
    for line in lines:
        words = line.split()
        if words[0] == "sink" and len(words) == 4:
            sinks[words[3]] = (words[1], words[2])
        elif words[0] in ("arrival", "estimate") and len(words) == 7 and words[1] == mode:
            arrivals.setdefault(words[2], {})[words[5]] = (words[3], words[4], number(words[6], "latency"))
            if words[0] == "estimate":
                estimated.add(words[5])
        elif words[0] == "unreached" and len(words) == 6:
            if words[5] not in {entry[2] for entry in unreached}:
                unreached.append((words[2], words[3], words[5]))
        else:
            raise CheckError(f"unparsed line in the {mode} clock table: {line[:80]}")
    return sinks, arrivals, unreached, estimated


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of every clock at every corner.")
    parser.add_argument("--database", default=ROOT / "build/final/ers.odb")
    parser.add_argument("--spef", default=ROOT / "build/final/ers_{corner}.spef",
                        help="SPEF, with {corner} where each corner has its own")
    parser.add_argument("--layout-command", default="")
    parser.add_argument("--work", default=ROOT / "build/checks/clock")
    parser.add_argument("--tables", default=None, help="read the tables in this folder instead of timing the design")
    parser.add_argument("--output", default=ROOT / "build/checks/clock_report.txt")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    report = Report("clock-report")

    def body():
        database, spef = (args.database, args.spef) if args.tables else routed_inputs(args.database, args.spef)
        tables = {}
        for mode, sdc in MODES.items():
            if args.tables:
                tables[mode] = read_table(saved_table(args.tables, f"clock_{mode}.txt"), mode)
                continue
            report.progress(f"timing the {mode} mode")
            table = Path(args.work) / f"clock_{mode}.txt"
            lines = run_table(args.layout_command, ROOT / "scripts/clock_report.tcl", table,
                              {"ROUTED_DB": database, "MODE": mode, "MODE_SDC": sdc, "CORNERS": " ".join(CORNERS),
                               "CLOCK_TABLE": table, **spef}, args.timeout, report)
            tables[mode] = read_table(lines, mode)

        # Functional clocks, macro clock pins included
        sinks, arrivals, unreached, estimated = tables["func"]
        report.check("func sinks timed", not unreached,
                     f"{len(sinks)} sinks, {len(estimated)} of them end no hold check and take the latency of their clock net"
                     + (f"; {len(unreached)} without a latency, such as {unreached[0][2]}" if unreached else ""))
        rows = []
        for corner in CORNERS:
            if corner not in arrivals:
                raise CheckError(f"the func table has no arrivals at {corner}")
            means = {}
            for clock in FUNCTIONAL_CLOCKS:
                registers = [l for pin, (c, m, l) in arrivals[corner].items() if c == clock and pin in sinks and not m.startswith("fakeram")]
                macros = [l for pin, (c, m, l) in arrivals[corner].items() if c == clock and pin in sinks and m.startswith("fakeram")]
                values = registers + macros
                if not values:
                    raise CheckError(f"{clock} has no sink at {corner}")
                means[clock] = statistics.fmean(values)
                skew = spread(values)
                insertion = max(values)
                lead = statistics.fmean(registers) - statistics.fmean(macros) if macros and registers else None
                rows.append((corner, clock, len(registers), len(macros), min(values), insertion, skew, means[clock], lead))
                report.check(f"{clock} {corner} skew", skew <= SKEW_LIMIT,
                             f"{skew:.1f} ps over {len(values)} sinks (limit {SKEW_LIMIT:g}, target {SKEW_TARGET:g})")
                report.check(f"{clock} {corner} insertion", insertion <= INSERTION_LIMIT,
                             f"{insertion:.1f} ps at the latest sink (limit {INSERTION_LIMIT:g}, target {INSERTION_TARGET:g})")
            core_cfg = abs(means["clk_core"] - means["clk_cfg"])
            report.check(f"core-cfg {corner}", core_cfg <= CORE_CFG_LIMIT,
                         f"means {means['clk_core']:.1f} and {means['clk_cfg']:.1f} ps, {core_cfg:.1f} apart (limit {CORE_CFG_LIMIT:g})")
            report.note(f"{corner}: means of the three functional clocks lie {spread(list(means.values())):.1f} ps apart "
                        f"(plan target {MEANS_TARGET:g})")

        # Scan clock in shift mode drives every flop and macro
        sinks, arrivals, unreached, estimated = tables["shift"]
        report.check("shift sinks timed", not unreached,
                     f"{len(sinks)} sinks, {len(estimated)} of them end no hold check and take the latency of their clock net"
                     + (f"; {len(unreached)} without a latency, such as {unreached[0][2]}" if unreached else ""))
        for corner in CORNERS:
            if corner not in arrivals:
                raise CheckError(f"the shift table has no arrivals at {corner}")
            values = [l for pin, (c, m, l) in arrivals[corner].items() if c == SCAN_CLOCK and pin in sinks]
            if not values:
                raise CheckError(f"{SCAN_CLOCK} has no sink at {corner}")
            macros = [l for pin, (c, m, l) in arrivals[corner].items() if c == SCAN_CLOCK and pin in sinks and m.startswith("fakeram")]
            rows.append((corner, SCAN_CLOCK, len(values) - len(macros), len(macros), min(values), max(values),
                         spread(values), statistics.fmean(values), None))
            report.check(f"{SCAN_CLOCK} {corner} spread", spread(values) <= SKEW_LIMIT,
                         f"{spread(values):.1f} ps over all {len(values)} sinks in shift mode (limit {SKEW_LIMIT:g})")
            report.check(f"{SCAN_CLOCK} {corner} insertion", max(values) <= INSERTION_LIMIT,
                         f"{max(values):.1f} ps at the latest sink (limit {INSERTION_LIMIT:g})")

        # Written report
        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        with open(output, "w") as stream:
            stream.write("Clock trees of ers\n\n")
            stream.write(f"Database {database}, parasitics {args.spef}. Latencies are the late arrivals (SDC derates "
                         "included) at register and macro clock pins; clock gates are left out.\n\n")
            stream.write(f"{'corner':6} {'clock':9} {'registers':>9} {'macros':>6} {'earliest':>9} {'latest':>8} "
                         f"{'skew':>7} {'mean':>7} {'macro lead':>10}\n")
            for corner, clock, registers, macros, earliest, latest, skew, mean, lead in rows:
                lead_text = f"{lead:10.1f}" if lead is not None else f"{'':10}"
                stream.write(f"{corner:6} {clock:9} {registers:9d} {macros:6d} {earliest:9.1f} {latest:8.1f} "
                             f"{skew:7.1f} {mean:7.1f} {lead_text}\n")
            stream.write("\nTimes in ps. The macro lead is how far the macro clock pins arrive ahead of the mean of the "
                         "registers (plan: up to 25 ps).\n\n")
            stream.write("\n".join(report.lines) + "\n")
        report.progress(f"written {output}")
        return report.finish()

    return run_guarded("clock-report", body)


if __name__ == "__main__":
    sys.exit(main())
