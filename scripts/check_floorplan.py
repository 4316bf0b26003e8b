#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import argparse
import fnmatch
import re
import sys

from check_common import ROOT, CheckError, Report, need_file, number, run_guarded, tcl_list, tcl_settings
from layout_files import ReadError, connectivity, pin_side, placed_box, platform_lefs, read_def, read_lef
from scan_chains import ChainError, scan_flops, trace

# Outline
# The flow cuts the core down to whole steps of eight rows (2.16 um) and eight sites, which raises
# the utilization by up to 0.8 points over 52% and the aspect ratio by up to 1.3% over 1.5. The band
# allows a tenth of a point below 52% for rounding.
UTILIZATION = 52.0
UTILIZATION_BAND = (51.9, 53.0)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02

# Macro row, west to east, and the credit memory
MACROS = {
    "u_bank0_lo": "fakeram7_256x256",
    "u_bank0_hi": "fakeram7_256x256",
    "u_link0": "fakeram7_256x32",
    "u_link1": "fakeram7_256x32",
    "u_reseq_state": "fakeram_256x128",
    "u_bank1_lo": "fakeram7_256x256",
    "u_bank1_hi": "fakeram7_256x256",
    "u_credit_state": "fakeram7_128x64",
}
MACRO_ROW = [
    ["u_bank0_lo"], "channel A", ["u_bank0_hi"], ["u_link0", "u_link1"], "channel B",
    ["u_reseq_state"], ["u_bank1_lo"], "channel C", ["u_bank1_hi"],
]
CREDIT_MEMORY = "u_credit_state"
ROW_HEIGHT = 84.0
ROW_STEP = 2.16
ROW = 0.27
CHANNEL_WIDTH = 20.0
CHANNEL_TOLERANCE = 1.0
MACRO_HALO = 2.0

# Pins by prefix, first match wins
PIN_SIDES = [
    ("clk_*", "north"), ("scan_clk", "north"), ("rst_*", "north"), ("rx_*", "north"), ("cr_*", "north"),
    ("tx_*", "south"), ("scan_*", "south"),
    ("pt_in_*", "west"),
    ("pt_out_*", "east"), ("cfg_*", "east"),
]
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
EDGE_TOLERANCE = 1.0

# Scan
CHAIN_COUNT = 12
CHAIN_SPREAD = 0.10

# Routing
ROUTING_LAYERS = ("M1", "M7")


def find_macros(layout, masters):
    found = {}
    for short, master in MACROS.items():
        pattern = re.compile(rf"(^|[./]){re.escape(short)}([./]|$)")
        matches = [c for c in layout.components.values() if c.master == master and pattern.search(c.name)]
        if len(matches) != 1:
            raise CheckError(f"{len(matches)} instances of {master} match {short}")
        if matches[0].status not in ("PLACED", "FIXED", "COVER"):
            raise CheckError(f"{matches[0].name} is not placed")
        found[short] = (matches[0], placed_box(matches[0], masters[master]))
    return found


def die_box(layout):
    die = layout.die
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
    elif len(die) == 4 and len({x for x, _ in die}) == 2 and len({y for _, y in die}) == 2:
        x0, x1 = min(x for x, _ in die), max(x for x, _ in die)
        y0, y1 = min(y for _, y in die), max(y for _, y in die)
    else:
        return None
    return x0, y0, x1, y1


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


