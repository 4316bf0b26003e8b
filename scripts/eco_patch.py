#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import glob
import gzip
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FIRST_STAGE = re.compile(r"\.first_stage(\[\d+\])?$")
SCAN_REGISTER_MASTERS = re.compile(r"^DFFHQNx[123]_ASAP7_75t_R$")
INVERTER_MASTER = "INVx1_ASAP7_75t_R"


class PatchError(Exception):
    pass


def fail(message):
    raise PatchError(message)


# Liberty: pin directions and functions, and the kind of each cell

LIBERTY_TOKEN = re.compile(
    r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|clock|clock_gate_enable_pin|clock_gate_test_pin|clock_gating_integrated_cell)'
    r'\s*:\s*("[^"]*"|[^;]*);')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                name = argument.strip().strip('"')
                cell = cells.setdefault(name, {"pins": {}, "kind": None, "groups": set()})
            elif group in ("pin", "bus") and len(stack) == 3 and cell is not None:
                pin = cell["pins"].setdefault(argument.strip().strip('"'), {})
            elif len(stack) == 3 and cell is not None:
                cell["groups"].add(group)
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces in the Liberty file")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif attribute:
            value = value.strip().strip('"')
            if len(stack) == 3 and pin is not None:
                pin[attribute] = value
            elif len(stack) == 2 and cell is not None:
                cell[attribute] = value
    if stack:
        fail(f"{path}: the Liberty file ends inside a group")


def classify(cells):
    for name, cell in cells.items():
        outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
        if "clock_gating_integrated_cell" in cell:
            cell["kind"] = "clock_gate"
        elif "ff" in cell["groups"]:
            cell["kind"] = "register"
        elif "latch" in cell["groups"]:
            cell["kind"] = "latch"
        elif outputs and all("function" in cell["pins"][pin] for pin in outputs):
            functions = [cell["pins"][pin]["function"] for pin in outputs]
            inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
            if not inputs and all(function in ("0", "1") for function in functions):
                cell["kind"] = "constant"
            elif len(outputs) == 1 and len(inputs) == 1 and functions[0] == inputs[0]:
                cell["kind"] = "buffer"
            elif len(outputs) == 1 and len(inputs) == 1 and functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'", f"(!{inputs[0]})"):
                cell["kind"] = "inverter"
            else:
                cell["kind"] = "logic"
        elif outputs:
            cell["kind"] = "macro"
        else:
            cell["kind"] = "physical"


