# Each check of the project's own fails on its bad input and when it cannot run

import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    environment = dict(os.environ)
    environment.setdefault("THREADS", "1")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout


def failed_items(output):
    return {line.split("FAIL", 1)[1].strip().split(":")[0] for line in output.splitlines() if line.startswith("  FAIL")}


def simulator():
    command = os.environ.get("SIMULATE", "")
    if not command:
        pytest.fail("SIMULATE is not set, so the simulations cannot run")
    return command


# Floorplan
def test_floorplan_bad_case():
    status, output = run("check_floorplan.py", "--def", CASES / "floorplan_bad.def",
                         "--floorplan-def", CASES / "floorplan_bad.def")
    assert status == 1
    assert {"utilization", "channel C keep-out", "u_bank1_hi pins", "pin sides", "pin layers", "scan chains",
            "chain lengths"} <= failed_items(output)
    assert "tx_valid (north, wants south)" in output
    assert "cfg_awvalid (M5)" in output
    assert "stray_flop" in output


def test_floorplan_other_outline(tmp_path):
    reference = tmp_path / "reference.def"
    reference.write_text((CASES / "floorplan_bad.def").read_text().replace(
        "DIEAREA ( 0 0 ) ( 265680 177120 )", "DIEAREA ( 0 0 ) ( 255312 170640 )"))
    status, output = run("check_floorplan.py", "--def", CASES / "floorplan_bad.def",
                         "--floorplan-def", CASES / "floorplan_bad.def", "--outline-def", reference)
    assert status == 1
    assert "outline of the reference" in failed_items(output)
    assert "utilization" not in failed_items(output)
    assert "target die (0.000 0.000) (255.312 170.640)" in output


def test_floorplan_missing_def(tmp_path):
    status, output = run("check_floorplan.py", "--def", tmp_path / "none.def")
    assert status == 1
    assert "cannot run: missing placed DEF" in output


def test_floorplan_cut_def(tmp_path):
    cut = tmp_path / "cut.def"
    cut.write_text((CASES / "floorplan_bad.def").read_text().split("NETS")[0])
    status, output = run("check_floorplan.py", "--def", cut, "--floorplan-def", cut)
    assert status == 1
    assert "cannot run" in output and "no NETS" in output


# Clock trees
def test_clock_bad_tables():
    status, output = run("clock_report.py", "--tables", CASES / "clock_tables", "--output", "/dev/null")
    assert status == 1
    assert {"func sinks timed", "clk_core SS skew", "clk_core SS insertion"} <= failed_items(output)
    assert "110.0 ps over 3 sinks" in output
    assert "func  clk_core      270.0  core_a/CLK" in output


# At FF each domain is within its skew and the means lie 56 ps apart, yet the registers
# of the two spread over 95 ps. At TT the macro pin would stretch the spread to 85 ps.
def test_clock_core_cfg_spread():
    status, output = run("clock_report.py", "--tables", CASES / "clock_tables", "--output", "/dev/null")
    assert status == 1
    failed = failed_items(output)
    assert {"core-cfg SS", "core-cfg FF"} <= failed
    assert not {"clk_core FF skew", "clk_cfg FF skew", "core-cfg TT"} & failed
    assert "core-cfg FF: 95.0 ps over 4 clk_core and clk_cfg register clock pins, from 105.0 (clk_cfg cfg_a/CLK)" in output
    assert "core-cfg TT: 45.0 ps" in output


def test_clock_unparsed_line(tmp_path):
    for mode in ("func", "shift"):
        lines = (CASES / "clock_tables" / f"clock_{mode}.txt").read_text().splitlines()
        lines.insert(3, "arrival func SS clk_core")
        (tmp_path / f"clock_{mode}.txt").write_text("\n".join(lines) + "\n")
    status, output = run("clock_report.py", "--tables", tmp_path, "--output", "/dev/null")
    assert status == 1
    assert "cannot run: unparsed line" in output


def test_clock_session_without_table(tmp_path):
    database = tmp_path / "ers.odb"
    spef = tmp_path / "ers.spef"
    database.write_text("stand-in\n")
    spef.write_text("stand-in\n")
    status, output = run("clock_report.py", "--database", database, "--spef", spef, "--layout-command", "true",
                         "--work", tmp_path, "--output", "/dev/null")
    assert status == 1
    assert "stopped before its table was complete" in output