def check_outline(report, layout, floorplan, masters, reference=None):
    box = die_box(layout)
    if box is None:
        report.check("outline", False, f"the die is a polygon of {len(layout.die)} points, not a rectangle")
        return
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check("outline", width > height and abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1 with the long side "
                 f"{'east-west' if width > height else 'north-south'} (target {ASPECT}:1 +-{ASPECT_TOLERANCE}, east-west)")

    # Utilization at the floorplan, without taps
    report.note(f"placed {utilization_of(layout, masters)[0]:.2f}% after placement resized cells and stitched the chains")
    utilization, cell_area, macro_area, left_out = utilization_of(floorplan, masters)
    core = floorplan.core
    figures = (f"{utilization:.2f}% of the {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core at the floorplan "
               f"({cell_area:.1f} um2 of cells, {macro_area:.1f} um2 of macros, {left_out} taps and scan stitching cells left out")

    # A level that keeps an earlier layout's outline is held to its die and core, and its utilization follows the netlist
    if reference is not None:
        reference_box, reference_core = die_box(reference), reference.core
        same = reference_box is not None and all(
            abs(a - b) < 0.0005 for a, b in zip(box + tuple(layout.core), reference_box + tuple(reference_core)))
        report.check("outline of the reference", same,
                     f"die {box_text(box)}, core {box_text(layout.core)} (target die "
                     f"{box_text(reference_box) if reference_box else 'not a rectangle'}, core {box_text(reference_core)})")
        report.note(f"utilization {figures})")
        return
    low, high = UTILIZATION_BAND
    report.check("utilization", low <= utilization <= high,
                 f"{figures}; target {UTILIZATION}%, band {low} to {high}%)")


# Cells and macros over the core, leaving out taps, lockup latches and scan-out buffers
def utilization_of(layout, masters):
    instances, ports, _ = connectivity(layout)
    scan_out_nets = {net for port, net in ports.items() if port.startswith("scan_out")}
    cell_area = 0.0
    macro_area = 0.0
    left_out = 0
    for name, component in layout.components.items():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"no LEF for {component.master} ({name})")
        if master.is_block:
            macro_area += master.area
            continue
        drives_scan_out = any(instances[name][1].get(pin) in scan_out_nets for pin in master.output_pins())
        if master.is_physical or component.master.startswith("DLL") or drives_scan_out:
            left_out += 1
            continue
        cell_area += master.area
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cell_area + macro_area) / core_area, cell_area, macro_area, left_out


