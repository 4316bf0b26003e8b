#!/usr/bin/env python3
# Hold buffer report of the routed design

import argparse
import re
import sys
from pathlib import Path

from check_common import HOLD_MASTER_PATTERN, HOLD_NAME_PATTERN, ROOT, CheckError, Report, number, run_guarded
from layout_session import CORNERS, MODES, add_end_options, named_session_judge, routed_inputs, run_table, saved_table

BUDGET_SHARE = 0.10
NEED_SLACK = 0.0
REPAIR_MARGIN = 8.0
CAUSES = ("macro pins", "pass-through bus", "core-to-cfg", "scan", "other ports", "other")

PASS_THROUGH_PORT = re.compile(r"^pt_(in|out)_data(\[\d+\])?$")
PASS_THROUGH_REGISTER = re.compile(r"(^|[./])u_passthrough[./]")
SCAN_PORT = re.compile(r"^scan_(in|out|en)(\[\d+\])?$")
INTERFACE_PORT = re.compile(r"^(rx|tx|cr|cfg)_\w+(\[\d+\])?$")
RESET_PORT = re.compile(r"^rst_(core|cfg|fab)_n$")

RULES = """\
A hold buffer is a cell that the hold repair added, which it names hold followed by a number, or any
HB delay cell, which the flow frees for hold repair alone.

A scene is a mode at a corner. A buffer is needed in a scene when the worst hold path through it there
would fail without the hold buffers on it, that is when its slack less the delay of every hold buffer
on the path is below 0 ps. A buffer needed in several scenes is counted in the column of each of them
and once in the last column. In a scene's column its cause follows its worst hold path in that scene,
by the first rule that matches:

  macro pins        the path ends at an input pin of a macro
  scan              the path ends at a scan input (SI) or scan enable (SE), at a lockup latch or at
                    scan_out, or starts at scan_in or scan_en
  pass-through bus  the path starts or ends at pt_in_data, pt_out_data or a pass-through register
  core-to-cfg       the path starts on clk_core and ends on clk_cfg, or the reverse
  other ports       the path starts or ends at a port of rx_, tx_, cr_ or cfg_
  other             every other path, the reset ports included

A path at any other port cannot be classified. The last column counts every hold buffer once, under
the cause of the scene where its slack less that delay is smallest, whether a scene needs it or not.
A buffer on no timed hold path in any scene cannot be classified. The budget is 10% of the
standard-cell area, taps, fill and decap left out."""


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
        elif words[0] == "path" and len(words) == 13 and words[1] == mode:
            paths[(mode, words[2], words[3])] = {
                "slack": number(words[4], "slack"), "pad": number(words[5], "pad"), "own": number(words[6], "delay"),
                "start": words[7], "start_clock": words[8], "start_master": words[9],
                "end": words[10], "end_clock": words[11], "end_master": words[12],
            }
        elif words[0] == "nopath" and len(words) == 4 and words[1] == mode:
            paths[(mode, words[2], words[3])] = None
        else:
            raise CheckError(f"unparsed line in the {mode} hold table: {line[:80]}")
    if cell_area is None:
        raise CheckError(f"the {mode} hold table has no standard-cell area")
    return buffers, cell_area, paths


def ports_of(path):
    ports = []
    if path["start_master"] == "port":
        ports.append(path["start"])
    if path["end_master"] == "port":
        ports.append(path["end"])
    return ports


# Cause of a hold path, or None where a port is none of the design's
def cause_of(path):
    ports = ports_of(path)
    end_pin = path["end"].rsplit("/", 1)[-1]
    if path["end_master"].startswith("fakeram"):
        return "macro pins"
    if (path["end_master"].startswith("SDF") and end_pin in ("SI", "SE")) or path["end_master"].startswith("DLL") \
            or any(SCAN_PORT.match(port) for port in ports):
        return "scan"
    if any(PASS_THROUGH_PORT.match(port) for port in ports) \
            or PASS_THROUGH_REGISTER.search(path["start"]) or PASS_THROUGH_REGISTER.search(path["end"]):
        return "pass-through bus"
    if {path["start_clock"], path["end_clock"]} == {"clk_core", "clk_cfg"}:
        return "core-to-cfg"
    if any(INTERFACE_PORT.match(port) for port in ports):
        return "other ports"
    if all(RESET_PORT.match(port) for port in ports):
        return "other"
    return None