def test_clock_missing_database(tmp_path):
    status, output = run("clock_report.py", "--database", tmp_path / "none.odb", "--layout-command", "true")
    assert status == 1
    assert "cannot run: missing routed database" in output


# Timing sessions that write the saved tables and then end with a given status and log
def unread_end():
    options = shlex.split(os.environ.get("LAYOUT_UNREAD_END", ""))
    if "--end-status" not in options or "--end-message" not in options:
        pytest.fail("LAYOUT_UNREAD_END is not set, so the end of a timing session cannot be judged")
    status = int(options[options.index("--end-status") + 1])
    messages = [options[index + 1] for index, word in enumerate(options) if word == "--end-message"]
    return options, status, messages


def pass_end():
    options = shlex.split(os.environ.get("LAYOUT_PASS_END", ""))
    if "--pass-message" not in options:
        pytest.fail("LAYOUT_PASS_END is not set, so the pass of a timing session cannot be judged")
    return options, options[options.index("--pass-message") + 1]


def unread_log(count=27, first="cfg_araddr[0]"):
    _, status, messages = unread_end()
    return status, [message.format(count=count, first=first, where="check_run") for message in messages]


# Command of a stand-in session that copies the saved table of its name from tables and ends as
# ends gives for that name, or for "*": [status, log lines]
def session_command(tmp_path, tables, ends):
    spec = tmp_path / "ends.json"
    spec.write_text(json.dumps({"tables": str(tables), "ends": ends}))
    return f"{sys.executable} {CASES / 'clock_session' / 'session.py'} {spec}"


def stand_in_layout(tmp_path):
    for name in ("ers.odb", "ers.spef"):
        (tmp_path / name).write_text("stand-in\n")
    return "--database", tmp_path / "ers.odb", "--spef", tmp_path / "ers.spef"


def run_session(tmp_path, status, log_lines):
    options = unread_end()[0]
    session = session_command(tmp_path, CASES / "clock_tables", {"*": [status, log_lines]})
    return run("clock_report.py", *stand_in_layout(tmp_path), "--layout-command", session, *options,
               "--work", tmp_path, "--output", "/dev/null")


def test_clock_session_unread_inputs(tmp_path):
    _, end_status, messages = unread_end()
    log = [message.format(count=27, first="cfg_araddr[0]", where="check_run") for message in messages]
    status, output = run_session(tmp_path, end_status, log)
    assert status == 1
    assert "cannot run" not in output
    assert "stopped on 27 unconstrained endpoints, first cfg_araddr[0], within the 27 unread inputs" in output
    assert {"func sinks timed", "clk_core SS skew", "core-cfg SS"} <= failed_items(output)


def test_clock_session_other_end(tmp_path):
    _, end_status, messages = unread_end()
    other = (CASES / "clock_session" / "other_end.txt").read_text().splitlines()
    log = other + [message.format(where="check_run") for message in messages if "{count}" not in message]
    status, output = run_session(tmp_path, end_status, log)
    assert status == 1
    assert "cannot run: the session ended on other messages than unconstrained unread inputs" in output
    assert other[0] in output


# The allowed messages after another status, or naming an input that is not listed, or more
# endpoints than there are unread inputs
@pytest.mark.parametrize("other_status, count, first, expected", [
    (True, 27, "cfg_araddr[0]", "the session ended with status 1 on"),
    (False, 27, "tx_valid", "the session ended on an unconstrained endpoint, tx_valid,"),
    (False, 28, "cfg_araddr[0]", "the session ended on 28 unconstrained endpoints, more than the 27"),
])
def test_clock_session_bad_unread_end(tmp_path, other_status, count, first, expected):
    _, end_status, messages = unread_end()
    log = [message.format(count=count, first=first, where="check_run") for message in messages]
    status, output = run_session(tmp_path, 1 if other_status else end_status, log)
    assert status == 1
    assert f"cannot run: {expected}" in output


# Hold buffers
def hold_row(output, label):
    for line in output.splitlines():
        if line.startswith(f"  {label}  "):
            return [int(count) for count in line[len(label) + 2:].split()[0::2]]
    raise AssertionError(f"the hold buffer table has no row '{label}'")


