#!/usr/bin/env python3
# Throughput and credit latency figures of the testbench against the targets

import argparse
import json
import re
import sys

from check_common import ROOT, CheckError, Report, need_file, run_guarded

CORE_PERIOD_NS = 0.8889
FAB_PERIOD_NS = 1.0

# Figure, comparison, limit and meaning
TARGETS = [
    ("ingress_beats_per_kcycle", ">=", 1000.0, "one beat in every core cycle"),
    ("egress_beats_per_kcycle", ">=", 1000.0, "one beat out every core cycle"),
    ("credit_grant_ns", "<=", 8 * CORE_PERIOD_NS + 6 * FAB_PERIOD_NS,
     "longest time from a unit's dequeue to its grant at the cr_ pins: 8 core cycles to the FIFO, 6 clk_fab cycles to the pins"),
]
FIGURE_LINE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)\s*$")


def from_log(path):
    figures = {}
    passed = failed = False
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed FIGURE line in {path}: {line[:80]}")
            try:
                figures.setdefault(match.group(1), []).append(float(match.group(2)))
            except ValueError:
                raise CheckError(f"FIGURE {match.group(1)} is not a number in {path}: {line[:80]}") from None
        passed |= line == "BENCH PASS"
        failed |= line.startswith("BENCH FAIL")
    return figures, passed and not failed


def from_report(path):
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}") from None
    bench = data.get("checks", {}).get("bench")
    if not isinstance(bench, dict):
        raise CheckError(f"{path} has no bench check")
    figures = {}
    for source in (data.get("figures", {}), bench.get("figures", {})):
        for name, value in source.items():
            if name.startswith("bench_") and isinstance(value, (int, float)):
                figures.setdefault(name[len("bench_"):], []).append(float(value))
    return figures, bench.get("status") == "pass"


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's throughput and credit latency to the targets.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--report", help="report.json of a sign-off run")
    source.add_argument("--log", help="log of the sustained workload run of the testbench")
    args = parser.parse_args()
    report = Report("bench-figures")

    def body():
        if args.log:
            path = need_file(args.log, "bench log")
            report.progress(f"reading FIGURE lines of {path}")
            figures, passed = from_log(path)
            report.check("bench run", passed, "the log holds BENCH PASS and no BENCH FAIL" if passed else "the run failed or did not finish")
        else:
            path = need_file(args.report or ROOT / "build/signoff/ers/report.json", "sign-off report")
            report.progress(f"reading the bench figures of {path}")
            figures, passed = from_report(path)
            report.check("bench run", passed, f"the bench check {'passed' if passed else 'did not pass'}")

        for name, bound, limit, meaning in TARGETS:
            values = figures.get(name)
            if not values:
                report.check(name, False, f"not reported ({meaning})")
                continue
            worst = min(values) if bound == ">=" else max(values)
            passed = worst >= limit if bound == ">=" else worst <= limit
            report.check(name, passed, f"{worst:g} {'at least' if bound == '>=' else 'at most'} {limit:g} required "
                                       f"({meaning}; worst of {len(values)})")
        return report.finish()

    return run_guarded("bench-figures", body)


if __name__ == "__main__":
    sys.exit(main())