def add(tallies, key, area):
    entry = tallies.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += area


def cell(count, area):
    return f"{count:6d} {area:7.1f}"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by cause, mode and corner against 10% of the standard-cell area.")
    parser.add_argument("--database", default=ROOT / "build/final/ers.odb")
    parser.add_argument("--spef", default=ROOT / "build/final/ers_{corner}.spef",
                        help="SPEF, with {corner} where each corner has its own")
    parser.add_argument("--layout-command", default="")
    parser.add_argument("--work", default=ROOT / "build/checks/hold")
    parser.add_argument("--tables", default=None, help="read the tables in this folder instead of timing the design")
    parser.add_argument("--output", default=ROOT / "build/checks/hold_buffer_report.txt")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--margin", action="append", default=[], metavar="MODE_CORNER=PS",
                        help="the scene's hold margin: a buffer is needed there when its path, without the hold "
                             "buffers on it, comes within this much of a miss; give one for every scene or none")
    parser.add_argument("--unneeded-share", type=float, default=None,
                        help="fail when the buffers needed in no scene exceed this share of all hold buffers")
    add_end_options(parser)
    args = parser.parse_args()
    report = Report("hold-buffer-report")

    def body():
        # Margins of the scenes, 0 ps where none are given
        margins = {}
        for item in args.margin:
            scene, _, value = item.partition("=")
            mode, _, corner = scene.partition("_")
            if mode not in MODES or corner not in CORNERS:
                raise CheckError(f"unparsed margin '{item}': MODE_CORNER=PS, with a mode of {list(MODES)} "
                                 f"and a corner of {list(CORNERS)}")
            margins[(mode, corner)] = number(value, f"the margin of {scene}")
        if margins and len(margins) != len(MODES) * len(CORNERS):
            raise CheckError(f"margins for {len(margins)} scenes; give one for each of the "
                             f"{len(MODES) * len(CORNERS)} or none")

        # A session counts only where it ends as the layout tool's pass or on the design's unread inputs
        judge_end = None if args.tables else named_session_judge(args, report)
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
                                  args.timeout, report, judge_end)
            mode_buffers, mode_area, mode_paths = read_table(lines, mode)
            if buffers is not None and set(mode_buffers) != set(buffers):
                raise CheckError("the two modes found different hold buffers")
            buffers, cell_area = mode_buffers, mode_area
            paths.update(mode_paths)
        report.progress(f"{len(buffers)} hold buffers, {cell_area:.1f} um2 of standard cells")

        scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
        for mode, corner in scenes:
            missing = [name for name in buffers if (mode, corner, name) not in paths]
            if missing:
                raise CheckError(f"no {mode} {corner} figure for {len(missing)} hold buffers, such as {missing[0]}")

        # Scenes that need each buffer, with the cause there, and its cause overall
        table = {}
        totals = {}
        summary = {}
        at_margin = {}
        unclassified = []
        narrow = 0
        mixed = 0
        for name, (_, area) in buffers.items():
            timed = [(paths[(mode, corner, name)], mode, corner) for mode, corner in scenes
                     if paths[(mode, corner, name)] is not None]
            causes = {(mode, corner): cause_of(path) for path, mode, corner in timed}
            if not timed or None in causes.values():
                unclassified.append(name)
                continue
            needs = [(mode, corner) for path, mode, corner in timed
                     if path["slack"] - path["pad"] < margins.get((mode, corner), NEED_SLACK)]
            for scene in needs:
                add(table, (causes[scene], scene), area)
            add(summary, "needed" if needs else "needed in no scene", area)
            compared = NEED_SLACK if margins else REPAIR_MARGIN
            margin_needs = [(mode, corner) for path, mode, corner in timed if path["slack"] - path["pad"] < compared]
            for scene in margin_needs + ["all"] * bool(margin_needs):
                add(at_margin, scene, area)
            if len({causes[scene] for scene in needs}) > 1:
                mixed += 1
            if any(path["slack"] - path["own"] < NEED_SLACK for path, _, _ in timed):
                narrow += 1
            _, mode, corner = min(timed, key=lambda item: item[0]["slack"] - item[0]["pad"])
            add(totals, causes[(mode, corner)], area)

        # Table of causes by scene
        width = 18
        lines = ["Hold buffers of ers", "", RULES, "",
                 " " * width + "".join(f"{mode + ' ' + corner:>15}" for mode, corner in scenes) + f"{'all scenes':>15}",
                 " " * width + f" {'count':>6} {'um2':>7}" * (len(scenes) + 1)]
        for cause in CAUSES:
            row = [cell(*table.get((cause, scene), (0, 0.0))) for scene in scenes]
            row.append(cell(*totals.get(cause, (0, 0.0))))
            lines.append(f"{cause:{width}}" + "".join(f" {text}" for text in row))
        column_sums = [[sum(table.get((cause, scene), (0, 0.0))[index] for cause in CAUSES) for index in (0, 1)]
                       for scene in scenes]
        blank = " " * 14
        lines.append(f"{'needed':{width}}" + "".join(f" {cell(*sums)}" for sums in column_sums)
                     + f" {cell(*summary.get('needed', (0, 0.0)))}")
        compared_label = "needed at 0 ps" if margins else f"needed below {REPAIR_MARGIN:g} ps"
        lines.append(f"{compared_label:{width}}"
                     + "".join(f" {cell(*at_margin.get(scene, (0, 0.0)))}" for scene in scenes + ["all"]))
        lines.append(f"{'needed in no scene':{width}}" + f" {blank}" * len(scenes)
                     + f" {cell(*summary.get('needed in no scene', (0, 0.0)))}")
        unclassified_area = sum(buffers[name][1] for name in unclassified)
        if unclassified:
            lines.append(f"{'unclassified':{width}}" + f" {blank}" * len(scenes)
                         + f" {cell(len(unclassified), unclassified_area)}")
        buffer_area = sum(area for _, area in buffers.values())
        lines.append(f"{'total':{width}}" + f" {blank}" * len(scenes) + f" {cell(len(buffers), buffer_area)}")

        budget = BUDGET_SHARE * cell_area
        if margins:
            compared_note = ("The rows 'needed' and 'needed in no scene' count against each scene's margin ("
                             + ", ".join(f"{mode} {corner} {value:g} ps" for (mode, corner), value in margins.items())
                             + "); the row 'needed at 0 ps' counts the buffers that the rule would need at 0 ps.")
        else:
            compared_note = (f"The row 'needed below {REPAIR_MARGIN:g} ps' counts the buffers that the rule would need "
                             f"if the hold repair's margin of {REPAIR_MARGIN:g} ps stood in for 0 ps.")
        lines += ["", f"Budget {budget:.2f} um2: 10% of {cell_area:.2f} um2 of standard cells.", compared_note,
                  f"{mixed} buffers have different causes in the scenes that need them.",
                  f"Taking out only its own delay, {narrow} buffers would fail a hold path in some scene."]
        for line in lines[4:]:
            print(f"  {line}", flush=True)
        report.check("hold buffers classified", not unclassified,
                     f"{len(buffers) - len(unclassified)} of {len(buffers)} buffers"
                     + (f"; {len(unclassified)} on no timed hold path or at an unknown port, such as {unclassified[0]}"
                        if unclassified else ""))
        report.check("hold buffer area", buffer_area <= budget,
                     f"{buffer_area:.2f} um2 in {len(buffers)} buffers, {100 * buffer_area / cell_area:.2f}% of the "
                     f"standard-cell area (budget {budget:.2f} um2, 10%)")

        if args.unneeded_share is not None:
            unneeded = summary.get("needed in no scene", (0, 0.0))[0]
            report.check("hold buffers needed in no scene", unneeded <= args.unneeded_share * len(buffers),
                         f"{unneeded} of {len(buffers)} buffers, {100 * unneeded / max(1, len(buffers)):.1f}% "
                         f"(at most {100 * args.unneeded_share:g}%)")

        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("\n".join(lines + [""] + report.lines) + "\n")
        report.progress(f"written {output}")
        return report.finish()

    return run_guarded("hold-buffer-report", body)


if __name__ == "__main__":
    sys.exit(main())
