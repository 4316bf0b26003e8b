#!/usr/bin/env python3
# Placed-cell count against the size plan

import argparse
import sys

from check_common import ROOT, CheckError, Report, need_file, read_package_parameter, run_guarded
from layout_files import ReadError, platform_lefs, read_def, read_lef

# The plan sizes the block at about 50,000 placed cells, 47,000 to 52,000, and sets the class
# count within 6 to 8 to come nearest that figure. No logic is added to reach it.
PLANNED = 50000
BAND = (47000, 52000)
CLASSES = (6, 8)
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells against the plan's 50,000.")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/final/ers.def")
    args = parser.parse_args()
    report = Report("placed-cells")

    def body():
        path = need_file(args.def_file, "DEF")
        report.progress(f"reading {path}")
        try:
            layout = read_def(path, with_nets=False)
            masters = read_lef(platform_lefs(MACROS))
        except ReadError as error:
            raise CheckError(str(error)) from None
        classes = read_package_parameter("NUM_CLASSES")

        # Placed standard cells, without taps, fill and decap
        cells = 0
        left_out = 0
        unplaced = 0
        for component in layout.components.values():
            master = masters.get(component.master)
            if master is None:
                raise CheckError(f"no LEF for {component.master} ({component.name})")
            if master.is_block:
                continue
            if master.is_physical:
                left_out += 1
                continue
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            cells += 1
        report.note(f"{left_out} taps, fill and decap cells left out")

        low, high = BAND
        offset = 100.0 * (cells - PLANNED) / PLANNED
        report.check("unplaced cells", unplaced == 0, f"{unplaced} standard cells without a place")
        report.check("class count", CLASSES[0] <= classes <= CLASSES[1],
                     f"NUM_CLASSES = {classes} (accepted {CLASSES[0]} to {CLASSES[1]})")
        text = f"{cells} placed cells, {offset:+.1f}% from the planned {PLANNED} (band {low} to {high})"
        if cells > high and classes == CLASSES[0]:
            text += "; the class count is at its least, so the plan's size must be corrected"
        elif cells < low and classes == CLASSES[1]:
            text += "; the class count is at its most, so the plan's size must be corrected"
        elif cells > high:
            text += f"; fewer classes than {classes} would come nearer"
        elif cells < low:
            text += f"; more classes than {classes} would come nearer"
        report.check("placed cells", low <= cells <= high, text)
        return report.finish()

    return run_guarded("placed-cells", body)


if __name__ == "__main__":
    sys.exit(main())
