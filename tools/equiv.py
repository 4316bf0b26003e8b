#!/usr/bin/env python3
# Equivalence of the netlists with the RTL

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CELL_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVORS = ["RVT", "LVT", "SLVT"]


def liberty_files(platform_dir, macros):
    lib_dir = Path(platform_dir) / "lib" / "NLDM"
    files = []
    for flavor in FLAVORS:
        for group in CELL_GROUPS:
            files += sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
    files += [lib_dir / f"{macro}.lib" for macro in macros]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        sys.exit(f"equiv: missing libraries: {' '.join(missing)}")
    return [str(path) for path in files]


def without_ports(text, top, ports):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equiv: the netlist lacks a port of {' '.join(ports)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each removed output into a wire, unless the netlist declares that wire already
    for port in ports:
        output = re.compile(rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;\s*$", re.M)
        wire = re.compile(rf"^\s*wire\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;\s*$", re.M)
        replacement = "" if wire.search(text) else lambda match: re.sub(r"\boutput\b", "wire", match.group(0), count=1)
        text, count = output.subn(replacement, text)
        if count != 1:
            sys.exit(f"equiv: no single output declaration of {port}")
    return text


def swap_gate(text):
    gate = re.search(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", text, re.M)
    if not gate:
        sys.exit("equiv: no AND2x2 gate to swap")
    flavor, instance = gate.group(2), gate.group(4)
    print(f"equiv: fault: {instance} swapped from AND2x2 to OR2x2", flush=True)
    swapped = f"{gate.group(1)}OR2x2_ASAP7_75t_{flavor}{gate.group(3)}{instance}"
    return text[:gate.start()] + swapped + text[gate.end():]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, name, top, libraries, clocks, constants, ignored, hints, budget, threads):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{name}.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: settled",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants) + "}",
    ]
    if ignored:
        lines.append(f"ignored_cells: {quoted(ignored)}")
    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        f"report_json: {name}.json",
        f"log_file: {name}.log",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--netlist", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, default=240)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = liberty_files(args.platform, design["macros"])
    constants = [tuple(item.split("=", 1)) for item in args.constant]
    hints = os.path.realpath(args.hints)

    # Resolve the build link, since the checker refuses a path through one, and keep the inputs
    # one folder below its working folder, where it wants them
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Write the reference of the RTL without the removed ports
    print(f"equiv: writing the reference of {top} in {work}", flush=True)
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads),
               "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(command + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference failed, see {work / 'ref.log'}")

    # Copy each netlist without the removed ports, and check it
    failed = []
    for item in args.netlist:
        name, netlist = item.split("=", 1)
        text = without_ports(Path(netlist).read_text(), top, args.remove_port)
        if args.fault:
            text = swap_gate(text)
        (inputs / f"{name}.v").write_text(text)
        ignored = [cell for cell in args.ignore_cell if re.search(rf"\b{re.escape(cell)}\b", text)]
        write_job(work / f"{name}.yaml", name, top, libraries, clocks, constants, ignored,
                  hints, args.budget, args.threads)

        print(f"equiv: {name}: checking {netlist}", flush=True)
        start = time.monotonic()
        with open(work / f"{name}.out", "w") as output:
            status = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work,
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        verdict = [line for line in (work / f"{name}.out").read_text().splitlines() if "Verdict:" in line]
        print(f"equiv: {name}: exit {status} after {time.monotonic() - start:.0f} s", flush=True)
        print(verdict[-1].split("] ")[-1] if verdict else f"equiv: {name}: no verdict, see {work / (name + '.out')}",
              flush=True)

        # Count a fault as found only on a verdict of not equivalent
        if status != (1 if args.fault else 0):
            failed.append(name)

    if failed:
        print(f"equiv: FAIL ({' '.join(failed)})")
        return 1
    print("equiv: PASS" + (" (every fault found)" if args.fault else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
