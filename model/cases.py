"""Directed programs of the testbench and the model's expectations (python3 model/cases.py)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ers_model import ADDR_GAP_TIMEOUT, ADDR_RESERVE, Config, Model  # noqa: E402

OP_END = 0x00
OP_PACKET = 0x01
OP_IDLE = 0x02
OP_WRITE = 0x03
OP_TX = 0x04
OP_WAIT_SENT = 0x05
OP_WAIT = 0x06
OP_DRAIN = 0x07
OP_CHECK = 0x08
OP_STEP = 0x09
OP_HELD = 0x0A
OP_SKIPPED_AT = 0x0B
OP_MEASURE = 0x0C
OP_BUBBLES = 0x0D
OP_OUT = 0x0E
OP_STALLED = 0x0F
OP_AFTER = 0x10

FATE_CODES = {"out": 0, "dropped": 1, "late": 2}

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def class_ctrl(cls):
    return 0x100 + 0x20 * cls


class Case:
    """A program for the testbench, run through the model as it is written."""

    def __init__(self, name, config):
        self.name = name
        self.model = Model(config)
        self.words = []
        self.blocks = []
        self.notes = []
        self.step_of = {}

    def _op(self, op, value=0):
        self.words.append((op << 56) | value)

    def step(self, number, text):
        self.notes.append((number, text))
        self._op(OP_STEP, number)

    def packet(self, source, cls, seq, length, old=False):
        packet = self.model.packet(source, cls, seq, length, old)
        self.step_of[packet.index] = self.notes[-1][0] if self.notes else 0
        self._op(OP_PACKET, (source << 48) | (cls << 44) | ((seq & 255) << 36) | (length << 22) | (int(old) << 21))
        return packet

    def idle(self, cycles):
        self.model.idle(cycles)
        self._op(OP_IDLE, cycles)

    def write(self, address, data):
        self.wait_sent()
        self.model.write(address, data)
        self._op(OP_WRITE, (address << 32) | data)

    def tx(self, percent):
        if percent == 0:
            self.wait_sent()
        self._op(OP_TX, percent)
        self.model.tx(percent)

    def wait_sent(self, limit=0):
        self.model.wait_sent()
        self._op(OP_WAIT_SENT, limit)

    def wait(self, cycles):
        self.wait_sent()
        self.model.wait(cycles)
        self._op(OP_WAIT, cycles)

    def drain(self):
        self.model.drain()
        self._op(OP_DRAIN)

    def check(self):
        self.blocks.append(self.model.counters.block())
        self._op(OP_CHECK)

    def held(self, packet):
        self._op(OP_HELD, packet.index)

    def out(self, packet):
        self._op(OP_OUT, packet.index)

    def after(self, earlier, later_packet):
        """Once both have left, later_packet must have left after earlier."""
        self._op(OP_AFTER, (earlier.index << 16) | later_packet.index)

    def stalled(self, packet, cycles=200):
        """The packet, once offered, is still held at its first beats some cycles later."""
        self._op(OP_STALLED, (cycles << 16) | packet.index)

    def skipped_at(self, reference, delay, cls):
        """Read SKIPPED(cls) a number of cycles after the EOP of a reference packet."""
        when = (reference.eop[0] + delay + 2, reference.eop[1] + delay + 12)
        expected = self.model.skipped_at(cls, when)
        self.model.after_read(when)
        self._op(OP_SKIPPED_AT, (delay << 40) | (cls << 32) | (expected << 16) | reference.index)
        return expected

    def measure(self, cycles, ingress=True, egress=False):
        self._op(OP_MEASURE, cycles | (int(ingress) << 32) | (int(egress) << 33))

    def bubbles(self, percent):
        self._op(OP_BUBBLES, percent)

    def stimulus_lines(self):
        return [f"{word:016x}" for word in self.words + [OP_END << 56]]

    def expect_lines(self):
        lines = []
        for fate, rank in self.model.outcome():
            if fate is None:
                raise ValueError(f"case {self.name}: a packet has no outcome")
            lines.append(f"{(FATE_CODES[fate] << 28) | max(rank, 0):08x}")
        for block in self.blocks:
            lines += [f"{value & 0xFFFFFFFF:08x}" for value in block]
        return lines


def admission_config(classes):
    """The configuration that the testbench writes before releasing the resets for test=admission."""
    config = Config(classes)
    config.lossless[classes - 1] = True
    config.init_grant[classes - 1] = 8
    config.reserve = 256
    config.flight_time = 200
    return config


def reorder_config(classes):
    """The configuration that the testbench writes before releasing the resets for test=reorder."""
    return admission_config(classes)


def build_reorder(classes, queue_drops=False):
    case = Case("reorder", reorder_config(classes))
    lossless = classes - 1
    case.write(ADDR_GAP_TIMEOUT, 0)

    case.step(1, "hold and release within the window; first packet of an invalid record")
    for seq in [0, 1, 2, 5, 4, 3, 9, 10, 11, 12, 13, 7, 8, 6]:
        case.packet(1, 0, seq, 64 + 7 * seq)
    case.packet(6, 4, 200, 100)
    case.packet(6, 4, 201, 64)
    case.drain()
    case.check()

    case.step(2, "late duplicates behind E and of a held number")
    case.packet(1, 0, 4, 64)
    case.packet(1, 0, 16, 96)
    case.packet(1, 0, 16, 96)
    case.packet(1, 0, 15, 65)
    case.packet(1, 0, 14, 64)
    case.drain()
    case.check()

    case.step(3, "window overflow with lost numbers, with every number before held, and far ahead")
    for seq in [0, 3, 12] + list(range(4, 12)):
        case.packet(2, 1, seq, 128)
    case.packet(2, 1, 1, 64)
    for seq in [0] + list(range(2, 10)) + [10]:
        case.packet(2, 2, seq, 64)
    for seq in [0, 3, 100] + list(range(92, 100)) + [1]:
        case.packet(2, 3, seq, 64)
    case.drain()
    case.check()

    case.step(4, "a lost packet on a lossless VC skipped by the gap timeout under a 64-byte stream")
    period = 64
    case.write(ADDR_GAP_TIMEOUT, period)
    case.packet(3, lossless, 0, 64)
    gap = case.packet(3, lossless, 2, 64)
    behind = case.packet(3, lossless, 3, 64)
    stream = [(source, cls) for source in range(8, 32) for cls in range(4)]
    for k in range(160):
        source, cls = stream[k % len(stream)]
        case.packet(source, cls, k // len(stream), 64)
    case.held(gap)
    case.held(behind)
    case.skipped_at(gap, 2 * period - 20, lossless)
    case.skipped_at(gap, 3 * period + 40, lossless)
    case.drain()
    case.out(behind)
    case.packet(3, lossless, 1, 64)
    case.drain()
    case.check()

    case.step(5, "gap expiry during a packet of the same VC")
    case.packet(3, 1, 0, 64)
    filler_gap = case.packet(3, 1, 2, 64)
    case.idle(60)
    filler = case.packet(3, 1, 1, 9000)
    case.skipped_at(filler_gap, 3 * period + 40, 1)
    case.skipped_at(filler, 40, 1)
    case.drain()
    case.packet(3, 2, 0, 64)
    other_gap = case.packet(3, 2, 2, 64)
    case.idle(60)
    other = case.packet(3, 2, 3, 9000)
    case.skipped_at(other_gap, 3 * period + 40, 2)
    case.skipped_at(other, 40, 2)
    case.drain()
    case.check()

    case.step(6, "a full window released at once while other VCs stream 64-byte packets")
    case.write(ADDR_GAP_TIMEOUT, 4096)
    stream = [(source, cls) for source in range(8, 24) for cls in range(4)]
    next_seq = {vc: 2 for vc in stream}
    beats = 0
    for k, seq in enumerate([0] + list(range(9, 1, -1)) + [1] + list(range(10, 18))):
        case.packet(4, 3, seq, 96)
        beats += 3
        for j in range(3):
            vc = stream[(3 * k + j) % len(stream)]
            case.packet(vc[0], vc[1], next_seq[vc], 64)
            next_seq[vc] += 1
            beats += 2
    case.measure(beats - 8)
    case.drain()
    case.check()

    def next_number(source, cls):
        record = case.model.records[source * classes + cls]
        return record.expected if record.valid else 0

    all_vcs = [(source, cls) for cls in range(classes) for source in range(32)]
    expected = {vc: next_number(*vc) for vc in all_vcs}
    by_class = [all_vcs[32 * cls:32 * cls + 32] for cls in range(classes)]

    case.step(7, "a gap on every VC, each expiring after two to three periods")
    case.write(ADDR_RESERVE, 0)
    case.write(ADDR_GAP_TIMEOUT, 64)
    for group in by_class:
        for vc in group:
            case.packet(*vc, expected[vc], 64)
            case.packet(*vc, expected[vc] + 2, 64)
        case.drain()
    for vc in all_vcs:
        case.packet(*vc, expected[vc] + 1, 64)
    case.drain()
    case.check()

    case.step(8, "a gap on every VC filled before its age can expire")
    for group in by_class:
        for vc in group:
            case.packet(*vc, expected[vc] + 4, 64)
            case.packet(*vc, expected[vc] + 3, 64)
        case.drain()
    case.check()

    case.step(9, "the age of every gap restarts when E moves while packets stay held")
    period = 1536
    case.write(ADDR_GAP_TIMEOUT, period)
    half_size = len(all_vcs) // 2
    for half in (all_vcs[:half_size], all_vcs[half_size:]):
        for vc in half:
            case.packet(*vc, expected[vc] + 7, 64)
        case.idle(period * 3 // 2 - 2 * len(half))
        for vc in half:
            case.packet(*vc, expected[vc] + 5, 64)
        case.idle(period * 3 // 2 + 500 - 2 * len(half))
        for vc in half:
            case.packet(*vc, expected[vc] + 6, 64)
        case.drain()
    case.check()
    case.write(ADDR_RESERVE, 256)

    case.step(10, "two gaps due together while a 9,000-byte packet of one of them is open")
    period = 64
    case.write(ADDR_GAP_TIMEOUT, period)
    first_b, first_a = next_number(6, 2), next_number(5, 1)
    case.packet(6, 2, first_b, 64)
    held_b = case.packet(6, 2, first_b + 2, 64)
    case.packet(5, 1, first_a, 64)
    held_a = case.packet(5, 1, first_a + 2, 64)
    case.idle(60)
    open_a = case.packet(5, 1, first_a + 3, 9000)
    case.skipped_at(held_b, 3 * period + 40, 2)
    case.skipped_at(held_a, 3 * period + 40, 1)
    case.skipped_at(open_a, 40, 1)
    case.drain()
    case.check()

    case.step(11, "a release of held packets followed at once by appends of the same class")
    first = next_number(7, 3)
    stream_first = next_number(8, 3)
    case.packet(7, 3, first + 1, 96)
    last_held = case.packet(7, 3, first + 2, 96)
    case.packet(7, 3, first, 96)
    case.packet(7, 3, first + 3, 96)
    stream = [case.packet(8, 3, stream_first + k, 64) for k in range(10)]
    case.drain()
    for packet in stream:
        case.after(last_held, packet)
    case.check()

    case.step(12, "64-byte packets of one VC swapped in pairs at full rate")
    first = next_number(9, 2)
    order = []
    for pair in range(16):
        order += [first + 2 * pair + 1, first + 2 * pair]
    for seq in order:
        case.packet(9, 2, seq, 64)
    case.measure(2 * len(order) - 2)
    case.drain()
    case.check()

    case.step(13, "sixteen numbers lost in one overflow and a duplicate of a held number in every slot")
    first = next_number(11, 0)
    case.packet(11, 0, first, 64)
    case.packet(11, 0, first + 25, 64)
    for seq in range(first + 17, first + 25):
        case.packet(11, 0, seq, 64)
    first = next_number(12, 1)
    case.packet(12, 1, first, 64)
    for seq in range(first + 2, first + 10):
        case.packet(12, 1, seq, 64)
    for seq in range(first + 2, first + 10):
        case.packet(12, 1, seq, 96)
    case.packet(12, 1, first + 1, 64)
    case.drain()
    case.check()

    case.step(14, "a gap filled after one or two ticks, then a new gap on that VC ages from 0")
    period = 256
    case.write(ADDR_GAP_TIMEOUT, period)
    first = next_number(13, 1)
    case.packet(13, 1, first, 64)
    case.packet(13, 1, first + 2, 64)
    case.idle(period * 3 // 2)
    case.packet(13, 1, first + 1, 64)
    case.idle(20)
    new_gap = case.packet(13, 1, first + 4, 64)
    case.skipped_at(new_gap, 2 * period - 20, 1)
    case.skipped_at(new_gap, 3 * period + 40, 1)
    case.drain()
    case.packet(13, 1, first + 3, 64)
    case.drain()
    case.check()

    case.step(15, "a stream of SOPs that each release held packets fills the release queue")
    case.write(ADDR_GAP_TIMEOUT, 0)
    case.write(ADDR_RESERVE, 0)
    for cls in range(4):
        case.write(class_ctrl(cls), 0x90)

    # Release 1.3's step 15: eight units of class 4 held behind a gap, so that with alpha 1/64 every later packet
    # of the class is dropped at admission whatever the drain has done
    if queue_drops:
        plug = (31, 4)
        plug_first = next_number(*plug)
        for seq in range(plug_first + 1, plug_first + 9):
            case.packet(*plug, seq, 64)
        case.write(class_ctrl(4), 0x00)

    # Once the queue is full, each releasing SOP waits for the entry of the one before, while the in-order SOP
    # after a releasing packet passes. Every eighth releasing SOP's place goes first to a drop, which so meets
    # the full queue at the head of the input buffer. Three packets are held on each VC, because a release of
    # one drains too fast for that wait to pass the drop-return bound where room is judged at the head.
    stream = [(source, cls) for cls in range(3) for source in range(32)]
    first = {vc: next_number(*vc) for vc in stream}
    held = 3 if queue_drops else 1
    for vc in stream:
        for ahead in range(1, held + 1):
            case.packet(*vc, first[vc] + ahead, 64)
    in_order = [(source, 3) for source in range(32)]
    dropped = [(source, 4) for source in range(12)] if queue_drops else []
    following = {vc: next_number(*vc) for vc in in_order + dropped}
    for k, vc in enumerate(stream):
        if queue_drops and k % 8 == 7:
            drop = dropped[k // 8]
            case.packet(*drop, following[drop], 64)
            following[drop] += 1
        case.packet(*vc, first[vc], 64)
        other = in_order[k % len(in_order)]
        case.packet(*other, following[other], 64)
        following[other] += 1
    case.measure(600, ingress=False)
    if queue_drops:
        case.packet(*plug, plug_first, 64)
        case.drain()

        # Move past the drops with one packet that leaves on each of their VCs, since later runs number from it
        case.write(class_ctrl(4), 0x60)
        for vc in dropped:
            case.packet(*vc, following[vc], 64)
    case.drain()
    case.check()
    for cls in range(4):
        case.write(class_ctrl(cls), 0x60)
    case.write(ADDR_RESERVE, 256)
    return case


def build_waiting(classes):
    """The expiry of a VC whose SOP waits in the input buffer behind a lossless packet that waits for room.

    The buffer is filled with held packets only, so that nothing but the expiry of another gap can make room."""
    case = Case("waiting", reorder_config(classes))
    lossless = classes - 1
    period = 2048
    x_vc = (14, lossless)
    lossy_vcs = [(16 + cls, cls) for cls in range(4)]
    lossless_vcs = [(20 + k, lossless) for k in range(4)]
    waiting_vc = (24, lossless)

    case.step(1, "first packets of every VC of the case")
    case.write(ADDR_RESERVE, 0)
    for cls in range(4):
        case.write(class_ctrl(cls), 0x90)
    case.write(ADDR_GAP_TIMEOUT, period)
    for vc in [x_vc] + lossy_vcs + lossless_vcs + [waiting_vc]:
        case.packet(*vc, 0, 64)
    case.drain()
    case.check()

    case.step(2, "an SOP waits in the input buffer behind a lossless packet while its gap falls due")
    held_x = case.packet(*x_vc, 2, 64)
    case.idle(period + 200)
    for vc in lossy_vcs:
        for seq in range(2, 10):
            case.packet(*vc, seq, 960)
    for vc, length in zip(lossless_vcs, [512, 512, 512, 448]):
        case.packet(*vc, 2, length)
    case.packet(*waiting_vc, 1, 64)
    filler_x = case.packet(*x_vc, 1, 96)
    case.stalled(filler_x, 1500)
    case.drain()
    case.out(filler_x)
    case.after(filler_x, held_x)
    case.check()
    return case


def build_admission(classes):
    case = Case("admission", admission_config(classes))
    lossless = classes - 1
    plug = (0, classes - 2)

    case.step(1, "thresholds of alpha 1/64, 1/8 and 1 on packets two cycles apart")
    case.tx(0)
    case.packet(*plug, 0, 9216)
    case.write(class_ctrl(0), 0x00)
    case.write(class_ctrl(1), 0x30)
    for seq in range(12):
        case.packet(1, 0, seq, 64)
    for seq in range(16):
        case.packet(2, 1, seq, 64)
    for seq in range(6):
        case.packet(3, 2, seq, 1024)
    for source in range(32):
        case.packet(source, lossless, 0, 512)
    case.packet(4, 3, 0, 9216)
    case.wait_sent(4000)
    case.tx(100)
    case.drain()
    case.check()

    case.step(2, "the reserve corner: 238 lossy units stored and a 144-unit packet of alpha 8")
    case.write(class_ctrl(3), 0x90)
    case.write(class_ctrl(2), 0x90)
    case.tx(0)
    case.packet(*plug, 1, 9216)
    for seq in range(47):
        case.packet(5, 3, seq, 128)
    case.packet(6, 2, 0, 9216)
    for source in range(32):
        case.packet(source, lossless, 1, 512)
    case.wait_sent(4000)
    case.tx(100)
    case.drain()
    case.check()

    case.step(3, "a lossless packet waits for room when the reserve is too small")
    case.write(ADDR_RESERVE, 0)
    for cls in range(4):
        case.write(class_ctrl(cls), 0x90)
    case.tx(0)
    case.packet(*plug, 2, 9216)
    for k in range(25):
        cls = k % 4
        case.packet(8 + cls, cls, k // 4, 896)
    case.packet(1, lossless, 2, 512)
    case.packet(2, lossless, 2, 512)
    case.packet(5, lossless, 1, 64)
    waiting = case.packet(3, lossless, 2, 512)
    case.packet(4, lossless, 2, 512)
    case.stalled(waiting)
    case.tx(100)
    case.drain()
    case.check()
    case.write(ADDR_RESERVE, 256)

    case.step(4, "an alpha exponent above 9 acts as 9")
    case.write(class_ctrl(1), 0xF0)
    case.write(class_ctrl(2), 0x90)
    case.tx(0)
    case.packet(*plug, 3, 9216)
    for seq in range(45):
        case.packet(10, 1, seq, 128)
    for seq in range(15):
        case.packet(11, 2, seq, 64)
    case.packet(10, 1, 45, 64)
    case.wait_sent(4000)
    case.tx(100)
    case.drain()
    case.check()

    case.step(5, "a reserve above 512 leaves no shared space")
    case.write(ADDR_RESERVE, 0x3FF)
    for seq in range(2):
        case.packet(12, 0, seq, 64)
    case.packet(12, lossless, 2, 512)
    case.drain()
    case.check()
    case.write(ADDR_RESERVE, 256)

    case.step(6, "lossless units freed while packets are admitted leave the reserve exact")
    next_lossless = {source: 3 if source in (1, 2, 3, 4, 12) else 2 for source in range(32)}
    lossy_seq = {source: 0 for source in range(24, 32)}
    for source in range(32):
        case.packet(source, lossless, next_lossless[source], 512)
        next_lossless[source] += 1
        for k in range(4):
            lossy = 24 + (4 * source + k) % 8
            case.packet(lossy, 0, lossy_seq[lossy], 64)
            lossy_seq[lossy] += 1
    case.drain()
    case.check()
    case.write(class_ctrl(3), 0x90)
    case.write(class_ctrl(2), 0x90)
    case.tx(0)
    case.packet(0, lossless, next_lossless[0], 512)
    for seq in range(13):
        case.packet(20, 3, seq, 512)
    for seq in range(12):
        case.packet(21, 3, seq, 512)
    case.packet(22, 2, 0, 57 * 64)
    case.packet(22, 2, 1, 56 * 64)
    case.wait_sent(4000)
    case.tx(100)
    case.drain()
    case.check()
    return case


CLASS_COUNTS = (6, 7, 8)


def build_all(classes=8, queue_drops=False):
    return [build_reorder(classes, queue_drops), build_admission(classes), build_waiting(classes)]


# Release 1.3's testbench reads its programs from a folder of their own, whose reorder program also sends drops
# into the full release queue, so the releases before it keep theirs
ECO2_CASES_DIR = os.path.join(CASES_DIR, "eco2")


def case_path(name, classes, suffix, directory=CASES_DIR):
    """Programs exist for every class count the design may have, and the testbench picks its own."""
    return os.path.join(directory, f"{name}.c{classes}.{suffix}.hex")


HEADER = "// Generated by model/cases.py, do not edit"


def write_case(case, directory=CASES_DIR):
    os.makedirs(directory, exist_ok=True)
    classes = case.model.classes
    with open(case_path(case.name, classes, "stim", directory), "w") as handle:
        handle.write("\n".join([HEADER] + case.stimulus_lines()) + "\n")
    with open(case_path(case.name, classes, "expect", directory), "w") as handle:
        handle.write("\n".join([HEADER] + case.expect_lines()) + "\n")


if __name__ == "__main__":
    for count, queue_drops in [(count, drops) for drops in (False, True) for count in CLASS_COUNTS]:
        for built in build_all(count, queue_drops):
            write_case(built, ECO2_CASES_DIR if queue_drops else CASES_DIR)
            fates = [fate for fate, _ in built.model.outcome()]
            print(f"{built.name} with {count} classes: {len(built.model.packets)} packets, {fates.count('out')} out, "
                  f"{fates.count('dropped')} dropped, {fates.count('late')} late, {len(built.blocks)} checks")