# Boolean functions of the Liberty, for the pins that a cell may swap

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternative()
            if take() != ")":
                fail(f"function '{text}': unbalanced parentheses")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternative():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = alternative()
    if position != len(tokens):
        fail(f"function '{text}': trailing '{' '.join(tokens[position:])}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def symmetric_classes(function, inputs):
    tree = parse_function(function)
    rows = list(itertools.product([False, True], repeat=len(inputs)))
    table = [evaluate(tree, dict(zip(inputs, row))) for row in rows]
    parent = {pin: pin for pin in inputs}

    def root(pin):
        while parent[pin] != pin:
            pin = parent[pin]
        return pin

    for first, second in itertools.combinations(range(len(inputs)), 2):
        swapped = []
        for row in rows:
            row = list(row)
            row[first], row[second] = row[second], row[first]
            swapped.append(evaluate(tree, dict(zip(inputs, row))))
        if swapped == table:
            parent[root(inputs[second])] = root(inputs[first])
    return [root(pin) for pin in inputs]


# Structural netlist of one module

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.module = None
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        leftover = NETLIST_TOKEN.sub(" ", text).split()
        if leftover:
            fail(f"{path}: unreadable text '{leftover[0]}'")
        self.position = 0
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: the netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"{self.path}: '{expected}' expected, '{token}' found (token {self.position})")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def net(self):
        token = self.take()
        if token in ("{", "}"):
            fail(f"{self.path}: nested concatenations are not supported (token {self.position})")
        constant = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)$", token)
        if constant:
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            if constant.group(1) != "1" or value not in (0, 1):
                fail(f"{self.path}: constant {token} is wider than a bit")
            return f"1'b{value}"
        if re.match(r"\d", token):
            fail(f"{self.path}: unexpected '{token}' where a net was expected (token {self.position})")
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                fail(f"{self.path}: part selects are not supported ({name}[{index}:...])")
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def parse(self):
        while self.position < len(self.tokens):
            token = self.take()
            if token == "module":
                if self.module is not None:
                    fail(f"{self.path}: more than one module; the patch needs a flat netlist")
                self.module = self.name(self.take())
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "endmodule":
                continue
            elif token == "assign":
                fail(f"{self.path}: assign statements are not supported (token {self.position})")
            else:
                self.instance(token)
        if self.module is None:
            fail(f"{self.path}: no module")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.take())
            if kind != "wire":
                if kind == "inout":
                    fail(f"{self.path}: inout port {name} is not supported")
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                fail(f"{self.path}: unexpected '{separator}' in a declaration of {name}")

    def instance(self, master):
        if self.peek() == "#":
            fail(f"{self.path}: parameters on {master} are not supported")
        name = self.name(self.take())
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                self.take(")")
            elif self.peek() == "{":
                self.take("{")
                bits = [self.net()]
                while self.peek() == ",":
                    self.take(",")
                    bits.append(self.net())
                self.take("}")
                self.take(")")
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = self.net()
                self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = {"master": master, "pins": pins}


# Connectivity and signatures of one netlist

def pin_attributes(info, pin):
    return info["pins"].get(pin) or info["pins"].get(re.sub(r"\[\d+\]$", "", pin))