# One buffer for each cause rule, two needed in two scenes, one whose cause changes with the
# mode, two needed in no scene, one on no timed path and one at a port that the design lacks
def test_hold_bad_tables():
    status, output = run("hold_buffer_report.py", "--tables", CASES / "hold_tables", "--output", "/dev/null")
    assert status == 1
    assert failed_items(output) == {"hold buffers classified", "hold buffer area"}
    assert "13.00% of the standard-cell area" in output
    assert "11 of 13 buffers; 2 on no timed hold path or at an unknown port, such as hold3" in output

    # Columns: func SS, TT, FF, shift SS, TT, FF, all scenes
    assert hold_row(output, "macro pins") == [0, 0, 1, 0, 0, 1, 1]
    assert hold_row(output, "pass-through bus") == [1, 0, 0, 1, 0, 0, 2]
    assert hold_row(output, "core-to-cfg") == [0, 0, 1, 0, 0, 0, 1]
    assert hold_row(output, "scan") == [0, 0, 1, 1, 1, 1, 3]
    assert hold_row(output, "other ports") == [0, 1, 0, 0, 0, 0, 1]
    assert hold_row(output, "other") == [0, 0, 1, 0, 0, 1, 3]
    assert hold_row(output, "needed") == [1, 1, 4, 2, 1, 3, 9]
    assert hold_row(output, "needed below 8 ps") == [1, 4, 5, 2, 1, 3, 10]
    assert hold_row(output, "needed in no scene") == [2]
    assert hold_row(output, "unclassified") == [2]
    assert hold_row(output, "total") == [13]
    assert "1 buffers have different causes" in output
    assert "Taking out only its own delay, 8 buffers" in output


