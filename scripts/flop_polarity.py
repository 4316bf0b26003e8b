#!/usr/bin/env python3
# Flop polarity of a synthesized netlist

import argparse
import collections
import glob
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import read_liberty, classify, parse_function, evaluate, PatchError  # noqa: E402


class PolarityError(Exception):
    pass


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
FLOP = re.compile(r"^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_(R|L|SL)$")

# Pairs of cells whose outputs are each other's complement over the same pins; checked against
# the Liberty functions before use
TWINS = [("AND2x2", "NAND2x1"), ("AND3x1", "NAND3x1"), ("OR2x2", "NOR2x1"), ("OR3x1", "NOR3x1"),
         ("AO21x1", "AOI21x1"), ("AO22x1", "AOI22x1"), ("AO211x2", "AOI211x1"), ("AO221x1", "AOI221x1"),
         ("OA21x2", "OAI21x1"), ("OA22x2", "OAI22x1"), ("XOR2x1", "XNOR2x1")]

# Inverting twins among the kit's small cells (names with xp), which synthesis does not use;
# each only ever drives the data pin of its flop
SMALL_TWINS = [("AO32x1", "AOI32xp33"), ("AO33x2", "AOI33xp33"), ("AO331x1", "AOI331xp33"),
               ("AO332x1", "AOI332xp33"), ("AO333x1", "AOI333xp33"), ("AO222x2", "AOI222xp33"),
               ("AO322x2", "AOI322xp5"), ("AO31x2", "AOI31xp33"), ("OA211x2", "OAI211xp5"),
               ("OA221x2", "OAI221xp5"), ("OA222x2", "OAI222xp33"), ("OA31x2", "OAI31xp33"),
               ("OA33x2", "OAI33xp33"), ("OA331x1", "OAI331xp33"), ("OA332x1", "OAI332xp33"),
               ("OA333x1", "OAI333xp33"), ("AND4x1", "NAND4xp25"), ("AND5x1", "NAND5xp2"),
               ("OR4x1", "NOR4xp25"), ("OR5x1", "NOR5xp2")]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_text(net):
    """A net as the netlist writes it: an escaped name ends in a space."""
    return net + " " if net.startswith("\\") else net


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Netlist:
    """A flat gatesyn netlist: its text before and after the instances, and the instances."""

    def __init__(self, path):
        lines = Path(path).read_text().splitlines()
        self.head, self.tail, self.order = [], [], []
        self.cells = {}
        index = 0
        while index < len(lines) and not INSTANCE.match(lines[index]):
            self.head.append(lines[index])
            index += 1
        while index < len(lines):
            match = INSTANCE.match(lines[index])
            if not match:
                break
            master, name = match.group(1), unescape(match.group(2))
            pins = {}
            index += 1
            while index < len(lines) and lines[index].strip() != ");":
                pin = PIN.match(lines[index])
                if not pin:
                    raise PolarityError(f"{path}: unparsed line {index + 1}: {lines[index].strip()}")
                net = pin.group(2).strip()
                if net.startswith("{") and net.endswith("}"):
                    # A bus pin of a macro, most significant bit first
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    if any(not bit for bit in bits):
                        raise PolarityError(f"{path}: line {index + 1}: an empty bit in {net}")
                    pins[pin.group(1)] = bits
                elif not net or "{" in net or "," in net:
                    raise PolarityError(f"{path}: line {index + 1}: a connection that is not one net: {net}")
                else:
                    pins[pin.group(1)] = net
                index += 1
            if index >= len(lines):
                raise PolarityError(f"{path}: instance {name} does not end")
            index += 1
            if name in self.cells:
                raise PolarityError(f"{path}: instance {name} twice")
            self.cells[name] = [master, pins]
            self.order.append(name)
        self.tail = lines[index:]
        if not self.tail or self.tail[-1].strip() != "endmodule" or any(
                line.strip() not in ("", "endmodule") for line in self.tail):
            raise PolarityError(f"{path}: unparsed text after the instances")
        if not self.cells:
            raise PolarityError(f"{path}: no instances")
        self.ports = {}
        declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
        for line in self.head:
            match = declaration.match(line)
            if match:
                direction, name = match.group(1), match.group(5)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

    def write(self, path, added_wires):
        out = list(self.head)
        insert = len(out)
        out[insert:insert] = [f"  wire {net_text(net)};" for net in added_wires]
        for name in self.order:
            if name not in self.cells:
                continue
            master, pins = self.cells[name]
            out.append(f"  {master} {escape(name)}(")
            items = list(pins.items())
            for position, (pin, net) in enumerate(items):
                comma = "," if position < len(items) - 1 else ""
                if isinstance(net, list):
                    text = "{ " + ", ".join(net_text(bit) for bit in net) + " }"
                else:
                    text = net_text(net)
                out.append(f"    .{pin}({text}){comma}")
            out.append("  );")
        out += self.tail
        Path(path).write_text("\n".join(out) + "\n")