def check_macros(report, layout, masters):
    macros = find_macros(layout, masters)
    core = layout.core

    # Columns of the row from west to east
    columns = [entry for entry in MACRO_ROW if not isinstance(entry, str)]
    spans = []
    for column in columns:
        boxes = [macros[name][1] for name in column]
        spans.append((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))
    ordered = all(spans[i][2] <= spans[i + 1][0] + 1e-3 for i in range(len(spans) - 1))
    names = " | ".join("/".join(column) for column in columns)
    report.check("macro order", ordered, f"west to east {names}" + ("" if ordered else " is not the order placed"))

    # One row across the middle. The stacked link column may stand one row step taller than
    # the others, for the gap between its memories.
    bottoms = {round(span[1], 3) for span in spans}
    tops = {round(span[3], 3) for span in spans}
    row_y0, row_y1 = min(bottoms), max(tops)
    middle = (core[1] + core[3]) / 2
    offset = (row_y0 + row_y1) / 2 - middle
    one_row = len(bottoms) == 1 and ROW_HEIGHT - 0.01 < row_y1 - row_y0 <= ROW_HEIGHT + ROW_STEP + 0.01
    report.check("macro row", one_row and abs(offset) <= ROW_STEP,
                 f"bottoms at {sorted(bottoms)} um, tops at {sorted(tops)} um, {row_y1 - row_y0:.2f} um tall "
                 f"(target {ROW_HEIGHT} to {ROW_HEIGHT + ROW_STEP:.2f}), centre {offset:+.2f} um from the core's middle (within {ROW_STEP})")
    for column in columns:
        if len(column) > 1:
            boxes = sorted((macros[name][1] for name in column), key=lambda b: b[1])
            same_x = len({round(b[0], 3) for b in boxes}) == 1
            gaps = [boxes[i + 1][1] - boxes[i][3] for i in range(len(boxes) - 1)]
            on_step = all(abs(((b[1] - row_y0) / ROW_STEP) - round((b[1] - row_y0) / ROW_STEP)) < 1e-3 for b in boxes)
            good = same_x and on_step and all(ROW - 0.001 <= gap <= ROW_STEP + 0.001 for gap in gaps)
            report.check("stacked column", good,
                         f"{'/'.join(column)} {'share' if same_x else 'do not share'} one column, gaps "
                         f"{', '.join(f'{gap:.3f}' for gap in gaps)} um (target {ROW} to {ROW_STEP}), "
                         f"{'each' if on_step else 'not each'} on a row step from the row's bottom")

    # Channels and their keep-outs
    channels = {}
    for index, entry in enumerate(MACRO_ROW):
        if not isinstance(entry, str):
            continue
        west = spans[columns.index(MACRO_ROW[index - 1])]
        east = spans[columns.index(MACRO_ROW[index + 1])]
        x0, x1 = west[2], east[0]
        channels[entry] = (x0, x1)
        width = x1 - x0
        report.check(f"{entry} width", abs(width - CHANNEL_WIDTH) <= CHANNEL_TOLERANCE,
                     f"{width:.3f} um between the macros (target {CHANNEL_WIDTH} +-{CHANNEL_TOLERANCE})")
        covered = 0.0
        densities = set()
        for blockage in layout.blockages:
            bx0, by0, bx1, by1 = blockage.box
            overlap_x = max(0.0, min(bx1, x1) - max(bx0, x0))
            overlap_y = max(0.0, min(by1, row_y1) - max(by0, row_y0))
            if overlap_x * overlap_y > 0:
                covered += overlap_x * overlap_y
                densities.add(f"{blockage.kind} {blockage.density:g}%")
        area = width * (row_y1 - row_y0)
        share = covered / area if area > 0 else 0.0
        report.check(f"{entry} keep-out", share >= 0.95,
                     f"{100 * share:.0f}% of the channel under a placement keep-out ({', '.join(sorted(densities)) or 'none'})")

    # Pins of every row macro face a channel
    for column in columns:
        for name in column:
            component, box = macros[name]
            side, _ = pin_side(component, masters[component.master])
            facing = None
            for channel, (x0, x1) in channels.items():
                if side == "east" and abs(x0 - box[2]) <= MACRO_HALO + 0.5:
                    facing = channel
                if side == "west" and abs(x1 - box[0]) <= MACRO_HALO + 0.5:
                    facing = channel
            report.check(f"{name} pins", facing is not None,
                         f"{component.orient}, pins on the {side} edge" + (f" face {facing}" if facing else " face no channel"))

    # Credit memory in the north band, near the credit pins, pins turned away from the edge
    component, box = macros[CREDIT_MEMORY]
    side, _ = pin_side(component, masters[component.master])
    credit_pins = [pin.x for name, pin in layout.pins.items() if name.startswith("cr_")]
    if not credit_pins:
        raise CheckError("no cr_ pins in the DEF")
    pins_x = sum(credit_pins) / len(credit_pins)
    distance = max(0.0, box[0] - pins_x, pins_x - box[2])
    edge_gap = {"west": box[0] - core[0], "east": core[2] - box[2], "north": core[3] - box[3], "south": box[1] - core[1]}[side]
    report.check(f"{CREDIT_MEMORY} place", box[1] >= row_y1 and distance <= 30.0 and edge_gap > MACRO_HALO,
                 f"{component.orient} at ({box[0]:.2f}, {box[1]:.2f}), {'above' if box[1] >= row_y1 else 'not above'} "
                 f"the row, {distance:.1f} um from the credit pins (within 30), pins {side} with {edge_gap:.1f} um to the core edge")


