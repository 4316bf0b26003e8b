#!/usr/bin/env python3
# Clock tree report of the routed design

import argparse
import statistics
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, number, run_guarded
from layout_session import CORNERS, MODES, add_end_options, routed_inputs, run_table, saved_table, session_judge

# Limits
SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
CORE_CFG_LIMIT = 80.0

# Plan targets, reported at SS only
TARGET_CORNER = "SS"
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


def register_sinks(corner_arrivals, sinks, clock):
    return [(latency, pin) for pin, (timed_clock, master, latency) in corner_arrivals.items()
            if timed_clock == clock and pin in sinks and not master.startswith("fakeram")]


def macro_sinks(corner_arrivals, sinks, clock):
    return [(latency, pin) for pin, (timed_clock, master, latency) in corner_arrivals.items()
            if timed_clock == clock and pin in sinks and master.startswith("fakeram")]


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
    add_end_options(parser)
    args = parser.parse_args()
    report = Report("clock-report")
    judge_end = session_judge(args.end_status, args.end_message, args.signoff_config, report, args.pass_message)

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
                               "CLOCK_TABLE": table, **spef}, args.timeout, report, judge_end)
            tables[mode] = read_table(lines, mode)

        # Functional clocks, macro clock pins included
        sinks, arrivals, unreached, estimated = tables["func"]
        report.check("func sinks timed", not unreached,
                     f"{len(sinks)} sinks, {len(estimated)} of them end no hold check and take the latency of their clock net"
                     + (f"; {len(unreached)} without a latency, such as {unreached[0][2]}" if unreached else ""))
        rows = []
        joint_rows = []
        macro_pins = {}
        extremes = []
        for corner in CORNERS:
            if corner not in arrivals:
                raise CheckError(f"the func table has no arrivals at {corner}")
            means = {}
            registers_by_clock = {}
            for clock in FUNCTIONAL_CLOCKS:
                registers = register_sinks(arrivals[corner], sinks, clock)
                macros = macro_sinks(arrivals[corner], sinks, clock)
                values = [latency for latency, _ in registers + macros]
                if not values:
                    raise CheckError(f"{clock} has no sink at {corner}")
                registers_by_clock[clock] = registers
                for latency, pin in macros:
                    macro_pins.setdefault(pin, {})[corner] = latency
                means[clock] = statistics.fmean(values)
                skew = spread(values)
                insertion = max(values)
                lead = None
                if registers and macros:
                    lead = statistics.fmean(l for l, _ in registers) - statistics.fmean(l for l, _ in macros)
                rows.append((corner, clock, len(registers), len(macros), min(values), insertion, skew, means[clock], lead))
                report.check(f"{clock} {corner} skew", skew <= SKEW_LIMIT,
                             f"{skew:.1f} ps over {len(values)} sinks (limit {SKEW_LIMIT:g})")
                report.check(f"{clock} {corner} insertion", insertion <= INSERTION_LIMIT,
                             f"{insertion:.1f} ps at the latest sink (limit {INSERTION_LIMIT:g})")
                if corner == TARGET_CORNER:
                    report.note(f"{clock} {corner} against the plan: skew {skew:.1f} ps (target {SKEW_TARGET:g}), "
                                f"insertion {insertion:.1f} ps (target {INSERTION_TARGET:g})")
                    if registers:
                        extremes.append(("func", clock, min(registers), max(registers)))

            # Core and cfg registers as one group, the macros apart because they lead on purpose
            joint = registers_by_clock["clk_core"] + registers_by_clock["clk_cfg"]
            if not joint:
                raise CheckError(f"clk_core and clk_cfg have no register sink at {corner}")
            earliest, latest = min(joint), max(joint)
            joint_spread = latest[0] - earliest[0]
            joint_rows.append((corner, len(joint), earliest, latest, joint_spread))
            clock_of = {pin: sinks[pin][0] for _, pin in (earliest, latest)}
            report.check(f"core-cfg {corner}", joint_spread <= CORE_CFG_LIMIT,
                         f"{joint_spread:.1f} ps over {len(joint)} clk_core and clk_cfg register clock pins, from "
                         f"{earliest[0]:.1f} ({clock_of[earliest[1]]} {earliest[1]}) to {latest[0]:.1f} ps "
                         f"({clock_of[latest[1]]} {latest[1]}) (limit {CORE_CFG_LIMIT:g})")
            report.note(f"{corner}: means of clk_core and clk_cfg lie {abs(means['clk_core'] - means['clk_cfg']):.1f} ps "
                        f"apart, of the three functional clocks {spread(list(means.values())):.1f} ps"
                        + (f" (plan target {MEANS_TARGET:g})" if corner == TARGET_CORNER else ""))

        # Scan clock in shift mode drives every flop and macro
        functional_sinks = sinks
        sinks, arrivals, unreached, estimated = tables["shift"]
        report.check("shift sinks timed", not unreached,
                     f"{len(sinks)} sinks, {len(estimated)} of them end no hold check and take the latency of their clock net"
                     + (f"; {len(unreached)} without a latency, such as {unreached[0][2]}" if unreached else ""))
        for corner in CORNERS:
            if corner not in arrivals:
                raise CheckError(f"the shift table has no arrivals at {corner}")
            registers = register_sinks(arrivals[corner], sinks, SCAN_CLOCK)
            macros = macro_sinks(arrivals[corner], sinks, SCAN_CLOCK)
            values = [latency for latency, _ in registers + macros]
            if not values:
                raise CheckError(f"{SCAN_CLOCK} has no sink at {corner}")
            rows.append((corner, SCAN_CLOCK, len(registers), len(macros), min(values), max(values),
                         spread(values), statistics.fmean(values), None))
            report.check(f"{SCAN_CLOCK} {corner} spread", spread(values) <= SKEW_LIMIT,
                         f"{spread(values):.1f} ps over all {len(values)} sinks in shift mode (limit {SKEW_LIMIT:g})")
            report.check(f"{SCAN_CLOCK} {corner} insertion", max(values) <= INSERTION_LIMIT,
                         f"{max(values):.1f} ps at the latest sink (limit {INSERTION_LIMIT:g})")
            if corner == TARGET_CORNER:
                report.note(f"{SCAN_CLOCK} {corner} against the plan: spread {spread(values):.1f} ps (target "
                            f"{SKEW_TARGET:g}), insertion {max(values):.1f} ps (target {INSERTION_TARGET:g})")

                # Group the scan_clk registers by the functional clock that drives them in func mode
                domains = {}
                for latency, pin in registers:
                    domain = functional_sinks[pin][0] if pin in functional_sinks else SCAN_CLOCK
                    domains.setdefault(domain, []).append((latency, pin))
                order = list(FUNCTIONAL_CLOCKS) + sorted(set(domains) - set(FUNCTIONAL_CLOCKS))
                for domain in [name for name in order if name in domains]:
                    extremes.append(("shift", domain, min(domains[domain]), max(domains[domain])))

        # Written report
        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        source = f"Tables {args.tables}" if args.tables else f"Database {database}, parasitics {args.spef}"
        lines = ["Clock trees of ers", "",
                 f"{source}. Latencies are the late arrivals (SDC derates included) at register and macro clock "
                 "pins. Clock gates are left out.", "",
                 f"{'corner':6} {'clock':9} {'registers':>9} {'macros':>6} {'earliest':>9} {'latest':>8} "
                 f"{'skew':>7} {'mean':>7} {'macro lead':>10}"]
        for corner, clock, registers, macros, earliest, latest, skew, mean, lead in rows:
            lead_text = f"{lead:10.1f}" if lead is not None else f"{'':10}"
            lines.append(f"{corner:6} {clock:9} {registers:9d} {macros:6d} {earliest:9.1f} {latest:8.1f} "
                         f"{skew:7.1f} {mean:7.1f} {lead_text}")
        lines += ["", "Times in ps. The macro lead is how far the macro clock pins arrive ahead of the mean of the "
                  "registers (plan: up to 25 ps).", "",
                  "The clk_core and clk_cfg registers together, func mode. The limit is on this spread, the latest "
                  f"register clock pin less the earliest, {CORE_CFG_LIMIT:g} ps at each corner.", "",
                  f"{'corner':6} {'registers':>9} {'earliest':>9} {'latest':>8} {'spread':>7}  latest and earliest pin"]
        for corner, count, earliest, latest, joint_spread in joint_rows:
            lines.append(f"{corner:6} {count:9d} {earliest[0]:9.1f} {latest[0]:8.1f} {joint_spread:7.1f}  "
                         f"{latest[1]}, {earliest[1]}")
        lines += ["", "Macro clock pins, func mode, left out of the spread above. Each column gives the arrival and, "
                  "after the slash, how far it lies ahead of the earliest clk_core or clk_cfg register.", "",
                  f"{'pin':52} " + " ".join(f"{corner:>14}" for corner in CORNERS)]
        earliest_register = {corner: earliest[0] for corner, _, earliest, _, _ in joint_rows}
        for pin in sorted(macro_pins):
            cells = []
            for corner in CORNERS:
                latency = macro_pins[pin].get(corner)
                cells.append(f"{'-':>14}" if latency is None
                             else f"{latency:7.1f}/{earliest_register[corner] - latency:6.1f}")
            lines.append(f"{pin:52} " + " ".join(cells))
        branches = [f"{'mode':5} {'domain':9} {'earliest':>9}  {'pin':52} {'latest':>8}  pin"]
        for mode, domain, earliest, latest in extremes:
            branches.append(f"{mode:5} {domain:9} {earliest[0]:9.1f}  {earliest[1]:52} {latest[0]:8.1f}  {latest[1]}")
        lines += ["", f"Earliest and latest register clock pin of each domain at {TARGET_CORNER}. In shift mode the "
                  "scan_clk registers are grouped by their functional clock.", ""] + branches
        for line in branches:
            print(f"  {line}", flush=True)
        output.write_text("\n".join(lines + [""] + report.lines) + "\n")
        report.progress(f"written {output}")
        return report.finish()

    return run_guarded("clock-report", body)


if __name__ == "__main__":
    sys.exit(main())
