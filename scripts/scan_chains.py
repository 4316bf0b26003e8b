# Scan chain tracing

import re
from dataclasses import dataclass, field

SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


@dataclass
class Chain:
    index: int
    members: list = field(default_factory=list)
    flops: int = 0
    latches: int = 0
    inversions: int = 0
    end: str = ""


def build_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return loads


def output_pin(master, masters):
    outputs = masters[master].output_pins() if master in masters else []
    if len(outputs) != 1:
        raise ChainError(f"{master} has {len(outputs)} signal outputs in its LEF")
    return outputs[0]


# Scan inputs and scan outputs that a net reaches through buffers and inverters
def next_stages(net, instances, port_of_net, loads, masters, depth=12):
    found = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        current, inversions, level = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in port_of_net.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for name, pin in loads.get(current, []):
            master = instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("latch", name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and level < depth:
                output = instances[name][1].get(output_pin(master, masters))
                if output is not None:
                    frontier.append((output, inversions + (1 if INVERTER.match(master) else 0), level + 1))
    return found


def trace(instances, ports, masters, count):
    loads = build_loads(instances)
    port_of_net = {}
    for port, net in ports.items():
        port_of_net.setdefault(net, []).append(port)

    chains = []
    for index in range(count):
        chain = Chain(index)
        start = f"scan_in[{index}]"
        if start not in ports:
            raise ChainError(f"{start} is not connected")
        net = ports[start]
        visited = set()
        while True:
            stages = next_stages(net, instances, port_of_net, loads, masters)
            if len(stages) != 1:
                where = chain.members[-1] if chain.members else start
                names = ", ".join(stage[1] for stage in stages[:4]) or "nothing"
                raise ChainError(f"chain {index} forks or breaks after {where}: it reaches {names}")
            kind, name, inversions = stages[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = name
                break
            if name in visited:
                raise ChainError(f"chain {index} loops at {name}")
            visited.add(name)
            master, pins = instances[name]
            chain.members.append(name)
            output = output_pin(master, masters)
            if kind == "flop":
                chain.flops += 1
                if output.startswith("QN"):
                    chain.inversions += 1
            else:
                chain.latches += 1
            net = pins.get(output)
            if net is None:
                raise ChainError(f"chain {index} ends at {name}, whose {output} is unconnected")
        chains.append(chain)
    return chains


def scan_flops(instances):
    return {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