def function_key(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(f|DC)?$", "", base)


class Design:
    def __init__(self, netlist, library, label, latches=False):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.latches = latches
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.macros = {}
        self.clock_gates = {}
        self.build()
        self.memo = {}

    def cell_info(self, master):
        if master not in self.library:
            fail(f"{self.netlist.path}: no Liberty view of {master}")
        return self.library[master]

    def build(self):
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
            else:
                self.loads[port].append(("port", port, None))
        for name, cell in self.netlist.cells.items():
            info = self.cell_info(cell["master"])
            kind = info["kind"]
            if kind in ("physical", None) or (kind == "latch" and not self.latches):
                fail(f"{self.netlist.path}: {name} is a {kind or 'unknown'} cell ({cell['master']}), which the patch cannot map")
            for pin, net in cell["pins"].items():
                if pin_attributes(info, pin) is None:
                    fail(f"{self.netlist.path}: {cell['master']} has no pin {pin} ({name})")
                if net.startswith("1'b"):
                    fail(f"{self.netlist.path}: {name}/{pin} is tied to {net}; expected a tie cell")
                if pin_attributes(info, pin).get("direction") == "output":
                    if net in self.driver:
                        fail(f"{self.netlist.path}: net {net} has two drivers ({name}/{pin} and {self.driver[net][1]})")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))
            if kind == "register":
                base = REGISTER_SUFFIX.sub("", name)
                if base in self.registers:
                    fail(f"{self.netlist.path}: registers {name} and {self.registers[base]} share the name {base}")
                self.registers[base] = name
            elif kind == "macro":
                self.macros[name] = cell["master"]
            elif kind == "clock_gate":
                self.clock_gates[name] = cell["master"]

    def inputs_of(self, name):
        cell = self.netlist.cells[name]
        info = self.cell_info(cell["master"])
        return [pin for pin in info["pins"] if info["pins"][pin].get("direction") == "input"]

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven",)
        if source[0] == "port":
            return ("port", net)
        name, pin = source[1], source[2]
        kind = self.cell_info(self.netlist.cells[name]["master"])["kind"]
        if kind == "register":
            return ("register", REGISTER_SUFFIX.sub("", name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "clock_gate":
            return ("clock_gate", name, pin)
        if kind == "latch":
            return ("latch", name, pin)
        return None

    def signature(self, net):
        # Iterative, since carry chains run deeper than Python's recursion allows
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "undriven":
                    fail(f"{self.netlist.path}: net {current} has no driver but is read")
                self.memo[current] = digest(leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            cell = self.netlist.cells[name]
            info = self.cell_info(cell["master"])
            inputs = self.inputs_of(name)
            missing = [pin_name for pin_name in inputs if pin_name not in cell["pins"]]
            if missing:
                fail(f"{self.netlist.path}: input {missing[0]} of {name} is open")
            pending = [cell["pins"][pin_name] for pin_name in inputs if cell["pins"][pin_name] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            children = [self.memo[cell["pins"][pin_name]] for pin_name in inputs]
            kind = info["kind"]
            if kind == "buffer":
                self.memo[current] = children[0]
            elif kind == "inverter":
                self.memo[current] = invert(children[0])
            elif kind == "constant":
                self.memo[current] = digest(("constant", info["pins"][pin]["function"]))
            else:
                classes = self.library.symmetry(cell["master"], pin)
                grouped = defaultdict(list)
                for group, child in zip(classes, children):
                    grouped[group].append(child)
                ordered = [tuple(sorted(grouped[group])) for group in dict.fromkeys(classes)]
                self.memo[current] = digest((function_key(cell["master"]), pin, tuple(ordered)))
        return self.memo[net]

    def endpoints(self):
        # Data pins of registers, macros and clock gates, and the output ports
        points = {}
        for name, cell in self.netlist.cells.items():
            info = self.cell_info(cell["master"])
            kind = info["kind"]
            if kind not in ("register", "macro", "clock_gate"):
                continue
            for pin, attributes in info["pins"].items():
                if attributes.get("direction") == "input" and pin not in cell["pins"] \
                        and not any(connected.startswith(pin + "[") for connected in cell["pins"]):
                    fail(f"{self.netlist.path}: input {pin} of {name} is open")
            for pin, net in cell["pins"].items():
                attributes = pin_attributes(info, pin)
                if attributes.get("direction") != "input":
                    continue
                owner = REGISTER_SUFFIX.sub("", name) if kind == "register" else name
                clock = attributes.get("clock") == "true"
                points[(kind, owner, pin)] = (net, clock)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[("port", port, None)] = (port, False)
        return points


def digest(item):
    return hashlib.blake2b(repr(item).encode(), digest_size=16).hexdigest()


INVERTED = {}


def invert(child):
    # Two inverters in a row are the net itself
    if child in INVERTED:
        return INVERTED[child]
    result = digest(("not", child))
    INVERTED[result] = child
    return result


class Library(dict):
    def __init__(self, platform_dir, flavors):
        super().__init__()
        lib_dir = os.path.join(platform_dir, "lib", "NLDM")
        files = []
        for flavor in flavors:
            for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
                found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*")))
                if not found:
                    fail(f"no {group} {flavor} Liberty file in {lib_dir}")
                files += found
        files += sorted(glob.glob(os.path.join(lib_dir, "fakeram*.lib")))
        cells = {}
        for path in files:
            read_liberty(path, cells)
        classify(cells)
        self.update(cells)
        self.symmetry_memo = {}
        print(f"eco_patch: {len(self)} cells read from {len(files)} Liberty files", flush=True)

    def symmetry(self, master, output):
        key = (master, output)
        if key not in self.symmetry_memo:
            info = self[master]
            inputs = [pin for pin in info["pins"] if info["pins"][pin].get("direction") == "input"]
            function = info["pins"][output].get("function")
            if function is None:
                fail(f"{master}/{output} has no function")
            self.symmetry_memo[key] = symmetric_classes(function, inputs)
        return self.symmetry_memo[key]


# Functional comparison of the endpoints that the structure leaves open
# Resynthesis restructures logic far from the change, so a cone that differs in its gates is
# proved against the old one: ABC reduces a miter of each pair and a pair counts as equal only
# when its output is proved constant. A pair that ABC leaves open counts as changed.

class Miter:
    def __init__(self, library):
        self.library = library
        self.lines = []
        self.inputs = {}
        self.names = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"w{self.count}"

    def leaf_input(self, leaf):
        if leaf not in self.inputs:
            self.inputs[leaf] = f"i{len(self.inputs)}"
        return self.inputs[leaf]

    def emit(self, inputs, output, rows):
        self.lines.append(".names " + " ".join(inputs + [output]))
        self.lines.extend(rows)

    def tree(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        output = self.fresh()
        if kind == "const":
            self.emit([], output, ["1"] if node[1] else [])
        elif kind == "not":
            self.emit([self.tree(node[1], pins)], output, ["0 1"])
        else:
            left, right = self.tree(node[1], pins), self.tree(node[2], pins)
            rows = {"and": ["11 1"], "or": ["1- 1", "-1 1"], "xor": ["10 1", "01 1"]}[kind]
            self.emit([left, right], output, rows)
        return output

    def net(self, design, net):
        # Blif name of a net of one design, with the gates behind it, written once
        key = (design.label, net)
        if key in self.names:
            return self.names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (design.label, current) in self.names:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                if leaf[0] == "undriven":
                    fail(f"{design.netlist.path}: net {current} has no driver but is read")
                self.names[(design.label, current)] = self.leaf_input(leaf)
                stack.pop()
                continue
            _, name, pin = design.driver[current]
            cell = design.netlist.cells[name]
            inputs = design.inputs_of(name)
            pending = [cell["pins"][pin_name] for pin_name in inputs
                       if (design.label, cell["pins"][pin_name]) not in self.names]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            pins = {pin_name: self.names[(design.label, cell["pins"][pin_name])] for pin_name in inputs}
            function = self.library[cell["master"]]["pins"][pin]["function"]
            self.names[(design.label, current)] = self.tree(parse_function(function), pins)
        return self.names[key]


def prove_equal(old, new, pairs, library, work_dir, abc):
    miter = Miter(library)
    outputs = []
    for old_net, new_net in pairs:
        left, right = miter.net(old, old_net), miter.net(new, new_net)
        output = f"m{len(outputs)}"
        miter.emit([left, right], output, ["10 1", "01 1"])
        outputs.append(output)
    literals = reduce_miter(miter, outputs, work_dir, "miter", abc)
    return [literal == 0 for literal in literals]


# Logic of the database that the new cones can reuse
# Copying each changed cone back to its leaves would duplicate much logic whose function did not
# change, such as the data that a new write enable selects. ABC reduces the new cones' nets
# together with every net of the start database's netlist, and a new net that ends up on the
# node of a database net is proved to compute the same function of the same leaves: the patch
# reads that net and copies nothing behind it.

def find_reuse(new, database, nets, library, work_dir, abc):
    miter = Miter(library)
    outputs = []
    for net in nets:
        name = f"n{len(outputs)}"
        miter.emit([miter.net(new, net)], name, ["1 1"])
        outputs.append(name)
    candidates = []
    for net, source in database.driver.items():
        if source[0] == "port":
            continue
        master = database.netlist.cells[source[1]]["master"]
        if library[master]["kind"] not in ("logic", "inverter", "buffer", "register", "macro"):
            continue
        name = f"d{len(candidates)}"
        miter.emit([miter.net(database, net)], name, ["1 1"])
        outputs.append(name)
        # Prefer a net that a gate drives over a buffered copy of it, so hold and repair
        # buffers of the release keep their loads
        rank = {"buffer": 2, "inverter": 1}.get(library[master]["kind"], 0)
        candidates.append((rank, net))
    literals = reduce_miter(miter, outputs, work_dir, "reuse", abc)
    best = {}
    for (rank, net), literal in zip(candidates, literals[len(nets):]):
        if literal > 1 and (literal not in best or rank < best[literal][0]):
            best[literal] = (rank, net)
    # A net that is the complement of a database net costs one inverter
    reuse = {}
    for net, literal in zip(nets, literals[:len(nets)]):
        if literal in best:
            reuse[net] = (best[literal][1], False)
        elif literal > 1 and literal ^ 1 in best:
            reuse[net] = (best[literal ^ 1][1], True)
    return reuse


def reduce_miter(miter, outputs, work_dir, label, abc):
    os.makedirs(work_dir, exist_ok=True)
    blif = os.path.join(work_dir, f"{label}.blif")
    aiger = os.path.join(work_dir, f"{label}_reduced.aig")
    with open(blif, "w") as handle:
        handle.write(f".model {label}\n")
        handle.write(".inputs " + " ".join(miter.inputs.values()) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write("\n".join(miter.lines) + "\n.end\n")
    script = f"read_blif {blif}; strash; fraig -C 1000; write_aiger {aiger}"
    environment = dict(os.environ, TMPDIR=tempfile.gettempdir())
    result = subprocess.run([abc, "-c", script], capture_output=True, text=True, env=environment)
    with open(os.path.join(work_dir, f"{label}_abc.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(aiger):
        fail(f"ABC failed on the {label} miter (exit {result.returncode}), see {work_dir}/{label}_abc.log")
    with open(aiger, "rb") as handle:
        header = handle.readline().split()
        if not header or header[0] != b"aig":
            fail(f"{aiger} is not a binary AIGER file")
        latches, output_count = int(header[3]), int(header[4])
        if latches or output_count != len(outputs):
            fail(f"{aiger} has {output_count} outputs for {len(outputs)}")
        return [int(handle.readline()) for _ in range(output_count)]


# The patch

def build_patch(old, new, database, library, work_dir, abc, prefix):
    if old.netlist.module != new.netlist.module:
        fail(f"the netlists hold different modules ({old.netlist.module}, {new.netlist.module})")
    if old.netlist.ports != new.netlist.ports:
        changed = sorted(set(old.netlist.ports.items()) ^ set(new.netlist.ports.items()))
        fail(f"the ports differ, which a layout ECO cannot follow: {changed[:5]}")
    for kind, old_set, new_set in (("macro", old.macros, new.macros), ("clock gate", old.clock_gates, new.clock_gates)):
        if set(old_set) != set(new_set):
            difference = sorted(set(old_set) ^ set(new_set))
            fail(f"the {kind}s differ, which this patch does not handle: {difference[:5]}")

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for base in added:
        master = new.netlist.cells[new.registers[base]]["master"]
        if not SCAN_REGISTER_MASTERS.match(master):
            fail(f"new register {new.registers[base]} is a {master}, which has no scan flop in the flow")
    for base in set(old.registers) & set(new.registers):
        old_kind = function_key(old.netlist.cells[old.registers[base]]["master"])
        new_kind = function_key(new.netlist.cells[new.registers[base]]["master"])
        if old_kind != new_kind:
            fail(f"register {base} changes from {old_kind} to {new_kind}")
    print(f"eco_patch: {len(old.registers)} registers before, {len(new.registers)} after, "
          f"{len(added)} added, {len(removed)} removed", flush=True)

    # Compare every endpoint
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    open_pairs = []
    for key, (net, clock) in sorted(new_points.items(), key=lambda item: str(item[0])):
        kind, owner, pin = key
        if kind == "register" and owner in added:
            if not clock:
                changed.append(key)
            continue
        if key not in old_points:
            fail(f"endpoint {owner}/{pin} is new on an old cell")
        if old.signature(old_points[key][0]) != new.signature(net):
            open_pairs.append(key)
    print(f"eco_patch: {len(open_pairs)} endpoints differ in structure; proving them with ABC", flush=True)
    proved = prove_equal(old, new, [(old_points[key][0], new_points[key][0]) for key in open_pairs],
                         library, work_dir, abc) if open_pairs else []
    for key, equal in zip(open_pairs, proved):
        if equal:
            continue
        kind, owner, pin = key
        if new_points[key][1]:
            fail(f"the clock of {owner}/{pin} changes, which needs a new clock tree")
        changed.append(key)
    changed.sort(key=str)
    print(f"eco_patch: {sum(proved)} of them proved equal", flush=True)
    for key in old_points:
        kind, owner, pin = key
        if key not in new_points and not (kind == "register" and owner in removed):
            fail(f"endpoint {owner}/{pin} disappears from a kept cell")
    counts = Counter(key[0] for key in changed)
    print(f"eco_patch: {len(changed)} endpoints changed or new: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())), flush=True)

    # Nets of the changed cones, and those that the database computes already
    reuse = {}
    if database is not None:
        cone_nets = []
        seen = set()
        stack = [new_points[key][0] for key in changed]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if new.leaf(net) is not None:
                continue
            cone_nets.append(net)
            _, name, _ = new.driver[net]
            stack.extend(new.netlist.cells[name]["pins"][pin] for pin in new.inputs_of(name))
        print(f"eco_patch: {len(cone_nets)} nets in the changed cones; looking for them in the database", flush=True)
        reuse = find_reuse(new, database, cone_nets, library, work_dir, abc)
        inverted = sum(1 for _, invert in reuse.values() if invert)
        print(f"eco_patch: the database computes {len(reuse) - inverted} of them already, "
              f"and the complement of {inverted}", flush=True)

    # Names in the database: kept registers keep the old netlist's names
    def database_register(base):
        return old.registers[base] if base in old.registers else new.registers[base]

    # Copy the cones of the changed endpoints back to their leaves
    cells = {}
    net_names = {}

    def reused_net(net):
        database_net, invert = reuse[net]
        reused.add(database_net)
        if not invert:
            return {"database_net": database_net}
        if net not in net_names:
            net_names[net] = prefix + re.sub(r"[^\w\[\]]", "_", net).strip("_")
            inverters[net] = {"name": net_names[net] + "_inverter", "master": INVERTER_MASTER,
                              "inputs": {"A": {"database_net": database_net}}, "outputs": {"Y": net_names[net]}}
        return {"net": net_names[net]}

    def reference(net):
        # Buffers of the new netlist are left out; repair buffers the new nets where they need it
        if net in reuse:
            return reused_net(net)
        while True:
            source = new.driver.get(net)
            if source is None:
                fail(f"{new.netlist.path}: net {net} has no driver but is read")
            if source[0] == "cell":
                info = library[new.netlist.cells[source[1]]["master"]]
                if info["kind"] == "buffer":
                    input_pin = new.inputs_of(source[1])[0]
                    net = new.netlist.cells[source[1]]["pins"][input_pin]
                    if net in reuse:
                        return reused_net(net)
                    continue
            break
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                if new.netlist.ports[net] != "input":
                    fail(f"output port {net} is read inside the cone, which has no leaf in the database")
                return {"port": net}
            if leaf[0] == "register":
                return {"register": database_register(leaf[1]), "pin": leaf[2]}
            if leaf[0] == "macro":
                return {"macro": leaf[1], "pin": leaf[2]}
            fail(f"net {net} is driven by clock gate {leaf[1]}, a clock in a data cone")
        name = source[1]
        if name not in cells:
            pending.append(name)
            cells[name] = None
        if net not in net_names:
            net_names[net] = prefix + re.sub(r"[^\w\[\]]", "_", net).strip("_")
        return {"net": net_names[net]}

    pending = []
    rewires = []
    reused = set()
    inverters = {}
    for kind, owner, pin in changed:
        net = new_points[(kind, owner, pin)][0]
        target = reference(net)
        if kind == "register":
            if owner in added:
                continue
            rewires.append({"kind": kind, "instance": database_register(owner), "pin": pin, "net": target})
        elif kind == "port":
            if re.match(r"scan_out", owner):
                fail(f"scan output {owner} changes; the chains are stitched in the layout")
            rewires.append({"kind": kind, "port": owner, "net": target})
        else:
            rewires.append({"kind": kind, "instance": owner, "pin": pin, "net": target})

    new_registers = []
    for base in added:
        name = new.registers[base]
        cell = new.netlist.cells[name]
        data = reference(cell["pins"]["D"])
        clock_net = cell["pins"]["CLK"]
        peers = sorted(old.registers[REGISTER_SUFFIX.sub("", load[1])] for load in new.loads[clock_net]
                       if load[0] == "cell" and load[2] == "CLK"
                       and REGISTER_SUFFIX.sub("", load[1]) in old.registers)
        if not peers:
            fail(f"new register {name} shares its clock with no kept register")
        output = cell["pins"].get("QN")
        new_registers.append({
            "name": name,
            "master": cell["master"],
            "data": data,
            "output_net": prefix + re.sub(r"[^\w\[\]]", "_", output or name).strip("_"),
            "first_stage": bool(FIRST_STAGE.search(base)),
            "clock_peers": peers,
        })
    while pending:
        name = pending.pop()
        cell = new.netlist.cells[name]
        info = library[cell["master"]]
        pins = {}
        for pin, net in cell["pins"].items():
            if pin_attributes(info, pin).get("direction") == "output":
                continue
            pins[pin] = reference(net)
        cells[name] = {"name": prefix + re.sub(r"[^\w\[\]]", "_", name).strip("_"), "master": cell["master"],
                       "inputs": pins, "outputs": {}}

    # Name the outputs that the patch reads
    for name, entry in cells.items():
        for pin, net in new.netlist.cells[name]["pins"].items():
            if pin_attributes(library[new.netlist.cells[name]["master"]], pin).get("direction") == "output" and net in net_names:
                entry["outputs"][pin] = net_names[net]
        if not entry["outputs"]:
            fail(f"cone cell {name} drives nothing that the patch reads")

    for net, entry in inverters.items():
        cells[("inverter", net)] = entry
    names = [entry["name"] for entry in cells.values()] + [register["output_net"] for register in new_registers]
    if len(set(names)) != len(names) or len(set(net_names.values())) != len(net_names):
        fail("two new cells or nets would get one name")

    masters = Counter(entry["master"] for entry in cells.values())
    summary = {
        "endpoints_compared": len(new_points),
        "endpoints_proved": sum(proved),
        "endpoints_changed": len(changed),
        "endpoints_by_kind": dict(sorted(counts.items())),
        "rewired": len(rewires),
        "cells_added": len(cells),
        "database_nets_read": len(reused),
        "inverters_on_database_nets": len(inverters),
        "nets_added": len(set(net_names.values())),
        "registers_added": len(new_registers),
        "registers_removed": len(removed),
        "cells_by_master": dict(sorted(masters.items())),
    }
    return {
        "old_netlist": old.netlist.path,
        "new_netlist": new.netlist.path,
        "summary": summary,
        "remove_registers": [old.registers[base] for base in removed],
        "add_registers": new_registers,
        "cells": sorted(cells.values(), key=lambda entry: entry["name"]),
        "rewire": rewires,
    }


def tcl_value(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, int):
        return str(value)
    if isinstance(value, str):
        if re.search(r"[{}\\\s]", value) or not value:
            fail(f"name '{value}' cannot be written as a Tcl word")
        return "{" + value + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    return "{" + " ".join(tcl_value(item) for item in value) + "}"


def write_tcl(patch, path):
    # One variable a part, each a Tcl list of dicts
    lines = ["# Functional patch for the ECO stage, written by scripts/eco_patch.py", ""]
    for key in ("summary", "remove_registers", "add_registers", "cells", "rewire"):
        lines.append(f"set eco_patch_{key} {tcl_value(patch[key])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_summary(patch, path):
    summary = patch["summary"]
    lines = [
        "Functional patch",
        "",
        f"old netlist  {patch['old_netlist']}",
        f"new netlist  {patch['new_netlist']}",
        "",
        f"endpoints compared         {summary['endpoints_compared']}",
        f"  proved equal by ABC      {summary['endpoints_proved']}",
        f"endpoints changed or new   {summary['endpoints_changed']}",
    ]
    lines += [f"  {kind:<12} {count}" for kind, count in summary["endpoints_by_kind"].items()]
    lines += [
        f"endpoints rewired          {summary['rewired']}",
        f"cells added                {summary['cells_added']}",
        f"database nets read         {summary['database_nets_read']}",
        f"  through a new inverter   {summary['inverters_on_database_nets']}",
        f"nets added                 {summary['nets_added']}",
        f"registers added            {summary['registers_added']}",
        f"registers removed          {summary['registers_removed']}",
        "",
        "Registers added",
    ]
    lines += [f"  {register['name']}  ({register['master']}{', first stage' if register['first_stage'] else ''})"
              for register in patch["add_registers"]] or ["  none"]
    lines += ["", "Registers removed"]
    lines += [f"  {name}" for name in patch["remove_registers"]] or ["  none"]
    lines += ["", "Endpoints rewired"]
    for entry in patch["rewire"]:
        where = entry.get("port") or f"{entry['instance']}/{entry['pin']}"
        lines.append(f"  {entry['kind']:<10} {where}")
    lines += ["", "Cells added by master"]
    lines += [f"  {master:<28} {count}" for master, count in summary["cells_by_master"].items()]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--platform", required=True, help="platform folder with lib/NLDM")
    parser.add_argument("--database", help="netlist of the start database, whose logic the new cones may reuse")
    parser.add_argument("--flavors", default="RVT,LVT,SLVT", help="threshold flavors of the Liberty files to read")
    parser.add_argument("--output", required=True, help="patch for the layout, JSON")
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl variables, for the layout tool")
    parser.add_argument("--summary", required=True, help="summary of the patch, text")
    parser.add_argument("--work", help="folder for the miter and ABC's log (default: beside the output)")
    parser.add_argument("--abc", default="yosys-abc", help="ABC executable")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the cells and nets that the patch adds")
    args = parser.parse_args()

    try:
        library = Library(args.platform, args.flavors.split(","))
        designs = []
        for label, path in (("old", args.old), ("new", args.new)):
            print(f"eco_patch: reading the {label} netlist {path}", flush=True)
            netlist = Netlist(path)
            designs.append(Design(netlist, library, label))
            print(f"eco_patch: {len(netlist.cells)} cells, {len(netlist.ports)} port bits", flush=True)
        database = None
        if args.database:
            print(f"eco_patch: reading the database netlist {args.database}", flush=True)
            database = Design(Netlist(args.database), library, "database", latches=True)
            print(f"eco_patch: {len(database.netlist.cells)} cells", flush=True)
        work_dir = args.work or os.path.join(os.path.dirname(os.path.abspath(args.output)), "patch_work")
        patch = build_patch(designs[0], designs[1], database, library, work_dir, args.abc, args.prefix)
    except PatchError as error:
        print(f"eco_patch: ERROR: {error}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")
    try:
        write_tcl(patch, args.tcl)
    except PatchError as error:
        print(f"eco_patch: ERROR: {error}", file=sys.stderr)
        return 1
    write_summary(patch, args.summary)
    summary = patch["summary"]
    print(f"eco_patch: {summary['cells_added']} cells, {summary['registers_added']} registers added, "
          f"{summary['registers_removed']} removed, {summary['rewired']} endpoints rewired; "
          f"written to {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
