# Sessions of the layout tool on the routed database

import os
import re
import shlex
import subprocess
import tomllib
from pathlib import Path

from check_common import ROOT, CheckError, need_file

CORNERS = ("SS", "TT", "FF")
# Mode constraints, from make where it exports them, so a second level times with its own
MODES = {"func": os.environ.get("FUNC_SDC", "constraints/ers_func.sdc"),
         "shift": os.environ.get("SHIFT_SDC", "constraints/ers_shift.sdc")}


# Run a Tcl script in the layout tool and return its table, which must close with "end"
def run_table(command, script, table, environment, timeout, report, judge_end):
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

    # The layout tool ends a session with checks of its own, whose end judge_end must accept
    judge_end(result.returncode, log)
    if result.returncode != 0:
        report.progress(f"the session ended with status {result.returncode} after writing its table")
    return [line for line in lines[:-1] if line and not line.startswith("#")]


# Options that name the ends of a timing session which a check accepts after its table is written
def add_end_options(parser):
    parser.add_argument("--end-status", type=int, default=None,
                        help="status of a session that stops on unconstrained unread inputs")
    parser.add_argument("--end-message", action="append", default=[],
                        help="each error message of that end in order, with {count}, {first} and {where}")
    parser.add_argument("--signoff-config", default=ROOT / "signoff/ers.toml",
                        help="sign-off configuration whose [[allow]] unread_input lists the unread inputs")
    parser.add_argument("--pass-message", default=None,
                        help="last line of a session that ends with status 0 after its own end checks passed")


# Inputs that the sign-off configuration lets the design leave unread
def unread_inputs(config):
    with need_file(config, "sign-off configuration").open("rb") as stream:
        settings = tomllib.load(stream)
    return {name for entry in settings.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])}


# A message as the layout tool prints it, with {count}, {first} and {where} for its variable parts
def message_pattern(text):
    pattern = re.escape(text)
    for field, expression in (("count", r"(?P<count>[0-9]+)"), ("first", r"(?P<first>\S+)"), ("where", r".+")):
        pattern = pattern.replace(re.escape("{" + field + "}"), expression)
    return re.compile(pattern + "$")


# Judge of the end of a timing session, which accepts two ends and no other.
# Status 0 is a session whose own end checks passed. With pass_message given, its log must show no
# error message and end on that line; without it, status 0 is accepted as it stands.
# The design leaves some inputs unread on purpose, as signoff/ers.toml lists under [[allow]]
# unread_input. Each drives nothing, so it is an endpoint without a timing check, and the end
# checks of a timing session stop the session on it after the table is written. Accept that end,
# with its own status and messages and no other, and only while every endpoint can be such an input.
def session_judge(end_status, end_messages, config, report, pass_message=None):
    patterns = [message_pattern(text) for text in end_messages]

    def judge(status, log):
        if status == 0 and pass_message is None:
            return
        lines = log.read_text().splitlines()
        errors = [line.strip() for line in lines if line.startswith("[ERROR")]
        ended = "; ".join(errors[-3:]) or "no error message"
        if status == 0:
            last = next((line.strip() for line in reversed(lines) if line.strip()), "")
            if errors or last != pass_message:
                raise CheckError(f"the session ended with status 0 on '{last[:120]}' and {ended}; a pass ends on "
                                 f"'{pass_message}' without an error message (log {log})")
            return
        if not patterns or status != end_status:
            raise CheckError(f"the session ended with status {status} on {ended} (log {log})")
        matches = [pattern.match(line) for pattern, line in zip(patterns, errors)]
        if len(errors) != len(patterns) or not all(matches):
            raise CheckError(f"the session ended on other messages than unconstrained unread inputs: {ended} "
                             f"(log {log})")
        fields = {name: value for match in matches for name, value in match.groupdict().items()}
        if "count" not in fields or "first" not in fields:
            raise CheckError("the end message of the session names no endpoint count and no first endpoint")
        allowed = unread_inputs(config)
        if fields["first"] not in allowed:
            raise CheckError(f"the session ended on an unconstrained endpoint, {fields['first']}, that {config} "
                             f"does not allow as an unread input (log {log})")
        if int(fields["count"]) > len(allowed):
            raise CheckError(f"the session ended on {fields['count']} unconstrained endpoints, more than the "
                             f"{len(allowed)} unread inputs that {config} allows (log {log})")
        report.progress(f"the session stopped on {fields['count']} unconstrained endpoints, first {fields['first']}, "
                        f"within the {len(allowed)} unread inputs that {config} allows")

    return judge


# Judge of the layout tool's sessions for a check that names both of their ends, status 0 included
def named_session_judge(args, report):
    if args.pass_message is None or args.end_status is None or not args.end_message:
        raise CheckError("the ends of a timing session are not named: give --pass-message, and --end-status with "
                         "its --end-message (make passes $(LAYOUT_PASS_END) and $(LAYOUT_UNREAD_END))")
    return session_judge(args.end_status, args.end_message, args.signoff_config, report, args.pass_message)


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
