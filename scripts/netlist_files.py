# Flat structural Verilog reading

import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


@dataclass
class Netlist:
    top: str
    port_order: list = field(default_factory=list)
    port_bits: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    aliases: dict = field(default_factory=dict)

    def net_of(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def connectivity(self):
        ports = {bit: self.net_of(bit) for bits in self.port_bits.values() for bit in bits}
        return self.instances, ports


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Reader:
    def __init__(self, words, path):
        self.words = words
        self.index = 0
        self.path = path

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' near token {self.index}, found '{word}'")
        self.index += 1
        return word

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words


def range_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_range(words, start):
    if start < len(words) and words[start] == "[":
        msb, colon, lsb, close = words[start + 1:start + 5]
        if colon != ":" or close != "]":
            raise NetlistError(f"unparsed range {' '.join(words[start:start + 5])}")
        return (int(msb), int(lsb)), start + 5
    return None, start


# Bits of an expression, most significant first
def expression_bits(words, netlist, constants):
    bits = []
    index = 0

    def one(position):
        word = words[position]
        if word == "{":
            depth = 1
            end = position + 1
            while depth:
                if words[end] == "{":
                    depth += 1
                elif words[end] == "}":
                    depth -= 1
                end += 1
            inner = words[position + 1:end - 1]
            parts = []
            current = []
            depth = 0
            for token in inner:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            result = []
            for part in parts:
                if part:
                    result += expression_bits(part, netlist, constants)
            return result, end
        if re.match(r"\d+'", word):
            base = word.split("'")[1][0].lower()
            width = int(word.split("'")[0])
            digits = word.split("'")[1][1:].replace("_", "")
            if base == "b":
                value = digits.rjust(width, "0")
            elif base == "h":
                value = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)[-width:].rjust(width, "0")
            else:
                value = f"{int(digits):0{width}b}"
            return [constants[b.lower()] if b.lower() in constants else constants["x"] for b in value], position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            if position + 3 < len(words) and words[position + 3] == ":":
                return range_bits(word, int(words[position + 2]), int(words[position + 4])), position + 6
            return [f"{word}[{words[position + 2]}]"], position + 4
        if word in netlist.ranges:
            return range_bits(word, *netlist.ranges[word]), position + 1
        return [word], position + 1

    while index < len(words):
        part, index = one(index)
        bits += part
    return bits


def read_verilog(path, masters=None, top=None):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"missing netlist {path}")
    reader = Reader(tokens(path.read_text()), path)
    constants = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}
    netlists = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        netlist = Netlist(reader.take())
        header = reader.until(";")
        netlist.port_order = [w for w in header if w not in ("(", ")", ",")]
        aliases = []
        while reader.peek() != "endmodule":
            statement = reader.until(";")
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                bits_range, start = parse_range(statement, 1)
                names = [w for w in statement[start:] if w != ","]
                for name in names:
                    if bits_range is not None:
                        netlist.ranges[name] = bits_range
                    if keyword in ("input", "output", "inout"):
                        netlist.directions[name] = keyword
                        netlist.port_bits[name] = range_bits(name, *bits_range) if bits_range else [name]
            elif keyword == "assign":
                equals = statement.index("=")
                left = expression_bits(statement[1:equals], netlist, constants)
                right = expression_bits(statement[equals + 1:], netlist, constants)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                aliases += list(zip(left, right))
            else:
                master, name = statement[0], statement[1]
                if statement[2] != "(" or statement[-1] != ")":
                    raise NetlistError(f"{path}: unparsed statement '{' '.join(statement[:8])}'")
                pins = {}
                body = statement[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != ".":
                        raise NetlistError(f"{path}: {name} connects pins by order, which is not read")
                    pin = body[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        depth += body[end] == "("
                        depth -= body[end] == ")"
                        end += 1
                        if depth == 0:
                            break
                    expression = body[index + 3:end - 1]
                    index = end
                    if not expression:
                        continue
                    bits = expression_bits(expression, netlist, constants)
                    if len(bits) == 1 and not (masters and master in masters and f"{pin}[0]" in masters[master].pins):
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = bit
                netlist.instances[name] = [master, pins]
        reader.take("endmodule")

        # Join the nets that assign statements make equal
        parent = netlist.aliases
        find = netlist.net_of
        port_nets = {bit for bits in netlist.port_bits.values() for bit in bits}
        for left, right in aliases:
            a, b = find(left), find(right)
            if a != b:
                if b in port_nets or b.startswith("1'b"):
                    a, b = b, a
                parent[b] = a
        if aliases:
            for entry in netlist.instances.values():
                entry[1] = {pin: find(net) for pin, net in entry[1].items()}
        netlist.instances = {name: (master, pins) for name, (master, pins) in netlist.instances.items()}
        netlists[netlist.top] = netlist

    if not netlists:
        raise NetlistError(f"{path}: no module")
    if top is None:
        if len(netlists) != 1:
            raise NetlistError(f"{path}: {len(netlists)} modules and no top named")
        return next(iter(netlists.values()))
    if top not in netlists:
        raise NetlistError(f"{path}: no module {top}")
    return netlists[top]
