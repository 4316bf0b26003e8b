#!/usr/bin/env python3
# Check of the hand-off views against the layout

import argparse
import os
import re
import sys
from pathlib import Path

from check_common import ROOT, CheckError, Report, need_file, run_guarded
from layout_session import CORNERS, add_end_options, named_session_judge, run_table, saved_table, session_judge

# Model timing against flat timing, in ps
TOLERANCE = 5.0

# Interfaces by port prefix
INTERFACES = {
    "rx_": "reassembly input",
    "tx_": "egress output",
    "cr_": "credit output",
    "pt_in_": "pass-through input",
    "pt_out_": "pass-through output",
    "cfg_": "AXI4-Lite slave",
    "rst_": "resets",
    "scan_": "scan",
}
CLOCK_PORTS = ("clk_core", "clk_cfg", "clk_fab", "scan_clk")

# The block bounds each reset up to its first synchronizer stage and also up to the gates of its
# scan bypass, where the flat timing ends paths inside the logic. The model has only the recovery
# arcs, so the resets are compared and reported but not judged.
UNJUDGED = ("resets",)

MODES = ("func", "shift")
MODE_SDC = {"func": os.environ.get("FUNC_SDC", "constraints/ers_func.sdc"),
            "shift": os.environ.get("SHIFT_SDC", "constraints/ers_shift.sdc")}
SUPPLIES = ("VDD", "VSS")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built", "/opt/signoff")


def interface(port):
    for prefix, name in INTERFACES.items():
        if port.startswith(prefix):
            return name
    raise CheckError(f"port {port} belongs to no interface")


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# LEF abstract: size, origin, pins with their shapes in database units, and blocked layers
def read_lef(path):
    text = need_file(path, "LEF abstract").read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    scale = int(units.group(1)) if units else 1000
    macro = re.search(r"^MACRO\s+ers\b(.*?)^END\s+ers\b", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no MACRO ers")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    lef = {
        "size": (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)),
        "origin": (round(float(origin.group(1)) * scale), round(float(origin.group(2)) * scale)) if origin else (0, 0),
        "pins": {},
        "blocked": set(),
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_text = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_text)
        use = re.search(r"USE\s+(\w+)", pin_text)
        shapes = set()
        layer = None
        for line in pin_text.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                x1, y1, x2, y2 = (round(float(value) * scale) for value in words[1:])
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise CheckError(f"unparsed line in pin {name} of {path}: {line.strip()[:80]}")
        lef["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        lef["blocked"] = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)))
    return lef


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise CheckError(f"{path} has no {name} section")
    return text[start.end():end.start()]


# Orientations of a pin's shapes, as DEF defines them
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# DEF of the routed block: die, pins with their shapes placed, and the layers that its wires use
def read_def(path):
    text = need_file(path, "routed DEF").read_text()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise CheckError(f"{path} has no rectangular DIEAREA")
    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"unparsed pin in {path}: {' '.join(words[:8])}")
        name = words[1]
        pin = {"direction": "", "use": "SIGNAL", "shapes": set()}
        rectangles = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                if words[index + 2] != "(" or len(numbers) != 4:
                    raise CheckError(f"unparsed shape of pin {name} in {path}")
                rectangles.append((words[index + 1], numbers))
                index += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"pin {name} in {path} has orientation {orientation}")
                for layer, (x1, y1, x2, y2) in rectangles:
                    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
                    xs = [x + cx for cx, cy in corners]
                    ys = [y + cy for cx, cy in corners]
                    pin["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
                rectangles = []
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"pin {name} in {path} has a {word}, which this check does not read")
            else:
                index += 1
        if rectangles:
            raise CheckError(f"pin {name} in {path} has shapes without a placement")
        pins[name] = pin
    wired = set()
    for name in ("NETS", "SPECIALNETS"):
        wired |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", section(text, name, path)))
    return {"die": tuple(int(value) for value in die.groups()), "pins": pins, "wired": wired}


# Ports of a netlist's top module, one a bit
def netlist_ports(path):
    text = need_file(path, "netlist").read_text()
    module = re.search(r"^module\s+ers\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module ers")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                             module.group(2), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", module.group(2), re.M)
    return ports, cells


