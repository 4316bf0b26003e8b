# Sessions of the layout tool on the routed database

import os
import shlex
import subprocess
from pathlib import Path

from check_common import ROOT, CheckError, need_file

CORNERS = ("SS", "TT", "FF")
# Mode constraints, from make where it exports them, so a second level times with its own
MODES = {"func": os.environ.get("FUNC_SDC", "constraints/ers_func.sdc"),
         "shift": os.environ.get("SHIFT_SDC", "constraints/ers_shift.sdc")}


# Run a Tcl script in the layout tool and return its table, which must close with "end"
def run_table(command, script, table, environment, timeout, report, judge_end=None):
    if not command:
        raise CheckError("no layout tool command was given (make passes $(LAYOUT))")
    table = Path(table)
    table.parent.mkdir(parents=True, exist_ok=True)
    if table.exists():
        table.unlink()
    log = table.with_suffix(".log")
    settings = dict(os.environ)
    settings.update({name: str(value) for name, value in environment.items()})
    settings.setdefault("FLOW_DIR", "flow")
    for name in ("PLATFORM_DIR", "THREADS"):
        if not settings.get(name):
            raise CheckError(f"{name} is not set (make exports it from the flow's include)")
    words = shlex.split(command) + [str(script)]
    report.progress(f"running {script.name} (log {log})")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, cwd=ROOT, env=settings, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"the layout tool '{words[0]}' is not installed") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script.name} ran past {timeout} s (log {log})") from None
    lines = table.read_text().splitlines() if table.exists() else []
    if not lines or lines[-1] != "end":
        tail = " | ".join(log.read_text().splitlines()[-4:])
        raise CheckError(f"{script.name} stopped before its table was complete (status {result.returncode}): {tail}")

    # The layout tool ends a session with checks of its own, which judge_end, where given, must accept
    if result.returncode != 0:
        if judge_end:
            judge_end(result.returncode, log)
        report.progress(f"the session ended with status {result.returncode} after writing its table")
    return [line for line in lines[:-1] if line and not line.startswith("#")]


# Lines of a table written earlier, for a check of the report alone
def saved_table(folder, name):
    table = Path(folder) / name
    if not table.is_file():
        raise CheckError(f"missing table {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{table} does not end with its end line")
    return [line for line in lines[:-1] if line and not line.startswith("#")]


# Routed database and its parasitics, one SPEF for every corner or one a corner through {corner}
def routed_inputs(database, spef):
    database = need_file(database, "routed database")
    files = {f"SPEF_{corner}": need_file(str(spef).replace("{corner}", corner), f"{corner} parasitics (SPEF)")
             for corner in CORNERS}
    return database, files