# The same tables against a margin of 3 ps in every scene: more buffers are needed, and the share
# needed in no scene is held to a tenth
def test_hold_margins_and_unneeded_share():
    margins = [f"--margin={mode}_{corner}=3" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    status, output = run("hold_buffer_report.py", "--tables", CASES / "hold_tables", "--output", "/dev/null",
                         *margins, "--unneeded-share", "0.1")
    assert status == 1
    assert "hold buffers needed in no scene" in failed_items(output)
    assert hold_row(output, "needed at 0 ps") == [1, 1, 4, 2, 1, 3, 9]
    assert "needed below 8 ps" not in output
    status, output = run("hold_buffer_report.py", "--tables", CASES / "hold_tables", "--output", "/dev/null",
                         "--margin=func_SS=3")
    assert status == 1
    assert "margins for 1 scenes" in output


def test_hold_table_without_end(tmp_path):
    for mode in ("func", "shift"):
        text = (CASES / "hold_tables" / f"hold_{mode}.txt").read_text()
        (tmp_path / f"hold_{mode}.txt").write_text(text.replace("end\n", ""))
    status, output = run("hold_buffer_report.py", "--tables", tmp_path, "--output", "/dev/null")
    assert status == 1
    assert "does not end with its end line" in output


# Hold buffer sessions, each ending as ends gives, judged by the ends that make names
def run_hold_session(tmp_path, ends, named=True):
    options = [*pass_end()[0], *unread_end()[0]] if named else []
    session = session_command(tmp_path, CASES / "hold_tables", ends)
    return run("hold_buffer_report.py", *stand_in_layout(tmp_path), "--layout-command", session, *options,
               "--work", tmp_path, "--output", "/dev/null")


# The func session stops on the unread inputs, the shift session passes: the report judges the tables
def test_hold_session_named_ends(tmp_path):
    status, output = run_hold_session(tmp_path, {"hold_func": unread_log(), "hold_shift": [0, [pass_end()[1]]]})
    assert status == 1
    assert "cannot run" not in output
    assert "stopped on 27 unconstrained endpoints, first cfg_araddr[0], within the 27 unread inputs" in output
    assert failed_items(output) == {"hold buffers classified", "hold buffer area"}


# Other ends of a session: another message after a pass, no pass line, another status, another
# error at the status of the unread inputs, a crash
@pytest.mark.parametrize("end, expected", [
    ("error before the pass", "the session ended with status 0 on 'The run ends: pass.' and [ERROR ORD-2010]"),
    ("no pass line", "the session ended with status 0 on 'hold buffers: written"),
    ("other status", "the session ended with status 1 on no error message"),
    ("other error", "the session ended on other messages than unconstrained unread inputs: [ERROR ORD-2010]"),
    ("crash", "the session ended with status 139 on no error message"),
])
def test_hold_session_other_end(tmp_path, end, expected):
    other = (CASES / "clock_session" / "other_end.txt").read_text().splitlines()
    unread_status, unread = unread_log()
    ends = {"error before the pass": [0, other + [pass_end()[1]]],
            "no pass line": [0, ["hold buffers: written {table}"]],
            "other status": [1, [pass_end()[1]]],
            "other error": [unread_status, other + unread[1:]],
            "crash": [139, []]}
    status, output = run_hold_session(tmp_path, {"hold_func": unread_log(), "*": ends[end]})
    assert status == 1
    assert f"cannot run: {expected}" in output


def test_hold_session_ends_not_named(tmp_path):
    status, output = run_hold_session(tmp_path, {"*": [0, [pass_end()[1]]]}, named=False)
    assert status == 1
    assert "cannot run: the ends of a timing session are not named" in output


# Threshold mix and cell count
def test_vt_bad_case():
    status, output = run("vt_share.py", "--def", CASES / "cells_bad.def")
    assert status == 1
    assert failed_items(output) == {"SLVT share"}
    assert "2 of 5 cells, 40.0%" in output


# Each cause once or more, a hold buffer between a port and its buffer, another between a
# scan flop and its inverter, and a QN inverter of a flop without scan that counts as logic
def test_placed_cells_bad_case():
    status, output = run("placed_cells.py", "--def", CASES / "cells_causes.def")
    assert status == 1
    assert failed_items(output) == {"unplaced cells", "placed cells"}
    counts = {}
    for line in output.splitlines():
        words = line.rsplit(None, 1)
        if len(words) == 2 and words[1].isdigit():
            counts[words[0].strip()] = int(words[1])
    assert counts == {"hold buffers": 4, "clock tree buffers and inverters": 5, "port buffers": 2,
                      "inverters on a scan flop's QN": 2, "remaining logic": 8, "placed cells": 21}
    assert "taps, fill and decap                     3  left out of the placed cells" in output
    assert "3 INVx1 cells in all, 2 of them on a scan flop's QN" in output


def test_placed_cells_without_nets():
    status, output = run("placed_cells.py", "--def", CASES / "cells_bad.def")
    assert status == 1
    assert "cannot run" in output and "no NETS" in output


def test_placed_cells_missing_def(tmp_path):
    status, output = run("placed_cells.py", "--def", tmp_path / "none.def")
    assert status == 1
    assert "cannot run: missing DEF" in output


# Simulations
def test_scan_shift_bad_case(tmp_path):
    status, output = run("scan_shift_sim.py", "--netlist", CASES / "scan_bad.v", "--simulate", simulator(),
                         "--work", tmp_path)
    assert status == 1
    assert failed_items(output) == {"shift"}
    assert "SCAN MISMATCH chain 5" in output
    assert "MISMATCH chain 2" not in output and "MISMATCH chain 7" not in output


def test_scan_shift_time_out(tmp_path):
    status, output = run("scan_shift_sim.py", "--netlist", CASES / "scan_bad.v", "--work", tmp_path, "--timeout", "2",
                         "--simulate", f"{sys.executable} -c 'import time; time.sleep(60)' {{files}} {{top}}")
    assert status == 1
    assert "cannot run: the simulation ran past 2 s" in output


def test_scan_shift_missing_simulator(tmp_path):
    status, output = run("scan_shift_sim.py", "--netlist", CASES / "scan_bad.v", "--work", tmp_path,
                         "--simulate", "no-such-simulator -f {files} {top}")
    assert status == 1
    assert "is not installed" in output


def test_xprop_bad_case(tmp_path):
    status, output = run("xprop_sim.py", "--netlist", CASES / "xprop_bad.v", "--simulate", simulator(),
                         "--work", tmp_path)
    assert status == 1
    assert failed_items(output) == {"control outputs"}
    assert "XPROP UNKNOWN tx_valid" in output
    assert "XPROP UNKNOWN rx_ready" not in output


def test_xprop_simulator_without_verdict(tmp_path):
    status, output = run("xprop_sim.py", "--netlist", CASES / "xprop_bad.v", "--work", tmp_path,
                         "--simulate", "true {files} {top}")
    assert status == 1
    assert "without a verdict" in output


# Hand-off views
VIEWS_BAD = CASES / "views_bad"


def test_views_bad_case(tmp_path):
    status, output = run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--tables", VIEWS_BAD / "tables",
                         "--corners", "SS", "--work", tmp_path, "--output", tmp_path / "check.txt")
    assert status == 1
    assert failed_items(output) == {"size", "pins", "blockages", "integration func SS",
                                    "SS egress output clock-to-output late", "SS reassembly input setup"}
    assert "4 of 5 pins match" in output and "tx_valid (1 shapes" in output
    assert "not blocked: M3" in output
    assert "tx_valid +9.00 ps" in output
    assert "tx_valid max 212.50 against 200.00 ps" in output
    assert "apart: rx_valid -10.50 ps" in output
    assert ("setup at rx_valid, reading tx_valid back: flat 120.00 ps at the constraints' load, 111.00 ps at the "
            "model's load (compared), model 121.50 ps; model less flat -1.50 and -10.50 ps") in output
    assert "the model's load 46.08 fF on its net (the largest load of its tables, equal to its max_capacitance)" in output


