# Gate-level simulation of a netlist with the kit's cell models

import os
import re
import shlex
import subprocess
from pathlib import Path

from check_common import ROOT, CheckError, need_file
from layout_files import platform_dir

MACRO_MODELS = sorted((ROOT / "sim/macros").glob("*.sv"))


# Cell models of the kit: the RVT views, which every threshold flavor shares in function
def cell_models():
    folder = platform_dir() / "verilog" / "stdcell"
    models = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"{len(found)} {group} cell models in {folder}")
        models += found
    models.append(need_file(folder / "empty.v", "model of the physical cells"))
    return models


# Copy a netlist with every cell on its RVT model, which has the same function
def simulation_copy(netlist, folder):
    text = need_file(netlist, "netlist").read_text()
    copy = Path(folder) / "netlist.v"
    copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text))
    return copy


# Port connections of the top, each input from the given expression or 0, outputs open
def port_connections(netlist, values):
    lines = []
    for port in netlist.port_order:
        direction = netlist.directions.get(port)
        if direction is None:
            raise CheckError(f"port {port} of {netlist.top} has no direction")
        if direction == "input":
            lines.append(f"    .{port}({values.get(port, chr(39) + '0')})")
        else:
            lines.append(f"    .{port}({values.get(port, '')})")
    return ",\n".join(lines)


def run(command, files, top, folder, timeout, report):
    if not command:
        raise CheckError("no simulator command was given (make passes $(SIMULATE))")
    if "{files}" not in command or "{top}" not in command:
        raise CheckError("the simulator command must hold {files} and {top}")
    file_list = Path(folder) / "files.f"
    file_list.write_text("\n".join(str(path) for path in files) + "\n")
    words = [word.replace("{files}", str(file_list)).replace("{top}", top) for word in shlex.split(command)]
    log = Path(folder) / "simulation.log"
    report.progress(f"simulating {top} (log {log})")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    except FileNotFoundError:
        raise CheckError(f"the simulator '{words[0]}' is not installed") from None
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s (log {log})") from None
    return result.returncode, log.read_text().splitlines()
