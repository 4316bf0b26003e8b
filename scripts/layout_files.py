# LEF and DEF reading

import os
import re
from dataclasses import dataclass, field
from pathlib import Path


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


@dataclass
class MasterPin:
    direction: str = ""
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        return "WELLTAP" in self.kind or "SPACER" in self.kind or self.name.startswith("DECAP")

    def output_pins(self):
        return [name for name, pin in self.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def input_pins(self):
        return [name for name, pin in self.pins.items() if pin.direction == "INPUT"]


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    raise ReadError("neither PLATFORM_DIR nor FLOW_HOME is set, so the platform's LEFs cannot be found")


def platform_lefs(macros):
    folder = platform_dir() / "lef"
    paths = [folder / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    paths += [folder / f"{macro}.lef" for macro in macros]
    for path in paths:
        if not path.is_file():
            raise ReadError(f"missing LEF {path}")
    return paths


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif keyword == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif keyword == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif keyword == "PIN":
                pin = MasterPin()
                master.pins[words[1]] = pin
            elif pin is not None and keyword == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and keyword == "USE":
                pin.use = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                pin.rects.append((layer, *map(float, words[1:5])))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] in master.pins:
                    pin = None
                elif words[1] == master.name:
                    master = None
    if not masters:
        raise ReadError(f"no MACRO in {', '.join(map(str, paths))}")
    return masters


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layers: list
    x: float
    y: float
    status: str


@dataclass
class Blockage:
    kind: str
    density: float
    box: tuple


@dataclass
class Layout:
    die: tuple
    rows: list
    components: dict
    pins: dict
    blockages: list
    nets: dict

    @property
    def core(self):
        if not self.rows:
            raise ReadError("the DEF has no ROW")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def sections(text, names):
    found = {}
    for name in names:
        match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path, with_nets=True):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"missing DEF {path}")
    text = path.read_text()

    # Units and outline
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise ReadError(f"{path}: no UNITS line")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not match:
        raise ReadError(f"{path}: no DIEAREA line")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    die = points

    # Rows
    # Rows, each one row height tall
    found = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    heights = sorted({int(y) for _, y, _, _ in found})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0) / scale
    rows = []
    for x, y, count, step in found:
        x, y = int(x) / scale, int(y) / scale
        rows.append([x, y, x + int(count) * int(step) / scale, y + row_height])

    parts = sections(text, ["COMPONENTS", "PINS", "BLOCKAGES", "NETS"])

    # Components
    components = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in statements(parts["COMPONENTS"]):
        words = statement.split()
        if len(words) < 2:
            raise ReadError(f"{path}: cannot read component '{statement[:80]}'")
        name = unescape(words[0])
        match = place.search(statement)
        if match:
            status, x, y, orient = match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        components[name] = Component(name, words[1], status, x, y, orient)
    if not components:
        raise ReadError(f"{path}: no COMPONENTS")

    # Pins
    pins = {}
    for statement in statements(parts["PINS"]):
        name = unescape(statement.split()[0])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        layers = [(layer, *(int(v) / scale for v in box))
                  for layer, *box in re.findall(
                      r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        match = place.search(statement)
        if match:
            status, x, y = match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale
        else:
            status, x, y = "UNPLACED", 0.0, 0.0
        pins[name] = Pin(name, unescape(net.group(1)) if net else "", direction.group(1) if direction else "",
                         use.group(1) if use else "SIGNAL", layers, x, y, status)

    # Placement blockages
    blockages = []
    for statement in statements(parts["BLOCKAGES"]):
        if not statement.startswith("PLACEMENT"):
            continue
        partial = re.search(r"\+\s*PARTIAL\s+([\d.]+)", statement)
        soft = re.search(r"\+\s*SOFT", statement)
        kind = "partial" if partial else ("soft" if soft else "hard")
        density = float(partial.group(1)) if partial else (100.0 if soft else 0.0)
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append(Blockage(kind, density, tuple(int(v) / scale for v in box)))

    # Connections of each net
    nets = {}
    if with_nets:
        for statement in statements(parts["NETS"]):
            head = statement.split("+", 1)[0]
            name = unescape(head.split()[0])
            nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if not nets:
            raise ReadError(f"{path}: no NETS")

    return Layout(die, rows, components, pins, blockages, nets)


def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def transform(component, master, x, y):
    width, height = master.width, master.height
    moves = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    if component.orient not in moves:
        raise ReadError(f"unknown orientation {component.orient} of {component.name}")
    dx, dy = moves[component.orient]
    return component.x + dx, component.y + dy


def pin_side(component, master):
    box = placed_box(component, master)
    votes = {}
    for pin in master.pins.values():
        if pin.use != "SIGNAL":
            continue
        for _, x0, y0, x1, y1 in pin.rects:
            x, y = transform(component, master, (x0 + x1) / 2, (y0 + y1) / 2)
            distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
            side = min(distances, key=distances.get)
            votes[side] = votes.get(side, 0) + 1
    if not votes:
        raise ReadError(f"{master.name} has no signal pin shapes in its LEF")
    return max(votes, key=votes.get), votes


def connectivity(layout):
    instances = {name: (component.master, {}) for name, component in layout.components.items()}
    ports = {}
    for net, terminals in layout.nets.items():
        for owner, pin in terminals:
            if owner == "PIN":
                ports[pin] = net
            elif owner in instances:
                instances[owner][1][pin] = net
            else:
                raise ReadError(f"net {net} names an unknown component {owner}")
    directions = {name: pin.direction for name, pin in layout.pins.items()}
    return instances, ports, directions