# Copy of the bad case's tables with one table's lines edited
def edited_tables(tmp_path, name, edit):
    tables = tmp_path / "tables"
    tables.mkdir()
    for table in (VIEWS_BAD / "tables").iterdir():
        (tables / table.name).write_text(table.read_text())
    lines = (tables / name).read_text().splitlines()
    (tables / name).write_text("\n".join(edit(lines)) + "\n")
    return tables


# A model that matches the flat block with tx_valid at its largest load passes, although it lies
# 8 ps from the flat block at the constraints' load
def test_views_read_back_at_model_load(tmp_path):
    tables = edited_tables(tmp_path, "model_func_SS.txt", lambda lines: [
        "path rx_valid max 112.000 568.000" if line.startswith("path rx_valid max") else line for line in lines])
    status, output = run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--tables", tables,
                         "--corners", "SS", "--work", tmp_path, "--output", tmp_path / "check.txt")
    assert status == 1
    assert "SS reassembly input setup" not in failed_items(output)
    assert "pass  SS reassembly input setup: 1 ports, worst -1.00 ps at rx_valid" in output
    assert "flat 120.00 ps at the constraints' load, 111.00 ps at the model's load (compared)" in output
    report = (tmp_path / "check.txt").read_text()
    assert "SS     reassembly input     setup  rx_valid         tx_valid            120.00      111.00     112.00" in report


# A flat table without its read-back section, with an input missing from it, or with an output
# loaded otherwise than the model's tables allow
@pytest.mark.parametrize("edit, expected", [
    (lambda lines: [line for line in lines if not line.startswith(("read_back", "loaded"))],
     "the table flat_func_latency_SS has no read-back section"),
    (lambda lines: [line for line in lines if not line.startswith("loaded rx_valid min")],
     "rx_valid min is missing from the read-back section of flat_func_latency_SS"),
    (lambda lines: [line.replace("46.080", "92.160") if line.startswith("read_back tx_valid") else line
                    for line in lines],
     "flat_func_latency_SS loaded the net of tx_valid with 92.160 fF, not with the model's largest load of 46.08 fF"),
    (lambda lines: [line for line in lines if not line.startswith("read_back tx_valid")],
     "the table flat_func_latency_SS lists 0 of its 1 read-back outputs"),
    (lambda lines: [line + " extra" if line.startswith("loaded rx_valid max") else line for line in lines],
     "unparsed line in flat_func_latency_SS: loaded rx_valid max"),
])
def test_views_read_back_section(tmp_path, edit, expected):
    tables = edited_tables(tmp_path, "flat_func_latency_SS.txt", edit)
    status, output = run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--tables", tables,
                         "--corners", "SS", "--work", tmp_path)
    assert status == 1
    assert f"cannot run: {expected}" in output


def test_views_missing_abstract(tmp_path):
    status, output = run("check_views.py", "--handoff", tmp_path, "--tables", VIEWS_BAD / "tables", "--corners", "SS",
                         "--work", tmp_path)
    assert status == 1
    assert "cannot run: missing LEF abstract" in output


def test_views_unparsed_table(tmp_path):
    tables = edited_tables(tmp_path, "model_func_SS.txt", lambda lines: lines[:9] + ["path rx_valid max"] + lines[9:])
    status, output = run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--tables", tables, "--corners", "SS",
                         "--work", tmp_path)
    assert status == 1
    assert "cannot run: unparsed line in model_func_SS" in output


