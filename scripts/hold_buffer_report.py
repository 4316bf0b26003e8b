#!/usr/bin/env python3
# Hold buffer report of the routed design
"""Hold buffers of the routed design by mode, corner and cause, against 10% of the standard-cell area.

A hold buffer is a cell that the hold repair added, which it names hold followed by a number, or any
HB delay cell, which the flow frees for hold repair alone. Every hold buffer is counted once, under the
mode and corner where the hold slack through it is smallest, because that scene set its need. Its cause
follows the worst hold path through it in that scene, and the first rule that matches gives it:

  macro pins     the path ends at an input pin of a macro
  scan           the path ends at a scan input (SI), at a lockup latch or at scan_out
  pass-through   the path starts at an input port or in the pass-through registers, or ends at an
                 output port or in the pass-through registers (ports of every interface count here)
  core-to-cfg    the path starts on clk_core and ends on clk_cfg, or the reverse
  other          every other path, and a buffer on no timed hold path

The budget is 10% of the standard-cell area, taps, fill and decap left out.
"""

import argparse
import re
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, number, run_guarded
from layout_session import CORNERS, MODES, routed_inputs, run_table, saved_table

HOLD_NAME_PATTERN = r"^hold[0-9]+$"
HOLD_MASTER_PATTERN = r"^HB[0-9]"
BUDGET_SHARE = 0.10
CAUSES = ("macro pins", "scan", "pass-through", "core-to-cfg", "other")
PASS_THROUGH = re.compile(r"(^|[./])u_passthrough[./]")


def read_table(lines, mode):
    buffers = {}
    cell_area = None
    paths = {}
    for line in lines:
        words = line.split()
        if words[0] == "buffer" and len(words) == 4:
            buffers[words[1]] = (words[2], number(words[3], "area"))
        elif words[0] == "cells" and len(words) == 2:
            cell_area = number(words[1], "cell area")
        elif words[0] == "path" and len(words) == 11 and words[1] == mode:
            paths[(mode, words[2], words[3])] = {
                "slack": number(words[4], "slack"),
                "start": words[5], "start_clock": words[6], "start_master": words[7],
                "end": words[8], "end_clock": words[9], "end_master": words[10],
            }
        elif words[0] == "nopath" and len(words) == 4 and words[1] == mode:
            paths[(mode, words[2], words[3])] = None
        else:
            raise CheckError(f"unparsed line in the {mode} hold table: {line[:80]}")
    if cell_area is None:
        raise CheckError(f"the {mode} hold table has no standard-cell area")
    return buffers, cell_area, paths


