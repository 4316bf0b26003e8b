#!/usr/bin/env python3
# Hold slack of the flow against sign-off's

import argparse
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report
from layout_session import add_end_options, named_session_judge, run_table

SCENES = {"SS": ("func", "SS"), "TT": ("func", "TT"), "FF": ("func", "FF"),
          "shift_SS": ("shift", "SS"), "shift_TT": ("shift", "TT"), "shift_FF": ("shift", "FF")}


def read_flow(lines, source):
    slacks = {scene: {} for scene in SCENES}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in SCENES:
            raise ValueError(f"{source}:{number}: unparsed line: {line}")
        slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


def table_lines(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} does not end with its end line")
    return lines[:-1]


# Sign-off's timing facts hold one line per endpoint and side: slack, side, check, flag, slack in ns, endpoint
def read_signoff(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise ValueError(f"missing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == "min":
            slacks[fields[5]] = 1000.0 * float(fields[4])
    if not slacks:
        raise ValueError(f"{path} holds no hold slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Per-endpoint hold slack of the flow against sign-off's, by scene.")
    parser.add_argument("--flow", help="a table of scripts/hold_endpoints.tcl written earlier, in place of a session")
    parser.add_argument("--database", help="routed database to time")
    parser.add_argument("--spef", help="its extracted wires")
    parser.add_argument("--layout-command", default="")
    parser.add_argument("--work", default=ROOT / "build/area/checks")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--limit", type=float, default=20.0, help="endpoints whose flow slack lies under this, in ps")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin, in ps")
    add_end_options(parser)
    args = parser.parse_args()
    report = Report("hold correlation")

    try:
        # Time the routed design, or read a table written earlier
        if args.flow:
            lines, source = table_lines(args.flow), args.flow
        else:
            if not args.database or not args.spef:
                raise CheckError("give --database and --spef, or --flow")
            table = Path(args.work) / "hold_endpoints.tsv"
            lines = run_table(args.layout_command, ROOT / "scripts/hold_endpoints.tcl", table,
                              {"ROUTED_DB": args.database, "SPEF": args.spef, "ENDPOINT_TABLE": table,
                               "SLACK_LIMIT": args.limit}, args.timeout, report, named_session_judge(args, report))
            source = table
        flow = read_flow(lines, source)

        failed = []
        print(f"{'scene':10} {'endpoints':>9} {'mean':>7} {'largest':>8}  worst endpoint (flow - sign-off, ps)")
        for scene, (mode, corner) in SCENES.items():
            signoff = read_signoff(args.signoff, mode, corner)
            pairs = [(slack - signoff[pin], pin) for pin, slack in flow[scene].items()
                     if slack < args.limit and pin in signoff]
            missing = [pin for pin, slack in flow[scene].items() if slack < args.limit and pin not in signoff]
            if missing:
                raise ValueError(f"{scene}: {len(missing)} endpoints that sign-off does not list, such as {missing[0]}")
            if not pairs:
                print(f"{scene:10} {0:9d}")
                continue
            largest, pin = max(pairs)
            mean = sum(difference for difference, _ in pairs) / len(pairs)
            print(f"{scene:10} {len(pairs):9d} {mean:7.2f} {largest:8.2f}  {pin}")
            if largest > args.margin:
                failed.append(scene)
    except (OSError, ValueError, CheckError) as error:
        print(f"hold correlation: FAIL (cannot run: {error})")
        return 1
    if failed:
        print(f"hold correlation: FAIL, sign-off reads hold more than the {args.margin:g} ps margin worse in "
              + ", ".join(failed))
        return 1
    print(f"hold correlation: PASS, sign-off reads hold at most {args.margin:g} ps worse than the flow in every scene")
    return 0


if __name__ == "__main__":
    sys.exit(main())
