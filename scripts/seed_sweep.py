# Seed sweep of the testbench

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import ROOT, CheckError, Report


# A range of seeds of one test, written TEST:FIRST-LAST
def parse_sweep(text):
    try:
        test, seeds = text.split(":")
        first, last = (int(value) for value in seeds.split("-"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not TEST:FIRST-LAST") from None
    if first < 1 or last < first:
        raise argparse.ArgumentTypeError(f"'{text}' has no seed")
    return test, range(first, last + 1)


# Judge a run as sign-off's bench check does: BENCH PASS last, no BENCH FAIL, no error and a clean exit.
# Return None for a pass, else the first error.
def judge(lines, status):
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        return f"no verdict, exit code {status}"
    if status != 0:
        return f"exit code {status} after '{verdicts[-1]}'"
    return None


def run_one(bench, test, seed, period, folder, timeout):
    log = folder / f"{test}_{seed}.log"
    words = [str(bench), f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return test, seed, f"did not finish within {timeout} s"
    return test, seed, judge(log.read_text(errors="replace").splitlines(), status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the bench as sign-off built it in Verilator")
    parser.add_argument("--sweep", type=parse_sweep, action="append", required=True, help="TEST:FIRST-LAST")
    parser.add_argument("--period", type=float, default=0.8889, help="clk_core period in ns")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    report = Report("seed_sweep")
    bench = Path(arguments.bench).resolve()
    if not bench.is_file():
        print(f"seed_sweep: FAIL, cannot run: no Verilator build of the bench at {bench}", flush=True)
        return 1
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)

    # Run every seed, a few at a time
    jobs = [(test, seed) for test, seeds in arguments.sweep for seed in seeds]
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, bench, test, seed, arguments.period, folder, arguments.timeout)
                   for test, seed in jobs]
        for done, future in enumerate(futures, 1):
            test, seed, error = future.result()
            results[(test, seed)] = error
            report.progress(f"{done} of {len(jobs)}: test={test} seed={seed} {'pass' if error is None else 'FAIL'}")

    # Summarize each test, with every failing seed and its first error
    lines = [f"# Seed sweep with {bench}", f"# test seeds passed failed"]
    failures = []
    for test, seeds in arguments.sweep:
        failed = [seed for seed in seeds if results[(test, seed)] is not None]
        lines.append(f"# {test} {seeds.start}-{seeds.stop - 1} {len(seeds) - len(failed)} {len(failed)}")
        failures += [f"{test} {seed} {results[(test, seed)]}" for seed in failed]
        report.check(f"test={test}", not failed, f"{len(seeds) - len(failed)} of {len(seeds)} seeds pass"
                     + (f", failing seeds {', '.join(str(seed) for seed in failed)}" if failed else ""))
    lines.append("# failing seeds: test seed first error")
    lines += failures or ["none"]
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    report.progress(f"summary in {arguments.summary}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
