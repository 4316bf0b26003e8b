# Shared parts of the project's checks

import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Hold buffers: the cells that hold repair names, and every HB delay cell
HOLD_NAME_PATTERN = r"^hold[0-9]+$"
HOLD_MASTER_PATTERN = r"^HB[0-9]"


def is_hold_buffer(name, master):
    return bool(re.search(HOLD_NAME_PATTERN, name) or re.search(HOLD_MASTER_PATTERN, master))


class CheckError(Exception):
    pass


class Report:
    def __init__(self, name, stream=sys.stdout):
        self.name = name
        self.stream = stream
        self.results = []
        self.lines = []

    def progress(self, text):
        print(f"{self.name}: {text}", file=self.stream, flush=True)

    def check(self, item, passed, text):
        self.results.append((item, passed))
        line = f"  {'pass' if passed else 'FAIL'}  {item}: {text}"
        self.lines.append(line)
        print(line, file=self.stream, flush=True)
        return passed

    def note(self, text):
        self.lines.append(f"  note  {text}")
        print(f"  note  {text}", file=self.stream, flush=True)

    def finish(self):
        failed = [item for item, passed in self.results if not passed]
        if not self.results:
            print(f"{self.name}: FAIL (nothing was checked)", file=self.stream, flush=True)
            return 1
        if failed:
            print(f"{self.name}: FAIL ({len(failed)} of {len(self.results)} checks: {', '.join(failed)})",
                  file=self.stream, flush=True)
            return 1
        print(f"{self.name}: PASS ({len(self.results)} checks)", file=self.stream, flush=True)
        return 0


def run_guarded(name, body):
    started = time.monotonic()
    try:
        status = body()
    except (CheckError, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"{name}: FAIL (cannot run: {error})", flush=True)
        return 1
    print(f"{name}: took {time.monotonic() - started:.1f} s", flush=True)
    return status


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing {what} {path}")
    return path


def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise CheckError(f"unbalanced braces in Tcl list '{text[:60]}'")
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


# Read the variables that a settings file sets
def tcl_settings(path):
    path = need_file(path, "settings file")
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise CheckError("tclsh is not installed")
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argc argv argv0 auto_path env errorCode errorInfo tcl_interactive"
        " tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version}} continue\n"
        "  puts [list $name [string map {\"\\n\" \" \"} [set $name]]]\n"
        "}\n"
    )
    result = subprocess.run([tclsh], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        parts = tcl_list(line)
        if len(parts) != 2:
            raise CheckError(f"unparsed line from {path}: {line[:80]}")
        values[parts[0]] = parts[1]
    return values


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what} is not a number: '{text}'") from None


def read_package_parameter(name):
    path = need_file(ROOT / "rtl" / "ers_pkg.sv", "package")
    match = re.search(rf"\b(?:local)?param(?:eter)?\s+(?:int\s+(?:unsigned\s+)?)?{name}\s*=\s*(\d+)", path.read_text())
    if not match:
        raise CheckError(f"{name} is not set in {path}")
    return int(match.group(1))