def cause_of(path):
    if path is None:
        return "other"
    end_pin = path["end"].rsplit("/", 1)[-1]
    if path["end_master"].startswith("fakeram"):
        return "macro pins"
    if (path["end_master"].startswith("SDF") and end_pin == "SI") or path["end_master"].startswith("DLL") \
            or path["end"].startswith("scan_out"):
        return "scan"
    if path["start_master"] == "port" or path["end_master"] == "port" \
            or PASS_THROUGH.search(path["start"]) or PASS_THROUGH.search(path["end"]):
        return "pass-through"
    if {path["start_clock"], path["end_clock"]} == {"clk_core", "clk_cfg"}:
        return "core-to-cfg"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=ROOT / "build/final/ers.odb")
    parser.add_argument("--spef", default=ROOT / "build/final/ers_{corner}.spef",
                        help="SPEF, with {corner} where each corner has its own")
    parser.add_argument("--layout-command", default="")
    parser.add_argument("--work", default=ROOT / "build/checks/hold")
    parser.add_argument("--tables", default=None, help="read the tables in this folder instead of timing the design")
    parser.add_argument("--output", default=ROOT / "build/checks/hold_buffer_report.txt")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    report = Report("hold-buffer-report")

    def body():
        buffers = None
        cell_area = None
        paths = {}
        for mode, sdc in MODES.items():
            if args.tables:
                lines = saved_table(args.tables, f"hold_{mode}.txt")
            else:
                database, spef = routed_inputs(args.database, args.spef)
                report.progress(f"timing the {mode} mode")
                table = Path(args.work) / f"hold_{mode}.txt"
                lines = run_table(args.layout_command, ROOT / "scripts/hold_buffers.tcl", table,
                                  {"ROUTED_DB": database, "MODE": mode, "MODE_SDC": sdc, "CORNERS": " ".join(CORNERS),
                                   "HOLD_TABLE": table, **spef,
                                   "HOLD_NAME_PATTERN": HOLD_NAME_PATTERN, "HOLD_MASTER_PATTERN": HOLD_MASTER_PATTERN},
                                  args.timeout, report)
            mode_buffers, mode_area, mode_paths = read_table(lines, mode)
            if buffers is not None and set(mode_buffers) != set(buffers):
                raise CheckError("the two modes found different hold buffers")
            buffers, cell_area = mode_buffers, mode_area
            paths.update(mode_paths)
        report.progress(f"{len(buffers)} hold buffers, {cell_area:.1f} um2 of standard cells")

        # Binding scene and cause of each buffer
        scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
        for mode, corner in scenes:
            missing = [name for name in buffers if (mode, corner, name) not in paths]
            if missing:
                raise CheckError(f"no {mode} {corner} figure for {len(missing)} hold buffers, such as {missing[0]}")
        table = {}
        untimed = []
        for name, (master, area) in buffers.items():
            timed = [(paths[(mode, corner, name)]["slack"], mode, corner) for mode, corner in scenes
                     if paths[(mode, corner, name)] is not None]
            if timed:
                slack, mode, corner = min(timed)
                cause = cause_of(paths[(mode, corner, name)])
            else:
                mode, corner, cause = "none", "none", "other"
                untimed.append(name)
            count, total = table.get((mode, corner, cause), (0, 0.0))
            table[(mode, corner, cause)] = (count + 1, total + area)

        # Totals against the budget
        buffer_area = sum(area for _, area in buffers.values())
        budget = BUDGET_SHARE * cell_area
        by_cause = {cause: sum(v[1] for k, v in table.items() if k[2] == cause) for cause in CAUSES}
        lines = ["Hold buffers of ers", "", __doc__.split("\n", 2)[2].strip(), "",
                 f"{'mode':6} {'corner':6} {'cause':13} {'count':>6} {'area um2':>9}"]
        for (mode, corner, cause), (count, area) in sorted(table.items(), key=lambda item: (item[0][0], item[0][1], CAUSES.index(item[0][2]))):
            lines.append(f"{mode:6} {corner:6} {cause:13} {count:6d} {area:9.2f}")
        lines.append("")
        for cause in CAUSES:
            lines.append(f"{'all':6} {'all':6} {cause:13} {sum(v[0] for k, v in table.items() if k[2] == cause):6d} {by_cause[cause]:9.2f}")
        lines.append(f"{'all':6} {'all':6} {'total':13} {len(buffers):6d} {buffer_area:9.2f}")
        lines.append("")
        lines.append(f"Budget {budget:.2f} um2: 10% of {cell_area:.2f} um2 of standard cells.")
        if untimed:
            lines.append(f"{len(untimed)} hold buffers lie on no timed hold path in any mode, such as {untimed[0]}.")
        for line in lines[4:]:
            print(f"  {line}", flush=True)
        report.check("hold buffer area", buffer_area <= budget,
                     f"{buffer_area:.2f} um2 in {len(buffers)} buffers, {100 * buffer_area / cell_area:.2f}% of the "
                     f"standard-cell area (budget {budget:.2f} um2, 10%)")

        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("\n".join(lines + [""] + report.lines) + "\n")
        report.progress(f"written {output}")
        return report.finish()

    return run_guarded("hold-buffer-report", body)


if __name__ == "__main__":
    sys.exit(main())