def test_views_session_without_table(tmp_path):
    status, output = run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--layout-command", "true",
                         "--model-command", "true", *pass_end()[0], *unread_end()[0], "--corners", "SS",
                         "--work", tmp_path)
    assert status == 1
    assert "stopped before its table was complete" in output


# Flat sessions that pass, but the func one with the block's own constraints, which stops on the
# unread inputs, and model sessions that end on the table's own line, each unless ends says otherwise
def run_views_session(tmp_path, ends, named=True):
    options = [*pass_end()[0], *unread_end()[0]] if named else []
    model_line = "check views: model at SS written to {table}"
    ends = {"*": [0, [pass_end()[1]]], "flat_func_block_SS": unread_log(), "model_func_SS": [0, [model_line]], **ends}
    session = session_command(tmp_path, VIEWS_BAD / "tables", ends)
    return run("check_views.py", "--handoff", VIEWS_BAD / "handoff", "--layout-command", session,
               "--model-command", session, *options, "--corners", "SS", "--work", tmp_path / "work",
               "--output", tmp_path / "check.txt")


def test_views_session_named_ends(tmp_path):
    status, output = run_views_session(tmp_path, {})
    assert status == 1
    assert "cannot run" not in output
    assert "stopped on 27 unconstrained endpoints, first cfg_araddr[0], within the 27 unread inputs" in output
    assert failed_items(output) == {"size", "pins", "blockages", "integration func SS",
                                    "SS egress output clock-to-output late", "SS reassembly input setup"}


# A flat session with another error at the status of the unread inputs, one with another status, and
# model sessions with another status, with a message after the table's line, and without that line
@pytest.mark.parametrize("name, end, expected", [
    ("flat_func_block_SS", "other error",
     "the session ended on other messages than unconstrained unread inputs: [ERROR ORD-2010]"),
    ("flat_shift_integration_SS", "other status", "the session ended with status 1 on no error message"),
    ("model_func_SS", "other status", "the session ended with status 1 on no error message"),
    ("model_func_SS", "message after the table", "the session ended with status 0 on '[ERROR ORD-2010]"),
    ("model_func_SS", "pass line of the layout tool", "the session ended with status 0 on 'The run ends: pass.'"),
])
def test_views_session_other_end(tmp_path, name, end, expected):
    other = (CASES / "clock_session" / "other_end.txt").read_text().splitlines()
    unread_status, unread = unread_log()
    model_line = "check views: model at SS written to {table}"
    ends = {"other error": [unread_status, other + unread[1:]],
            "other status": [1, [model_line if name.startswith("model") else pass_end()[1]]],
            "message after the table": [0, [model_line] + other],
            "pass line of the layout tool": [0, [model_line, pass_end()[1]]]}
    status, output = run_views_session(tmp_path, {name: ends[end]})
    assert status == 1
    assert f"cannot run: {expected}" in output


def test_views_session_ends_not_named(tmp_path):
    status, output = run_views_session(tmp_path, {}, named=False)
    assert status == 1
    assert "cannot run: the ends of a timing session are not named" in output


# Timing models of two releases
MODELS = CASES / "models"


def model_rows(output):
    rows = {}
    for line in output.splitlines():
        words = line[44:].split(None, 4)
        if len(words) >= 4 and words[0].isdigit() and words[1].isdigit():
            rows[(line[:20].strip(), line[21:43].strip())] = tuple(words[2:])
    return rows