def load_library(platform_dir):
    cells = {}
    pattern = str(Path(platform_dir) / "lib" / "NLDM" / "asap7sc7p5t_*_SS_nldm_*.lib*")
    files = [path for path in sorted(glob.glob(pattern)) if "FAKE" not in path and "SRAM" not in path]
    if not files:
        raise PolarityError(f"no Liberty files match {pattern}")
    for path in files:
        read_liberty(path, cells)
    classify(cells)
    return cells


def output_pins(library, master):
    cell = library.get(master)
    if cell is None:
        return None
    return {pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"}


def twin_table(library, pairs):
    """Map each cell to its inverting twin, where the Liberty functions confirm it."""
    table = {}
    for flavor in ("R", "L", "SL"):
        for plain, inverting in pairs:
            a, b = f"{plain}_ASAP7_75t_{flavor}", f"{inverting}_ASAP7_75t_{flavor}"
            if a not in library or b not in library:
                continue
            pins_a = {p: v for p, v in library[a]["pins"].items()}
            pins_b = {p: v for p, v in library[b]["pins"].items()}
            inputs = sorted(p for p, v in pins_a.items() if v.get("direction") == "input")
            if inputs != sorted(p for p, v in pins_b.items() if v.get("direction") == "input"):
                continue
            outs_a = [p for p, v in pins_a.items() if v.get("direction") == "output"]
            outs_b = [p for p, v in pins_b.items() if v.get("direction") == "output"]
            if outs_a != ["Y"] or outs_b != ["Y"]:
                continue
            fa, fb = parse_function(pins_a["Y"]["function"]), parse_function(pins_b["Y"]["function"])
            complement = True
            for bits in range(1 << len(inputs)):
                values = {pin: bool(bits >> k & 1) for k, pin in enumerate(inputs)}
                if evaluate(fa, values) == evaluate(fb, values):
                    complement = False
                    break
            if complement:
                table[a] = b
                if "xp" not in plain:
                    table[b] = a
    if not table:
        raise PolarityError("no pair of inverting twins was confirmed by the Liberty functions")
    return table


def bit_pins(pins):
    """Each pin bit and its net, a bus pin's bits as PIN[i]."""
    for pin, net in pins.items():
        if isinstance(net, list):
            for offset, bit in enumerate(reversed(net)):
                yield f"{pin}[{offset}]", bit
        else:
            yield pin, net


class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(set)
        for name, (master, pins) in netlist.cells.items():
            outs = output_pins(library, master)
            if outs is None:
                if master.startswith("fakeram"):
                    outs = {pin for pin in pins if pin.startswith("rd_out")}
                else:
                    raise PolarityError(f"cell {master} of {name} is in no library")
            for pin, net in bit_pins(pins):
                if pin.split("[")[0] in outs or pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))

    def connect(self, name, pin, net):
        master, pins = self.netlist.cells[name]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus and isinstance(pins.get(bus.group(1)), list):
            bits = pins[bus.group(1)]
            position = len(bits) - 1 - int(bus.group(2))
            old = bits[position]
            self.loads[old].discard((name, pin))
            bits[position] = net
            self.loads[net].add((name, pin))
            return
        old = pins.get(pin)
        outs = output_pins(self.library, master) or set()
        if old is not None:
            if pin in outs:
                if self.driver.get(old) == (name, pin):
                    del self.driver[old]
            else:
                self.loads[old].discard((name, pin))
        pins[pin] = net
        if pin in outs:
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def remove(self, name):
        master, pins = self.netlist.cells[name]
        outs = output_pins(self.library, master) or set()
        for pin, net in bit_pins(pins):
            if pin in outs:
                if self.driver.get(net) == (name, pin):
                    del self.driver[net]
            else:
                self.loads[net].discard((name, pin))
        del self.netlist.cells[name]

    def master(self, name):
        return self.netlist.cells[name][0]

    def is_port(self, net):
        return net in self.netlist.ports


