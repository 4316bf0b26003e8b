#!/usr/bin/env python3
# Threshold mix of the routed design

import argparse
import re
import sys

from check_common import ROOT, CheckError, Report, need_file, run_guarded
from layout_files import ReadError, platform_lefs, read_def, read_lef

SLVT_LIMIT = 25.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells, against 25% of the cells.")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/final/ers.def")
    args = parser.parse_args()
    report = Report("vt-share")

    def body():
        path = need_file(args.def_file, "DEF")
        report.progress(f"reading {path}")
        try:
            layout = read_def(path, with_nets=False)
            masters = read_lef(platform_lefs(MACROS))
        except ReadError as error:
            raise CheckError(str(error)) from None

        # Count logic cells by flavor, taps, fill and decap left out
        counts = {flavor: 0 for flavor in FLAVORS.values()}
        areas = {flavor: 0.0 for flavor in FLAVORS.values()}
        for component in layout.components.values():
            master = masters.get(component.master)
            if master is None:
                raise CheckError(f"no LEF for {component.master} ({component.name})")
            if master.is_block or master.is_physical:
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", component.master)
            if not match:
                raise CheckError(f"{component.master} ({component.name}) has no threshold suffix")
            flavor = FLAVORS[match.group(1)]
            counts[flavor] += 1
            areas[flavor] += master.area
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"{path} holds no standard cells")
        for flavor in FLAVORS.values():
            report.note(f"{flavor:4} {counts[flavor]:7d} cells ({100 * counts[flavor] / total:5.1f}%), "
                        f"{areas[flavor]:9.1f} um2 ({100 * areas[flavor] / sum(areas.values()):5.1f}%)")
        share = 100 * counts["SLVT"] / total
        report.check("SLVT share", share <= SLVT_LIMIT,
                     f"{counts['SLVT']} of {total} cells, {share:.1f}% (limit {SLVT_LIMIT:g}%)")
        return report.finish()

    return run_guarded("vt-share", body)


if __name__ == "__main__":
    sys.exit(main())