# Liberty model: the pins of the cell ers with their directions
def liberty_pins(path):
    text = need_file(path, "timing model").read_text()
    cell = re.search(r'cell\s*\(\s*"?ers"?\s*\)', text)
    if not cell:
        raise CheckError(f"{path} has no cell ers")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise CheckError(f"{path} has no pins in cell ers")
    return pins


# Largest load of each output of a Liberty model, from the load index of its tables, with its
# max_capacitance beside it
def model_output_loads(path):
    text = need_file(path, "timing model").read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", match.group(2)))
        indices = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', match.group(2)))
        templates[match.group(1)] = (variables, indices)
    loads = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            close = text.find("}", index)
            if close < 0:
                raise CheckError(f"pin {match.group(1)} of {path} is not closed")
            depth += text.count("{", index, close) - 1
            index = close + 1
        body = text[match.end():index - 1]
        if not re.search(r"\bdirection\s*:\s*output\s*;", body):
            continue
        largest = []
        for table in re.finditer(r"\b\w+\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)\}", body):
            if table.group(1) not in templates:
                continue
            variables, indices = templates[table.group(1)]
            indices = {**indices, **dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', table.group(2)))}
            for number, variable in variables.items():
                if variable == "total_output_net_capacitance":
                    if number not in indices:
                        raise CheckError(f"a table of pin {match.group(1)} in {path} has no index_{number}")
                    largest.append(max(float(value) for value in indices[number].split(",")))
        limit = re.search(r"\bmax_capacitance\s*:\s*([\d.]+)\s*;", body)
        loads[match.group(1)] = (max(largest) if largest else None, float(limit.group(1)) if limit else None)
    return loads


# Wrapper of one model instance, with the block's ports as buses
def write_wrapper(path, pins):
    buses = {}
    for name, direction in pins.items():
        base, bit = bit_key(name)
        buses.setdefault(base, [direction.lower(), []])[1].append(bit)
    declarations = []
    connections = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits != [-1] else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    Path(path).write_text("module ers_wrapper (" + ", ".join(sorted(buses)) + ");\n" + "\n".join(declarations)
                          + "\n  ers u_ers (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def read_paths(lines, where):
    paths = {}
    for line in lines:
        words = line.split()
        if words[0] in ("lef_pin", "lib_pin") and len(words) == 3:
            paths.setdefault(words[0], {})[words[1]] = words[2]
        elif words[0] == "path" and len(words) == 4 and words[3] == "none":
            paths[(words[1], words[2])] = None
        elif words[0] == "path" and len(words) == 5:
            paths[(words[1], words[2])] = (float(words[3]), float(words[4]))
        elif words[0] == "read_back_outputs" and len(words) == 2:
            paths["read_back_outputs"] = int(words[1])
        elif words[0] == "read_back" and len(words) == 7:
            paths.setdefault("read_back", {})[words[1]] = {
                "driver": words[2], "constraints": float(words[3]), "model": float(words[4]),
                "net": float(words[5]), "net loaded": float(words[6])}
        elif words[0] == "loaded" and len(words) == 5 and words[3] == "none":
            paths.setdefault("loaded", {})[(words[1], words[2])] = (None, words[4])
        elif words[0] == "loaded" and len(words) == 6:
            paths.setdefault("loaded", {})[(words[1], words[2])] = ((float(words[3]), float(words[4])), words[5])
        else:
            raise CheckError(f"unparsed line in {where}: {line[:80]}")
    return paths


# Read-back section of the flat table: the outputs whose port net drives cells inside the block,
# each brought to the model's largest load, and every input timed again at that load
def read_back_section(table, name, model_loads, inputs):
    if "read_back_outputs" not in table:
        raise CheckError(f"the table {name} has no read-back section")
    outputs = table.get("read_back", {})
    if len(outputs) != table["read_back_outputs"]:
        raise CheckError(f"the table {name} lists {len(outputs)} of its {table['read_back_outputs']} read-back outputs")
    for output, load in outputs.items():
        largest = model_loads.get(output, (None, None))[0]
        if largest is None:
            raise CheckError(f"the model has no load table for the read-back output {output}")
        if abs(load["net loaded"] - largest) > 0.01:
            raise CheckError(f"{name} loaded the net of {output} with {load['net loaded']:.3f} fF, not with the "
                             f"model's largest load of {largest:g} fF")
    loaded = {}
    for port in inputs:
        for side in ("max", "min"):
            if (port, side) not in table.get("loaded", {}):
                raise CheckError(f"{port} {side} is missing from the read-back section of {name}")
            figures, read = table["loaded"][(port, side)]
            read = [] if read == "-" else read.split(",")
            if not set(read) <= set(outputs):
                raise CheckError(f"{name} reads {', '.join(sorted(set(read) - set(outputs)))} back at {port}, "
                                 "which it does not list as read-back outputs")
            loaded[(port, side)] = (figures, read)
    return outputs, loaded


def slack_text(figures):
    return f"{figures[0]:.2f}" if figures else "-"


# Difference in slack at an input, positive where the model is stricter
def slack_gap(flat, model):
    return f"{round(flat[0] - model[0], 2) + 0.0:+.2f}" if flat and model else "-"


def load_source(output, model_loads):
    largest, limit = model_loads[output]
    if limit is not None and abs(limit - largest) <= 0.01:
        return "the largest load of its tables, equal to its max_capacitance"
    return f"the largest load of its tables; its max_capacitance is {limit:g} fF" if limit is not None else \
        "the largest load of its tables; it gives no max_capacitance"


# The model timer has no end checks of its own: its session counts only where it ends with status 0,
# without an error message, on the line with which check_views.tcl closes its table
def model_end(corner, table):
    return session_judge(None, [], None, None, f"check views: model at {corner} written to {table}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the routed layout that they came from.")
    parser.add_argument("--handoff", default=ROOT / "build/handoff", help="the hand-off folder")
    parser.add_argument("--layout-command", default="")
    parser.add_argument("--model-command", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--work", default=ROOT / "build/views/check")
    parser.add_argument("--tables", default=None, help="read the timing tables in this folder instead of timing")
    parser.add_argument("--output", default=None)
    parser.add_argument("--corners", default=" ".join(CORNERS), help="the corners to check")
    parser.add_argument("--timeout", type=int, default=1800)
    add_end_options(parser)
    args = parser.parse_args()
    report = Report("check-views")
    handoff = Path(args.handoff)
    work = Path(args.work)
    corners = args.corners.split()

    def body():
        # A flat session counts only where it ends as the layout tool's pass or on the design's unread inputs
        flat_end = None if args.tables else named_session_judge(args, report)

        # Abstract against the DEF
        report.progress("reading the LEF abstract and the DEF")
        lef = read_lef(handoff / "ers.lef")
        layout = read_def(handoff / "ers.def")
        x1, y1, x2, y2 = layout["die"]
        report.check("size", lef["size"] == (x2 - x1, y2 - y1) and lef["origin"] == (-x1, -y1),
                     f"LEF {lef['size'][0] / 1000:g} x {lef['size'][1] / 1000:g} um at origin {lef['origin']}, "
                     f"DEF die {(x2 - x1) / 1000:g} x {(y2 - y1) / 1000:g} um from ({x1}, {y1})")
        missing = sorted(set(layout["pins"]) - set(lef["pins"]))
        extra = sorted(set(lef["pins"]) - set(layout["pins"]))
        report.check("pin names", not missing and not extra,
                     f"{len(lef['pins'])} in the LEF, {len(layout['pins'])} in the DEF"
                     + (f"; missing from the LEF: {', '.join(missing[:5])}" if missing else "")
                     + (f"; not in the DEF: {', '.join(extra[:5])}" if extra else ""))
        common = sorted(set(layout["pins"]) & set(lef["pins"]), key=bit_key)
        differing = []
        for name in common:
            placed, abstract = layout["pins"][name], lef["pins"][name]
            shapes = {(layer, a + lef["origin"][0], b + lef["origin"][1], c + lef["origin"][0], d + lef["origin"][1])
                      for layer, a, b, c, d in abstract["shapes"]}
            if placed["direction"] != abstract["direction"] or placed["use"] != abstract["use"]:
                differing.append(f"{name} ({abstract['direction']} {abstract['use']}, DEF {placed['direction']} {placed['use']})")
            elif shapes != placed["shapes"]:
                layer, a, b, c, d = sorted(shapes ^ placed["shapes"])[0]
                differing.append(f"{name} ({len(shapes)} shapes, DEF {len(placed['shapes'])}; first apart {layer} "
                                 f"({a} {b}) ({c} {d}))")
        report.check("pins", not differing and bool(common),
                     f"{len(common) - len(differing)} of {len(common)} pins match in direction, use, layer and shape"
                     + (f"; apart: {', '.join(differing[:4])}" if differing else ""))
        unblocked = sorted(layout["wired"] - lef["blocked"])
        report.check("blockages", not unblocked and bool(layout["wired"]),
                     f"the DEF wires {', '.join(sorted(layout['wired']))}; the LEF blocks "
                     f"{', '.join(sorted(lef['blocked']))}" + (f"; not blocked: {', '.join(unblocked)}" if unblocked else ""))

        # Netlists against the abstract
        signal_pins = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if name not in SUPPLIES}
        logical, logical_cells = netlist_ports(handoff / "ers.v")
        physical, physical_cells = netlist_ports(handoff / "ers_physical.v")
        report.check("netlist ports", logical == signal_pins,
                     f"{len(logical)} port bits in ers.v against {len(signal_pins)} signal pins in the LEF")
        added = {name: direction for name, direction in physical.items() if name not in logical}
        only_physical = [cell for cell in physical_cells if re.match(r"(TAPCELL|DECAP|FILLER)", cell)]
        report.check("physical netlist", {k: v for k, v in physical.items() if k in logical} == logical
                     and set(added) <= set(SUPPLIES) and len(physical_cells) == len(logical_cells) + len(only_physical)
                     and bool(only_physical),
                     f"ers_physical.v has {len(physical_cells)} cells, {len(only_physical)} of them taps, decaps and "
                     f"fillers, against {len(logical_cells)} in ers.v, and the ports of ers.v"
                     + (f" with {', '.join(sorted(added))}" if added else ""))

        # Parasitics and constraints
        for corner in corners:
            head = need_file(handoff / f"ers_{corner}.spef", f"{corner} SPEF").open().read(4000)
            report.check(f"SPEF {corner}", '*DESIGN "ers"' in head, "names the design ers" if '*DESIGN "ers"' in head
                         else "does not name the design ers in its header")
        for mode in MODES:
            for corner in corners:
                text = need_file(handoff / f"ers_{mode}_{corner}.sdc", f"{mode} constraints at {corner}").read_text()
                lines = text.splitlines()[1:]
                found = sorted({word for word in HELPER_WORDS if any(word in line for line in lines)})
                budgets = [line for line in lines if re.match(r"set_(input|output)_delay\s", line)]
                plain = all(re.match(r"set_(input|output)_delay -clock \w+ -(max|min) -?\d+\.\d+ ", line)
                            for line in budgets)
                report.check(f"constraints {mode} {corner}", not found and plain and bool(budgets),
                             f"{len(budgets)} port budgets as numbers on the clock ports"
                             + (f"; still names {', '.join(found)}" if found else "")
                             + ("" if plain else "; a budget is not a number on a clock"))

        # Model pins against the abstract
        lib_pins = {}
        model_loads = {}
        for corner in corners:
            lib_pins[corner] = liberty_pins(handoff / f"ers_{corner}.lib")
            model_loads[corner] = model_output_loads(handoff / f"ers_{corner}.lib")
            apart = sorted(set(lib_pins[corner].items()) ^ set(signal_pins.items()))
            report.check(f"model pins {corner}", not apart,
                         f"{len(lib_pins[corner])} pins of ers_{corner}.lib against {len(signal_pins)} signal pins in the LEF"
                         + (f"; apart: {', '.join(f'{n} {d}' for n, d in apart[:4])}" if apart else ""))

        # Timing of the flat block and of its model, at every port that is not a clock
        ports = sorted((name for name in signal_pins if name not in CLOCK_PORTS), key=bit_key)
        work.mkdir(parents=True, exist_ok=True)
        (work / "ports.txt").write_text("\n".join(ports) + "\n")
        write_wrapper(work / "wrapper.v", signal_pins)
        tables = {}
        for corner in corners:
            # The flat session with the latency counted also times the inputs with the read-back outputs at
            # the model's largest load, which it reads from here
            (work / f"loads_{corner}.txt").write_text("".join(f"{pin} {largest:g}\n" for pin, (largest, _)
                                                              in sorted(model_loads[corner].items()) if largest))

            # A bound that ignores clock latency has no form in a Liberty model, which counts every check
            # from the clock port. The model is therefore compared with the flat block under the same
            # bounds with their clock latency counted.
            integration = handoff / f"ers_func_{corner}.sdc"
            counted = work / f"ers_func_{corner}_latency.sdc"
            counted.write_text(integration.read_text().replace(" -ignore_clock_latency", ""))
            runs = [(f"flat_{mode}_{kind}_{corner}", "flat", sdc) for mode in MODES
                    for kind, sdc in (("block", ROOT / MODE_SDC[mode]), ("integration", handoff / f"ers_{mode}_{corner}.sdc"))]
            runs += [(f"flat_func_latency_{corner}", "flat", counted), (f"model_func_{corner}", "model", integration)]
            for name, kind, sdc in runs:
                if args.tables:
                    tables[name] = read_paths(saved_table(args.tables, f"{name}.txt"), name)
                    continue
                report.progress(f"timing {name}")
                environment = {"VIEW_KIND": kind, "VIEW_CORNER": corner, "VIEW_SDC": sdc, "VIEW_PORTS": work / "ports.txt",
                               "VIEW_TABLE": work / f"{name}.txt", "ROUTED_DB": handoff / "ers.odb",
                               "VIEW_SPEF": handoff / f"ers_{corner}.spef", "VIEW_LEF": handoff / "ers.lef",
                               "VIEW_LIB": handoff / f"ers_{corner}.lib", "WRAPPER": work / "wrapper.v",
                               "VIEW_LOADS": work / f"loads_{corner}.txt" if name == f"flat_func_latency_{corner}" else ""}
                command = args.layout_command if kind == "flat" else args.model_command
                tables[name] = read_paths(run_table(command, ROOT / "scripts/check_views.tcl", work / f"{name}.txt",
                                                    environment, args.timeout, report,
                                                    flat_end if kind == "flat" else model_end(corner, work / f"{name}.txt")),
                                          name)

        def entry(table, name, port, side):
            if (port, side) not in table:
                raise CheckError(f"{port} {side} is missing from the table {name}")
            return table[(port, side)]

        # Integration constraints time the inputs as the block's own do, and the outputs at most as
        # loosely. An output budget on a clock port loses the credit for the clock path that the
        # launching register shares with the block's reference register.
        for mode in MODES:
            for corner in corners:
                spreads = [float(late) - float(early) for early, late in re.findall(
                    r"^#\s+\w+\s+(-?[\d.]+) early,\s+(-?[\d.]+) late at ",
                    (handoff / f"ers_{mode}_{corner}.sdc").read_text(), re.M)]
                if not spreads:
                    raise CheckError(f"ers_{mode}_{corner}.sdc lists no clock arrivals")
                names = (f"flat_{mode}_block_{corner}", f"flat_{mode}_integration_{corner}")
                block, integration = (tables[name] for name in names)
                apart = []
                credit = (0.0, "")
                for port in ports:
                    for side in ("max", "min"):
                        a, b = entry(block, names[0], port, side), entry(integration, names[1], port, side)
                        if a is None or b is None:
                            if (a is None) != (b is None):
                                apart.append(f"{port} {side} timed in one only")
                            continue
                        gap = a[0] - b[0]
                        if abs(gap) <= 0.05 or (signal_pins[port] == "output" and 0 < gap <= max(spreads) + 0.05):
                            if gap > credit[0]:
                                credit = (gap, f"{port} {side}")
                        else:
                            apart.append(f"{port} {side} {a[0]:.2f} against {b[0]:.2f} ps")
                report.check(f"integration {mode} {corner}", not apart,
                             f"every port slack within 0.05 ps of the block's own constraints, outputs up to "
                             f"{credit[0]:.2f} ps less ({credit[1] or 'none'}; at most the {max(spreads):.2f} ps "
                             f"between early and late arrival at a reference register)"
                             if not apart else f"{len(apart)} port slacks apart: {'; '.join(apart[:3])}")

        # Model against the flat block, each under the integration constraints. An input whose worst path
        # reads an output back is compared with the flat block at the model's largest load of that output.
        rows = []
        read_rows = []
        inputs = [port for port in ports if signal_pins[port] == "input"]
        for corner in corners:
            names = (f"flat_func_integration_{corner}", f"flat_func_latency_{corner}", f"model_func_{corner}")
            integration, flat, model = (tables[name] for name in names)
            read_back, loaded = read_back_section(flat, names[1], model_loads[corner], inputs)
            moved = []
            lef_pins = {name: direction for name, direction in model.get("lef_pin", {}).items() if name not in SUPPLIES}
            apart = sorted(set(lef_pins.items()) ^ set(model.get("lib_pin", {}).items()))
            report.check(f"model read {corner}", bool(lef_pins) and not apart,
                         f"the timer linked ers_{corner}.lib to the abstract with {len(lef_pins)} signal pins"
                         + (f"; apart: {', '.join(f'{n} {d}' for n, d in apart[:4])}" if apart else ""))
            groups = {}
            for port in ports:
                direction = signal_pins[port]
                for side in ("max", "min"):
                    arc = ("setup" if side == "max" else "hold") if direction == "input" else \
                        ("clock-to-output late" if side == "max" else "clock-to-output early")
                    a, b = entry(flat, names[1], port, side), entry(model, names[2], port, side)
                    group = groups.setdefault((interface(port), arc), {"ports": 0, "untimed": 0, "worst": None,
                                                                        "apart": [], "latency": [], "read": 0})
                    compared = a
                    if direction == "input":
                        figures, read = loaded[(port, side)]
                        if read:
                            compared = figures
                            group["read"] += 1
                            read_rows.append((corner, interface(port), arc, port, read, a, figures, b))
                        elif a is not None and figures is not None and abs(figures[0] - a[0]) > 0.005:
                            moved.append((figures[0] - a[0], port, arc))
                    a = compared
                    if a is None and b is None:
                        group["untimed"] += 1
                        continue
                    if (a is None) != (b is None):
                        group["apart"].append(f"{port} {'model' if a is None else 'block'} only")
                        continue
                    group["ports"] += 1

                    # Inputs compare by slack, outputs by arrival; a positive difference is a model that is stricter
                    difference = a[0] - b[0] if direction == "input" else b[1] - a[1]
                    if group["worst"] is None or abs(difference) > abs(group["worst"][0]):
                        group["worst"] = (difference, port)
                    if abs(difference) > TOLERANCE:
                        group["apart"].append(f"{port} {difference:+.2f} ps")

                    # How much more slack the model shows than the block's own bound
                    bound = entry(integration, names[0], port, side)
                    flat_figure = entry(flat, names[1], port, side)
                    if bound is not None and flat_figure is not None and abs(bound[0] - flat_figure[0]) > 0.05:
                        group["latency"].append(b[0] - bound[0])
            # Inputs read back, each with the flat block at both loads
            corner_rows = [row for row in read_rows if row[0] == corner]
            concerned = sorted({output for row in corner_rows for output in row[4]}, key=bit_key)
            report.note(f"{corner}: outputs whose port net drives cells inside the block: {len(read_back)}"
                        + (f"; read back on the worst path of {len(corner_rows)} input arcs: {', '.join(concerned)}"
                           if concerned else ""))
            for output in concerned:
                load = read_back[output]
                report.note(f"{corner} {output} (driven by {load['driver']}): {load['constraints']:g} fF on the port "
                            f"in the constraints, {load['net']:.2f} fF on its net; the model's load "
                            f"{model_loads[corner][output][0]:g} fF on its net "
                            f"({load_source(output, model_loads[corner])}), {load['model']:.2f} fF on the port")
            for _, name, arc, port, read, a, figures, b in corner_rows:
                report.note(f"{corner} {name} {arc} at {port}, reading {', '.join(read)} back: flat {slack_text(a)} ps "
                            f"at the constraints' load, {slack_text(figures)} ps at the model's load (compared), model "
                            f"{slack_text(b)} ps; model less flat {slack_gap(a, b)} and {slack_gap(figures, b)} ps")
            if moved:
                shift, port, arc = max(moved, key=lambda item: abs(item[0]))
                report.note(f"{corner}: {len(moved)} other input arcs move by up to {shift:+.2f} ps ({port} {arc}) with "
                            "the read-back outputs at the model's load, although their worst path reads no output "
                            "back, and are compared at the constraints' load")

            for (name, arc), group in sorted(groups.items()):
                worst = group["worst"]
                rows.append((corner, name, arc, group["ports"], group["untimed"], worst, group["latency"]))
                if group["ports"] == 0 and not group["apart"]:
                    report.note(f"{corner} {name} {arc}: no timed path in either view ({group['untimed']} ports)")
                    continue
                if group["latency"] and name in UNJUDGED:
                    report.note(f"{corner} {name} {arc}, not judged: the model's slack lies {min(group['latency']):+.2f} "
                                f"to {max(group['latency']):+.2f} ps from the block's own bound")
                    continue
                if name in UNJUDGED:
                    report.note(f"{corner} {name} {arc}, not judged: {group['ports']} ports, worst {worst[0]:+.2f} ps at "
                                f"{worst[1]}" if worst else f"{corner} {name} {arc}, not judged: no port timed in both views")
                    continue
                report.check(f"{corner} {name} {arc}", not group["apart"],
                             (f"{group['ports']} ports, worst {worst[0]:+.2f} ps at {worst[1]} (tolerance {TOLERANCE:g})"
                              if worst else "no port timed in both views")
                             + (f", {group['read']} compared at the model's load of the outputs that they read back"
                                if group["read"] else "")
                             + (f"; apart: {', '.join(group['apart'][:4])}" if group["apart"] else ""))
                if group["latency"]:
                    report.note(f"{corner} {name} {arc}: the block bounds {len(group['latency'])} of these ports without "
                                f"clock latency, which the model counts, so the model's slack lies "
                                f"{min(group['latency']):+.2f} to {max(group['latency']):+.2f} ps from the block's")

        if args.output:
            output = Path(args.output)
            output.parent.mkdir(parents=True, exist_ok=True)
            with open(output, "w") as stream:
                stream.write(f"Check of the hand-off views in {handoff}\n\n")
                stream.write(f"{'corner':6} {'interface':20} {'arc':22} {'ports':>5} {'untimed':>7} {'worst (ps)':>10} "
                             f"{'port':18} bound (ps)\n")
                for corner, name, arc, count, untimed, worst, latency in rows:
                    worst_text = f"{worst[0]:+10.2f} {worst[1]:18}" if worst else f"{'-':>10} {'':18}"
                    latency_text = f"{min(latency):+.2f} to {max(latency):+.2f}" if latency else ""
                    stream.write(f"{corner:6} {name:20} {arc:22} {count:5d} {untimed:7d} {worst_text} {latency_text}\n")
                stream.write("\nWorst is the model less the flat block, in ps, at the port where they lie furthest apart; "
                             "a positive figure is a model that is stricter (less slack at an input, a later output). "
                             f"The tolerance is {TOLERANCE:g} ps. Bound is the slack that the model shows beyond the block's "
                             "own bound, where that bound ignores clock latency; such ports are compared with the block's bound "
                             "counted with clock latency. The resets are not judged.\n\n")
                if read_rows:
                    stream.write(f"{'corner':6} {'interface':20} {'arc':6} {'port':16} {'read back':16} {'flat (ps)':>9} "
                                 f"{'loaded (ps)':>11} {'model (ps)':>10} {'apart flat':>10} {'apart loaded':>12}\n")
                    for corner, name, arc, port, read, a, figures, b in read_rows:
                        stream.write(f"{corner:6} {name:20} {arc:6} {port:16} {','.join(read):16} {slack_text(a):>9} "
                                     f"{slack_text(figures):>11} {slack_text(b):>10} {slack_gap(a, b):>10} "
                                     f"{slack_gap(figures, b):>12}\n")
                    stream.write("\nThese inputs have a worst path through a cell that reads an output back from its "
                                 "port net. The model states them with every output at the largest load of its tables, "
                                 "so they are compared with the flat block timed with those outputs at that load "
                                 "(loaded). Flat is the flat block at the constraints' load. Apart is the model less "
                                 "the flat block at each load, in slack, positive where the model is stricter.\n\n")
                stream.write("\n".join(report.lines) + "\n")
            report.progress(f"written {output}")
        return report.finish()

    return run_guarded("check-views", body)


if __name__ == "__main__":
    sys.exit(main())