def plan_flop(graph, flop, twins, excluded):
    """The gain of storing the complement in a flop, and the steps that do it, or None."""
    if any(pattern.search(flop) for pattern in excluded):
        return None
    master, pins = graph.netlist.cells[flop]
    qn, data = pins.get("QN"), pins.get("D")
    if qn is None or data is None:
        return None
    loads = graph.loads.get(qn, set())
    inverters = sorted(name for name, pin in loads if INVERTER.match(graph.master(name)) and pin == "A")
    direct = [(name, pin) for name, pin in loads if name not in inverters]
    if not inverters:
        return None
    outputs = [graph.netlist.cells[name][1]["Y"] for name in inverters]
    # An inverter that drives an output port stays: the port needs a buffer or an inverter of
    # its own, so taking it out saves nothing
    port_outputs = [net for net in outputs if graph.is_port(net)]
    if port_outputs:
        return None
    keep_complement = bool(direct) or graph.is_port(qn)
    gain = len(inverters) - (1 if keep_complement else 0)

    # Data side
    driver = graph.driver.get(data)
    data_loads = graph.loads.get(data, set())
    only_load = data_loads == {(flop, "D")} and not graph.is_port(data)
    if driver is None:
        data_step = ("insert",)
        gain -= 1
    else:
        name, pin = driver
        driver_master = graph.master(name)
        if INVERTER.match(driver_master):
            source = graph.netlist.cells[name][1]["A"]
            data_step = ("bypass", name, source, only_load)
            gain += 1 if only_load else 0
        elif driver_master in twins and only_load:
            data_step = ("twin", name, twins[driver_master])
        else:
            data_step = ("insert",)
            gain -= 1
    if gain < 1:
        return None
    return {"flop": flop, "gain": gain, "inverters": inverters, "outputs": outputs,
            "keep_complement": keep_complement, "data": data_step}


def apply_plan(graph, plan, inverter_master, new_name):
    flop = plan["flop"]
    cells = graph.netlist.cells
    qn, data = cells[flop][1]["QN"], cells[flop][1]["D"]
    added_wires = []

    # Output side: QN now drives the true value onto the first inverter's output
    outputs = plan["outputs"]
    target = outputs[0]
    for inverter, net in zip(plan["inverters"], outputs):
        if net != target:
            for name, pin in sorted(graph.loads.get(net, set())):
                graph.connect(name, pin, target)
    kept = None
    for inverter in plan["inverters"]:
        if plan["keep_complement"] and kept is None:
            kept = inverter
            continue
        graph.remove(inverter)
    graph.connect(flop, "QN", target)
    if kept is not None:
        # One inverter stays for the loads that read the complement: true value in, old net out
        graph.connect(kept, "A", target)
        graph.connect(kept, "Y", qn)

    # Data side
    step = plan["data"]
    if step[0] == "bypass":
        _, inverter, source, only_load = step
        graph.connect(flop, "D", source)
        if only_load:
            graph.remove(inverter)
    elif step[0] == "twin":
        _, gate, twin = step
        cells[gate][0] = twin
    else:
        name = new_name()
        net = name + "_d"
        cells[name] = [inverter_master, {"Y": net, "A": data}]
        graph.netlist.order.append(name)
        graph.loads[data].add((name, "A"))
        graph.driver[net] = (name, "Y")
        graph.connect(flop, "D", net)
        added_wires.append(net)
    return added_wires


def describe_load(graph, net):
    kinds = set()
    if graph.is_port(net):
        kinds.add("port")
    for name, pin in graph.loads.get(net, set()):
        master = graph.master(name)
        if FLOP.match(master) or master.startswith("DFF"):
            kinds.add("flop data pin")
        elif master.startswith("fakeram"):
            kinds.add("macro pin")
        elif master.startswith("ICG"):
            kinds.add("clock-gate enable")
        else:
            kinds.add("logic")
    return ", ".join(sorted(kinds)) if kinds else "nothing"


def census(graph):
    """Flops by what the inverters behind their QN drive."""
    counts = collections.Counter()
    for name, (master, pins) in graph.netlist.cells.items():
        if not FLOP.match(master):
            continue
        loads = graph.loads.get(pins.get("QN"), set())
        inverters = [n for n, p in loads if INVERTER.match(graph.master(n))]
        direct = [n for n, p in loads if n not in inverters]
        if not inverters:
            counts["no inverter on QN"] += 1
        elif direct or graph.is_port(pins["QN"]):
            counts["inverter, and QN also read directly (both polarities)"] += 1
        else:
            kinds = set()
            for inverter in inverters:
                kinds.add(describe_load(graph, graph.netlist.cells[inverter][1]["Y"]))
            counts["inverter driving " + " / ".join(sorted(kinds))] += 1
    return counts


