#!/usr/bin/env python3
# Placed-cell count against the size plan

import argparse
import re
import sys

from check_common import ROOT, CheckError, Report, is_hold_buffer, need_file, read_package_parameter, run_guarded
from layout_files import ReadError, connectivity, platform_lefs, read_def, read_lef

# The plan first sized the block at about 50,000 placed cells and set the class count within 6 to 8 to
# come nearest that figure. With the count at its least, the size is corrected to the area-recovered
# netlist's 52,800 by cause, and a layout is held to it within 5%. No logic is added to reach it.
PLANNED = 52800
BAND = (50200, 55400)
CLASSES = (6, 8)
MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")

CLOCK_PORTS = ("clk_core", "clk_cfg", "clk_fab", "scan_clk")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
TREE_CELL = re.compile(r"^(BUF|INV)")
SCAN_FLOP = re.compile(r"^SDF")
CAUSES = ("hold buffers", "clock tree buffers and inverters", "port buffers", "inverters on a scan flop's QN",
          "remaining logic")


# Buffers and inverters of the clock trees, found from the clock ports through buffers,
# inverters, clock gates and the clock muxes, up to the register and macro clock pins
def clock_tree(layout, masters, instances):
    tree = set()
    stray = set()
    frontier = []
    for port in CLOCK_PORTS:
        if port not in layout.pins or not layout.pins[port].net:
            raise CheckError(f"the DEF has no net on the clock port {port}")
        frontier.append(layout.pins[port].net)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                continue
            master = masters[instances[owner][0]]
            if master.is_block or master.pins.get(pin) is None or master.pins[pin].direction != "INPUT":
                continue
            if TREE_CELL.match(master.name):
                tree.add(owner)
            elif not (master.name.startswith("ICG") or "clock_mux" in owner):
                if not SEQUENTIAL.match(master.name):
                    stray.add(owner)
                continue
            for output in master.output_pins():
                following = instances[owner][1].get(output)
                if following and following not in seen:
                    seen.add(following)
                    frontier.append(following)
    return tree, stray


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells against the plan's 52,800.")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/final/ers.def")
    args = parser.parse_args()
    report = Report("placed-cells")

    def body():
        path = need_file(args.def_file, "DEF")
        report.progress(f"reading {path}")
        try:
            layout = read_def(path)
            masters = read_lef(platform_lefs(MACROS))
            instances, _, _ = connectivity(layout)
        except ReadError as error:
            raise CheckError(str(error)) from None
        classes = read_package_parameter("NUM_CLASSES")
        for component in layout.components.values():
            if component.master not in masters:
                raise CheckError(f"no LEF for {component.master} ({component.name})")

        # Drivers of the nets, ports included
        drivers = {}
        for pin in layout.pins.values():
            if pin.direction == "INPUT" and pin.use == "SIGNAL":
                drivers[pin.net] = ("PIN", "port", pin.name)
        for name, (master_name, pins) in instances.items():
            for pin in masters[master_name].output_pins():
                if pin in pins:
                    drivers[pins[pin]] = (name, master_name, pin)
        output_ports = {pin.net for pin in layout.pins.values() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"}
        hold = {name for name, (master_name, _) in instances.items() if is_hold_buffer(name, master_name)}

        # Hold repair may put buffers between a port or a flop and the cell that served it, so
        # look through them, up to the first other driver and out to the output ports
        def source(net):
            driver = drivers.get(net)
            for _ in range(100):
                if driver is None or driver[0] not in hold:
                    return driver
                inputs = [pins for pin, pins in instances[driver[0]][1].items()
                          if pin in masters[driver[1]].input_pins()]
                driver = drivers.get(inputs[0]) if inputs else None
            raise CheckError(f"a loop of hold buffers drives {net}")

        def reaches_output(net, depth=0):
            if net in output_ports:
                return True
            if depth > 100:
                raise CheckError(f"a loop of hold buffers loads {net}")
            for owner, pin in layout.nets.get(net, []):
                if owner in hold and pin in masters[instances[owner][0]].input_pins():
                    following = [instances[owner][1][output] for output in masters[instances[owner][0]].output_pins()
                                 if output in instances[owner][1]]
                    if any(reaches_output(item, depth + 1) for item in following):
                        return True
            return False

        tree, stray = clock_tree(layout, masters, instances)

        # Count each placed cell under the first cause that it matches, in the order of CAUSES
        counts = dict.fromkeys(CAUSES, 0)
        left_out = 0
        unplaced = 0
        single_inverters = 0
        single_on_scan = 0
        registers = 0
        for component in layout.components.values():
            master = masters[component.master]
            if master.is_block:
                continue
            if master.is_physical:
                left_out += 1
                continue
            if component.status == "UNPLACED":
                unplaced += 1
                continue
            pins = instances[component.name][1]
            inputs = [pins[pin] for pin in master.input_pins() if pin in pins]
            outputs = [pins[pin] for pin in master.output_pins() if pin in pins]
            driver = source(inputs[0]) if len(inputs) == 1 else None
            on_scan_flop = driver is not None and SCAN_FLOP.match(driver[1]) and driver[2] == "QN"
            if master.name.startswith("INVx1_"):
                single_inverters += 1
                single_on_scan += bool(on_scan_flop)
            if is_hold_buffer(component.name, master.name):
                cause = "hold buffers"
            elif component.name in tree:
                cause = "clock tree buffers and inverters"
            elif master.name.startswith("BUF") and (driver is not None and driver[0] == "PIN"
                                                    or any(reaches_output(net) for net in outputs)):
                cause = "port buffers"
            elif master.name.startswith("INV") and on_scan_flop:
                cause = "inverters on a scan flop's QN"
            else:
                cause = "remaining logic"
                registers += bool(SEQUENTIAL.match(master.name))
            counts[cause] += 1
        cells = sum(counts.values())

        width = max(map(len, CAUSES)) + 2
        lines = [f"{'cause':{width}} {'cells':>7}"]
        lines += [f"{cause:{width}} {count:7d}" for cause, count in counts.items()]
        lines += [f"{'placed cells':{width}} {cells:7d}",
                  f"{'taps, fill and decap':{width}} {left_out:7d}  left out of the placed cells"]
        for line in lines:
            print(f"  {line}", flush=True)
        report.note("each cell counts under the first cause that it matches, in the order of the table")
        report.note(f"{single_inverters} INVx1 cells in all, {single_on_scan} of them on a scan flop's QN")
        report.note(f"the remaining logic holds {registers} flops, latches and clock gates")
        if stray:
            report.note(f"{len(stray)} logic cells take a clock on an input and are counted as logic, "
                        f"such as {sorted(stray)[0]}")

        low, high = BAND
        offset = 100.0 * (cells - PLANNED) / PLANNED
        report.check("unplaced cells", unplaced == 0, f"{unplaced} standard cells without a place")
        report.check("class count", CLASSES[0] <= classes <= CLASSES[1],
                     f"NUM_CLASSES = {classes} (accepted {CLASSES[0]} to {CLASSES[1]})")
        text = f"{cells} placed cells, {offset:+.1f}% from the planned {PLANNED} (band {low} to {high})"
        if cells > high and classes == CLASSES[0]:
            text += "; the class count is at its least, so the plan's size must be corrected"
        elif cells < low and classes == CLASSES[1]:
            text += "; the class count is at its most, so the plan's size must be corrected"
        elif cells > high:
            text += f"; fewer classes than {classes} would come nearer"
        elif cells < low:
            text += f"; more classes than {classes} would come nearer"
        report.check("placed cells", low <= cells <= high, text)
        return report.finish()

    return run_guarded("placed-cells", body)


if __name__ == "__main__":
    sys.exit(main())