def check_pins(report, layout):
    (x0, y0), (x1, y1) = layout.die[0], layout.die[-1]
    wrong_side = []
    wrong_layer = []
    unmatched = []
    unplaced = []
    counts = {}
    for name, pin in layout.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatch(base, pattern)), None)
        if expected is None:
            unmatched.append(name)
            continue
        if pin.status == "UNPLACED":
            unplaced.append(name)
            continue
        distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOLERANCE:
            side = "inside"
        if side != expected:
            wrong_side.append(f"{name} ({side}, wants {expected})")
        layers = {layer for layer, *_ in pin.layers}
        if not layers or not layers <= SIDE_LAYERS[expected]:
            wrong_layer.append(f"{name} ({'/'.join(sorted(layers)) or 'no layer'})")
        counts[expected] = counts.get(expected, 0) + 1
    if unmatched:
        report.check("pin prefixes", False, f"{len(unmatched)} ports match no prefix rule: {', '.join(unmatched[:6])}")
    report.check("pins placed", not unplaced, f"{len(unplaced)} signal pins unplaced {' '.join(unplaced[:6])}".rstrip())
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    report.check("pin sides", not wrong_side,
                 f"{summary}" + (f"; {len(wrong_side)} on the wrong side: {', '.join(wrong_side[:6])}" if wrong_side else ""))
    report.check("pin layers", not wrong_layer,
                 "north and south on M5/M7, west and east on M4/M6"
                 + (f"; {len(wrong_layer)} off them: {', '.join(wrong_layer[:6])}" if wrong_layer else ""))