# Setup 3 ps up at one bit and hold 1 ps down at the other, a late clock-to-output 1.5 ps later on
# other load indices, a pin 0.2 fF heavier, a longer minimum period, one port and one hold arc gone
# and one port added
def test_compare_models_good_pair():
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", MODELS / "new_SS.lib",
                         "--corner", "SS")
    assert status == 0
    rows = model_rows(output)
    assert rows[("reassembly input", "setup")] == ("+3.00", "0.00",
                                                   "rx_seq[1] rise_constraint setup_rising from clk_core")
    assert rows[("reassembly input", "hold")] == ("0.00", "-1.00", "rx_seq[0] rise_constraint hold_rising from clk_core")
    assert rows[("reassembly input", "pin capacitance")] == ("+0.2000", "0.0000", "rx_seq[0] capacitance")
    assert rows[("egress output", "setup")] == ("0.00", "0.00", "-")
    assert rows[("egress output", "clock-to-output rise")] == ("+1.50", "0.00",
                                                               "tx_valid cell_rise rising_edge from clk_core late")
    assert rows[("clocks", "minimum period")] == ("+49.00", "0.00",
                                                  "clk_core rise_constraint minimum_period from clk_core")
    assert "reassembly input     setup                         2        1" in output
    assert "read at the old table's indices because the new one has other indices: 1" in output
    assert "Ports only in the old model (1): scan_out[0]" in output
    assert "Ports only in the new model (1): cfg_awvalid" in output
    assert ("Arcs only in the old model, at ports of both (1):\n"
            "  tx_ready rise_constraint hold_rising from clk_core") in output
    assert "Arcs only in the new model, at ports of both (0): none" in output


def test_compare_models_bad_case():
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", MODELS / "bad_SS.lib")
    assert status == 1
    assert "cannot run: " in output and "bad_SS.lib line 64: unparsed number in '33,4O'" in output


def test_compare_models_cut_file(tmp_path):
    cut = tmp_path / "cut_SS.lib"
    cut.write_text((MODELS / "new_SS.lib").read_text().split('pin("tx_ready")')[0])
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", cut)
    assert status == 1
    assert "cannot run: " in output and "the file ends inside a group" in output


def test_compare_models_other_cell(tmp_path):
    other = tmp_path / "other_SS.lib"
    other.write_text((MODELS / "new_SS.lib").read_text().replace('cell ("ers")', 'cell ("ers_top")'))
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", other)
    assert status == 1
    assert "cannot run: cell name mismatch, ers in" in output and "ers_top in" in output


@pytest.mark.parametrize("library, corner, expected", [
    ("ers", "SS", "library ers names no corner of SS, TT, FF"),
    ("ers_SS", "TT", "library ers_SS is not of corner TT"),
])
def test_compare_models_missing_corner(tmp_path, library, corner, expected):
    model = tmp_path / "model.lib"
    model.write_text((MODELS / "new_SS.lib").read_text().replace("library (ers_SS)", f"library ({library})"))
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", model, "--corner", corner)
    assert status == 1
    assert "cannot run: " in output and expected in output


def test_compare_models_missing_model(tmp_path):
    status, output = run("compare_models.py", "--old", MODELS / "old_SS.lib", "--new", tmp_path / "ers_FF.lib",
                         "--corner", "FF")
    assert status == 1
    assert "cannot run: missing timing model" in output


# The flow's hold slack against sign-off's: within the margin it passes, beyond it and with an
# endpoint that sign-off does not list it fails
def test_hold_correlation(tmp_path):
    scenes = {"SS": ("func", "SS"), "TT": ("func", "TT"), "FF": ("func", "FF"),
              "shift_SS": ("shift", "SS"), "shift_TT": ("shift", "TT"), "shift_FF": ("shift", "FF")}
    flow = tmp_path / "flow.tsv"
    flow.write_text("".join(f"{scene}\tu_a/D\t5.000\n" for scene in scenes) + "end\n")
    for mode, corner in scenes.values():
        folder = tmp_path / "signoff" / "timing" / mode / corner
        folder.mkdir(parents=True)
        slack = 0.0035 if (mode, corner) == ("func", "FF") else 0.0045
        (folder / "sta.tsv").write_text(f"slack\tmin\thold\t0\t{slack}\tu_a/D\tu_b/QN\n")
    status, output = run("hold_correlation.py", "--flow", flow, "--signoff", tmp_path / "signoff", "--margin", "1")
    assert status == 1
    assert "worse in FF" in output
    status, output = run("hold_correlation.py", "--flow", flow, "--signoff", tmp_path / "signoff", "--margin", "2")
    assert status == 0
    flow.write_text("FF\tu_c/D\t5.000\nend\n")
    status, output = run("hold_correlation.py", "--flow", flow, "--signoff", tmp_path / "signoff", "--margin", "2")
    assert status == 1
    assert "cannot run" in output
    status, output = run("hold_correlation.py", "--database", tmp_path / "none.odb", "--spef", tmp_path / "none.spef",
                         "--layout-command", "false", "--signoff", tmp_path / "signoff", "--margin", "2")
    assert status == 1
    assert "the ends of a timing session are not named" in output