def restore(path, table_path, output):
    """Put an inverter before the data pin and after QN of every flop that the table names."""
    netlist = Netlist(path)
    flops = []
    for line in Path(table_path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise PolarityError(f"{table_path}: unparsed line: {line}")
        flops.append(fields[0])
    if not flops:
        raise PolarityError(f"{table_path}: no flops")
    added_wires = []
    for number, flop in enumerate(flops, 1):
        if flop not in netlist.cells or not FLOP.match(netlist.cells[flop][0]):
            raise PolarityError(f"{table_path}: {flop} is no flop of {path}")
        pins = netlist.cells[flop][1]
        data, output_net = pins["D"], pins["QN"]
        restored_data, restored_output = f"restore_d_{number}", f"restore_q_{number}"
        netlist.cells[f"restore_inv_d_{number}"] = ["INVx1_ASAP7_75t_R", {"Y": restored_data, "A": data}]
        netlist.cells[f"restore_inv_q_{number}"] = ["INVx1_ASAP7_75t_R", {"Y": output_net, "A": restored_output}]
        netlist.order += [f"restore_inv_d_{number}", f"restore_inv_q_{number}"]
        pins["D"], pins["QN"] = restored_data, restored_output
        added_wires += [restored_data, restored_output]
    netlist.write(output, added_wires)
    print(f"flop polarity: {len(flops)} flops store the RTL's value again in {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Flops that store the complement where that saves inverters.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--restore", action="store_true",
                        help="write a copy in which each flop of the table stores the RTL's value again, "
                             "through an inverter on each side, for an equivalence check that pairs polarity")
    parser.add_argument("--exclude", action="append", default=[],
                        help="regular expression of flop instances that keep their polarity")
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--small-twins", action="store_true",
                        help="also turn a gate into its inverting twin among the small cells")
    args = parser.parse_args()

    try:
        if args.restore:
            return restore(args.netlist, args.table, args.output)
        library = load_library(args.platform)
        twins = twin_table(library, TWINS + (SMALL_TWINS if args.small_twins else []))
        netlist = Netlist(args.netlist)
        graph = Graph(netlist, library)
        excluded = [re.compile(pattern) for pattern in args.exclude]
        before = census(graph)
        cells_before = len(netlist.cells)
        inverter_master = "INVx1_ASAP7_75t_R"
        if inverter_master not in library:
            raise PolarityError(f"no {inverter_master} in the libraries")

        counter = [0]

        def new_name():
            counter[0] += 1
            name = f"polarity_inv_{counter[0]}"
            if name in netlist.cells:
                raise PolarityError(f"{name} exists already")
            return name

        changed, added_wires = [], []
        flipped = set()
        for number in range(args.passes):
            plans = 0
            for flop in sorted(name for name, (master, _) in netlist.cells.items() if FLOP.match(master)):
                if flop in flipped:
                    continue
                plan = plan_flop(graph, flop, twins, excluded)
                if plan is None:
                    continue
                saved_before = len(netlist.cells)
                added_wires += apply_plan(graph, plan, inverter_master, new_name)
                saved = saved_before - len(netlist.cells)
                if saved != plan["gain"]:
                    raise PolarityError(f"{flop}: planned to save {plan['gain']} cells, saved {saved}")
                flipped.add(flop)
                changed.append((flop, plan["data"][0], saved, number + 1))
                plans += 1
            if plans == 0:
                break
        after = census(graph)

        # Every net keeps one driver, and no net is left without one but the inputs
        for net, loads in graph.loads.items():
            if loads and net not in graph.driver and netlist.ports.get(net) != "input" and not net.startswith("1'b"):
                raise PolarityError(f"net {net} has loads but no driver after the change")

        netlist.write(args.output, added_wires)
        with open(args.table, "w") as table:
            table.write("# flop polarity: flops that store the complement of the RTL register\n")
            table.write(f"# netlist {args.netlist}: {cells_before} cells before, {len(netlist.cells)} after\n")
            table.write("# flops by what the inverters behind QN drive, before and after\n")
            for key in sorted(set(before) | set(after)):
                table.write(f"#   {before[key]:6d} {after[key]:6d}  {key}\n")
            steps = collections.Counter(step for _, step, _, _ in changed)
            table.write("# data side: " + ", ".join(f"{count} {step}" for step, count in sorted(steps.items())) + "\n")
            table.write("# instance\tdata_side\tcells_saved\tpass\n")
            for flop, step, saved, number in changed:
                table.write(f"{flop}\t{step}\t{saved}\t{number}\n")
        print(f"flop polarity: {len(changed)} flops store the complement, "
              f"{cells_before - len(netlist.cells)} cells saved ({cells_before} -> {len(netlist.cells)})")
    except (PolarityError, PatchError, OSError) as error:
        print(f"flop polarity: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