def check_chains(report, layout, masters):
    instances, ports, _ = connectivity(layout)
    try:
        chains = trace(instances, ports, masters, CHAIN_COUNT)
    except ChainError as error:
        report.check("scan chains", False, str(error))
        return
    lengths = [chain.flops for chain in chains]
    on_chains = {name for chain in chains for name in chain.members}
    all_flops = scan_flops(instances)
    missing = sorted(all_flops - on_chains)
    ends = [chain.end == f"scan_out[{chain.index}]" for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    latches = sum(chain.latches for chain in chains)
    report.check("scan chains", all(ends) and not missing,
                 f"{len(chains)} chains from scan_in to scan_out of the same index, {len(on_chains) - latches} of "
                 f"{len(all_flops)} scan flops on them, {latches} lockup latches"
                 + (f"; {len(missing)} on no chain, such as {', '.join(missing[:3])}" if missing else "")
                 + ("" if all(ends) else "; chains end on other scan outputs"))
    report.check("chain lengths", spread <= CHAIN_SPREAD,
                 f"{min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart (at most {100 * CHAIN_SPREAD:.0f}%)")


def check_settings(report, settings_dir, flow_dir, limits):
    floorplan = tcl_settings(settings_dir / "floorplan.tcl")
    place = tcl_settings(settings_dir / "place.tcl")
    for name, values, target in (("core_utilization", floorplan, UTILIZATION / 100), ("core_aspect", floorplan, ASPECT)):
        if name not in values:
            raise CheckError(f"{name} is not set in {settings_dir / 'floorplan.tcl'}")
        value = number(values[name], name)
        report.check(f"setting {name}", abs(value - target) < 1e-9, f"{value:g} (target {target:g})")
    if "scan_chain_count" not in place:
        raise CheckError(f"scan_chain_count is not set in {settings_dir / 'place.tcl'}")
    count = int(number(place["scan_chain_count"], "scan_chain_count"))
    report.check("setting scan_chain_count", count == CHAIN_COUNT, f"{count} (target {CHAIN_COUNT})")
    for name, wanted in (("vertical_pin_layers", SIDE_LAYERS["north"]), ("horizontal_pin_layers", SIDE_LAYERS["west"])):
        if name not in floorplan:
            raise CheckError(f"{name} is not set in {settings_dir / 'floorplan.tcl'}")
        layers = set(tcl_list(floorplan[name]))
        report.check(f"setting {name}", layers == wanted, f"{' '.join(sorted(layers))} (target {' '.join(sorted(wanted))})")

    # Routing layers: the flow must bound the signal layers, or the router may take M8 and M9
    variables = {}
    for path in sorted(settings_dir.glob("*.tcl")):
        variables.update(tcl_settings(path))
    found = []
    for path in sorted(list(flow_dir.glob("*.tcl")) + list(settings_dir.glob("*.tcl"))):
        for number_, line in enumerate(path.read_text().splitlines(), 1):
            if line.strip().startswith("#") or not re.search(r"\bset_routing_layers\b", line):
                continue
            match = re.search(r"-signal\s+(\S+)", line)
            value = match.group(1) if match else ""
            if value.startswith("$"):
                value = variables.get(value.strip("${}"), "")
            layers = re.fullmatch(r"\{?\s*(\w+)\s*-\s*(\w+)\s*\}?", value)
            if not layers:
                raise CheckError(f"unparsed line {path.relative_to(ROOT)}:{number_}: {line.strip()}")
            found.append((path.relative_to(ROOT), number_, layers.group(1), layers.group(2)))
    limit = re.search(r'^\s*top_layer\s*=\s*"(\w+)"', need_file(limits, "limits file").read_text(), re.M)
    if not limit:
        raise CheckError(f"no [routing] top_layer in {limits}")
    report.check("limits top_layer", limit.group(1) == ROUTING_LAYERS[1],
                 f"{limit.group(1)} in {limits.relative_to(ROOT)} (target {ROUTING_LAYERS[1]})")
    if not found:
        report.check("routing layers", False, "no set_routing_layers -signal in flow/ or its settings, so the "
                     f"router is not held to {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
        return
    for path, line, low, high in found:
        good = low in ("M1", "M2") and high == ROUTING_LAYERS[1]
        report.check("routing layers", good, f"{path}:{line} sets {low} to {high} (target within "
                     f"{ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}, up to {ROUTING_LAYERS[1]})")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/place/ers.def")
    parser.add_argument("--floorplan-def", dest="floorplan_file", default=None,
                        help="DEF of the floorplan stage; default: floorplan/ers.def beside the placed DEF's folder")
    parser.add_argument("--outline-def", dest="outline_file", default=None,
                        help="DEF of an earlier layout whose die and core the level keeps, judged in place of the utilization")
    parser.add_argument("--settings", default=ROOT / "flow/settings")
    parser.add_argument("--flow", default=ROOT / "flow")
    parser.add_argument("--limits", default=ROOT / "signoff/ers.limits.toml")
    args = parser.parse_args()
    report = Report("check-floorplan")

    def body():
        def_path = need_file(args.def_file, "placed DEF")
        report.progress(f"reading {def_path}")
        try:
            layout = read_def(def_path)
            masters = read_lef(platform_lefs(sorted(set(MACROS.values()))))
        except ReadError as error:
            raise CheckError(str(error)) from None
        report.progress(f"{len(layout.components)} components, {len(layout.pins)} pins, {len(layout.nets)} nets")
        floorplan_path = need_file(args.floorplan_file or def_path.parent.parent / "floorplan" / def_path.name, "floorplan DEF")
        report.progress(f"reading {floorplan_path}")
        try:
            floorplan = read_def(floorplan_path)
        except ReadError as error:
            raise CheckError(str(error)) from None

        reference = None
        if args.outline_file:
            reference_path = need_file(args.outline_file, "reference DEF of the outline")
            report.progress(f"reading {reference_path}")
            try:
                reference = read_def(reference_path)
            except ReadError as error:
                raise CheckError(str(error)) from None

        report.progress("outline and utilization")
        check_outline(report, layout, floorplan, masters, reference)
        report.progress("macros, channels and keep-outs")
        check_macros(report, layout, masters)
        report.progress("pins")
        check_pins(report, layout)
        report.progress("scan chains")
        check_chains(report, layout, masters)
        report.progress("flow settings")
        check_settings(report, ROOT / args.settings, ROOT / args.flow, ROOT / args.limits)
        return report.finish()

    return run_guarded("check-floorplan", body)


if __name__ == "__main__":
    sys.exit(main())