# Transfer logs of the two simulators, from an excerpt of test=credits. Lines of two clocks may swap within
# one time step; a changed beat, a missing beat and a log without transfers fail.
def test_transfers_logs(tmp_path):
    lines = (CASES / "transfers.log").read_text().splitlines(keepends=True)
    swapped = tmp_path / "swapped.log"
    fab = [line for line in lines if line.startswith("TRANSFER fab")]
    swapped.write_text("".join(fab + [line for line in lines if line not in fab]))
    status, output = run("compare_transfers.py", "logs", CASES / "transfers.log", swapped)
    assert status == 0

    changed = tmp_path / "changed.log"
    index = next(k for k, line in enumerate(lines) if line.startswith("TRANSFER core 2190 tx"))
    changed.write_text("".join(lines[:index] + [lines[index].replace("data be96", "data be97")] + lines[index + 1:]))
    status, output = run("compare_transfers.py", "logs", CASES / "transfers.log", changed)
    assert status == 1
    assert "core transfer 11 differs" in output

    short = tmp_path / "short.log"
    short.write_text("".join(lines[:-3] + lines[-1:]))
    status, output = run("compare_transfers.py", "logs", CASES / "transfers.log", short)
    assert status == 1
    assert "stops after" in output

    empty = tmp_path / "empty.log"
    empty.write_text("BENCH PASS\n")
    status, output = run("compare_transfers.py", "logs", CASES / "transfers.log", empty)
    assert status == 1
    assert "no transfer in the log" in output


def test_transfers_missing_simulator(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"files": ["rtl/ers_pkg.sv"], "clocks": [{"port": "clk_core", "period_ns": 1.0}],
                                  "bench": {"top": "ers_tb", "files": ["tb/ers_tb.sv"], "plusargs": ["+test=axi"]}}))
    config = tmp_path / "config.toml"
    config.write_text("")
    status, output = run("compare_transfers.py", "runs", "--design", design, "--config", config, "--verilator",
                         tmp_path / "none", "--simulate", "no-such-simulator --top {top} -f {files}", "--work", tmp_path)
    assert status == 1
    assert "cannot run: no Verilator build of the bench" in output
    bench = tmp_path / "bench"
    bench.write_text("#!/bin/sh\necho BENCH PASS\n")
    bench.chmod(0o755)
    status, output = run("compare_transfers.py", "runs", "--design", design, "--config", config, "--verilator", bench,
                         "--simulate", "no-such-simulator --top {top} -f {files}", "--work", tmp_path)
    assert status == 1
    assert "cannot run: 'no-such-simulator' is not installed" in output


# A run listed as a miss passes the comparison only while it fails alike in both simulators
def test_transfers_listed_miss(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"files": ["rtl/ers_pkg.sv"], "clocks": [{"port": "clk_core", "period_ns": 1.0}],
                                  "bench": {"top": "ers_tb", "files": ["tb/ers_tb.sv"], "plusargs": ["+test=workload"]}}))
    config = tmp_path / "config.toml"
    config.write_text("")

    def simulator(name, text):
        script = tmp_path / name
        script.write_text("#!/bin/sh\nprintf '" + text + "'\n")
        script.chmod(0o755)
        return script

    failing = "TRANSFER core 1 tx sop 1\\nBENCH FAIL core cycle 8828: throughput below one beat\\n"
    passing = "TRANSFER core 1 tx sop 1\\nBENCH PASS\\n"
    bench = simulator("bench", failing)
    other = simulator("other", failing)
    words = ["compare_transfers.py", "runs", "--design", design, "--config", config, "--verilator", bench,
             "--simulate", f"{other} --top {{top}} -f {{files}}", "--work", tmp_path / "work"]
    status, output = run(*words)
    assert status == 1
    assert "transfers alike, but Verilator gave 'BENCH FAIL" in output
    status, output = run(*words, "--listed-miss", "test=workload")
    assert status == 0
    assert "listed miss: 1 transfers alike" in output
    status, output = run(*words, "--listed-miss", "test=reorder")
    assert status == 1
    assert "listed misses that are no run" in output
    simulator("bench", passing)
    simulator("other", passing)
    status, output = run(*words, "--listed-miss", "test=workload")
    assert status == 1
    assert "listed miss passes in both simulators" in output
