# Transfer logs of the testbench in Verilator and in the simulator

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from check_common import ROOT, CheckError, Report

PREFIX = "TRANSFER "


def transfers(lines):
    return [line.strip() for line in lines if line.startswith(PREFIX)]


def verdict(lines):
    results = [line.strip() for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not results:
        return "no verdict"
    return "BENCH PASS" if results[-1] == "BENCH PASS" and len(results) == 1 else results[0]


# Compare two transfer logs clock by clock, since the order of lines of two clocks within one time step is free.
# Return the failure text, or None when they are equal and not empty.
def compare(first, second, names):
    if not first or not second:
        empty = [name for name, log in zip(names, (first, second)) if not log]
        return f"no transfer in the log of {' and '.join(empty)}"
    clocks = sorted({line.split()[1] for line in first + second})
    for clock in clocks:
        left_lines = [line[len(PREFIX):] for line in first if line.split()[1] == clock]
        right_lines = [line[len(PREFIX):] for line in second if line.split()[1] == clock]
        for index, (left, right) in enumerate(zip(left_lines, right_lines)):
            if left != right:
                return f"{clock} transfer {index + 1} differs\n      {names[0]}: {left}\n      {names[1]}: {right}"
        if len(left_lines) != len(right_lines):
            count = min(len(left_lines), len(right_lines))
            shorter, longer = (names[0], right_lines) if len(left_lines) < len(right_lines) else (names[1], left_lines)
            return f"{shorter} stops after {count} {clock} transfers, the other goes on with '{longer[count]}'"
    return None


def run_logged(words, log, timeout):
    try:
        with open(log, "w") as stream:
            status = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise CheckError(f"'{words[0]}' is not installed") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"{words[0]} ran past {timeout} s (log {log})") from None
    return status, Path(log).read_text(errors="replace").splitlines()


# Source list of the simulator: the design's files, the macro models of the sign-off configuration, the kit's
# cell models for the cells that the RTL instantiates, and the bench
def file_list(design, config, cells, folder):
    files = list(design["files"])
    for macro in config.get("macro", []):
        files += [model for model in macro["model"] if model not in files]
    files += [f"-v {cell}" for cell in cells]
    files += design["bench"]["files"]
    for name in design["files"] + design["bench"]["files"]:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing source {name}")
    listing = Path(folder) / "files.f"
    listing.write_text("\n".join(files) + "\n")
    return listing


def run_all(arguments, report):
    design = json.loads((ROOT / arguments.design).read_text())
    config = tomllib.loads((ROOT / arguments.config).read_text())
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    bench = Path(arguments.verilator)
    if not bench.is_file():
        raise CheckError(f"no Verilator build of the bench at {bench}")
    if "{files}" not in arguments.simulate or "{top}" not in arguments.simulate:
        raise CheckError("the simulator command must hold {files} and {top}")
    runs = design["bench"]["plusargs"]
    if not runs:
        raise CheckError(f"{arguments.design} lists no run")
    period = design["clocks"][0]["period_ns"]
    listing = file_list(design, config, arguments.cells, folder)
    simulate = [word.replace("{files}", str(listing)).replace("{top}", design["bench"]["top"])
                for word in shlex.split(arguments.simulate)]
    if shutil.which(simulate[0]) is None:
        raise CheckError(f"'{simulate[0]}' is not installed")
    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in runs]
    listed = set(arguments.listed_miss)
    unknown = sorted(listed - set(names))
    if unknown:
        raise CheckError(f"listed misses that are no run of {arguments.design}: {', '.join(unknown)}")
    failed = 0
    for plusargs, name in zip(runs, names):
        extra = shlex.split(plusargs) + [f"+period_ns={period}", "+transfer_log"]
        report.progress(f"{name}: Verilator")
        _, verilator_lines = run_logged([str(bench.resolve())] + extra, folder / f"{name}.verilator.log", arguments.timeout)
        report.progress(f"{name}: the simulator")
        _, simulator_lines = run_logged(simulate + extra, folder / f"{name}.simulator.log", arguments.timeout)
        first = transfers(verilator_lines)
        second = transfers(simulator_lines)
        difference = compare(first, second, ("Verilator", "the simulator"))
        results = (verdict(verilator_lines), verdict(simulator_lines))

        # A listed miss must still fail, and fail alike in both, with the same transfers up to its failure
        if name in listed:
            alike = difference is None and results[0] == results[1] and results[0].startswith("BENCH FAIL")
            if alike:
                report.check(name, True, f"listed miss: {len(first)} transfers alike, both '{results[0]}'")
            elif results == ("BENCH PASS", "BENCH PASS"):
                report.check(name, False, "listed miss passes in both simulators: take it off the list")
            else:
                report.check(name, False, f"listed miss differs: {difference or 'transfers alike'}\n"
                                          f"      Verilator: {results[0]}, the simulator: {results[1]}")
            failed += not alike
            continue

        if difference is None and results == ("BENCH PASS", "BENCH PASS"):
            report.check(name, True, f"{len(first)} transfers alike, BENCH PASS in both")
        elif difference is None:
            report.check(name, False, f"{len(first)} transfers alike, but Verilator gave '{results[0]}' and "
                                      f"the simulator '{results[1]}'")
        else:
            report.check(name, False, f"{difference}\n      Verilator: {results[0]}, the simulator: {results[1]}")
        failed += difference is not None or results != ("BENCH PASS", "BENCH PASS")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)
    every = sub.add_parser("runs", help="run every run of a design in both simulators and compare")
    every.add_argument("--design", required=True)
    every.add_argument("--config", required=True, help="sign-off configuration with the macro models")
    every.add_argument("--verilator", required=True, help="the bench as sign-off built it in Verilator")
    every.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    every.add_argument("--cells", nargs="*", default=[], help="cell models of the kit")
    every.add_argument("--work", required=True)
    every.add_argument("--timeout", type=int, default=300)
    every.add_argument("--listed-miss", action="append", default=[],
                       help="a run that is listed as failing: it must fail alike in both simulators")
    pair = sub.add_parser("logs", help="compare two logs")
    pair.add_argument("first")
    pair.add_argument("second")
    arguments = parser.parse_args()

    report = Report("compare_transfers")
    try:
        if arguments.mode == "logs":
            logs = [Path(name) for name in (arguments.first, arguments.second)]
            for log in logs:
                if not log.is_file():
                    raise CheckError(f"missing log {log}")
            difference = compare(*(transfers(log.read_text().splitlines()) for log in logs), [str(log) for log in logs])
            report.check("logs", difference is None, difference or "transfers alike")
            failed = difference is not None
        else:
            failed = run_all(arguments, report)
    except CheckError as error:
        print(f"compare_transfers: FAIL, cannot run: {error}", flush=True)
        return 1
    print(f"compare_transfers: {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
