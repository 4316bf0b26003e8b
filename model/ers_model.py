"""Packet-level reference model of Tunja-ERS."""

SOURCES = 32
CLASSES = 8
BUFFER_UNITS = 512
WINDOW = 8
UNITS_AHEAD = 4
EXPIRY_SLACK = 16
COUNTER_LAG = 8

ADDR_RESERVE = 0x010
ADDR_GAP_TIMEOUT = 0x014
ADDR_FLIGHT_TIME = 0x018


def units_of(length):
    return (length + 63) // 64


def beats_of(length):
    return (length + 31) // 32


def vc_of(source, cls, classes=CLASSES):
    return source * classes + cls


class AmbiguousCase(Exception):
    """The outcome depends on timing that the specification leaves free.

    Times are kept as intervals of clk_core cycles, so that such a case is refused instead of predicted."""


class Config:
    def __init__(self, classes=CLASSES):
        self.classes = classes
        self.reserve = 0
        self.gap_timeout = 4096
        self.flight_time = 1024
        self.lossless = [False] * classes
        self.alpha_exp = [6] * classes
        self.quantum = [2048] * classes
        self.rate = [0x2000] * classes
        self.burst = [16384] * classes
        self.init_grant = [144] * classes

    def write(self, address, data):
        """Apply a full-word write with the field masks of the register map."""
        if address == ADDR_RESERVE:
            self.reserve = data & 0x3FF
        elif address == ADDR_GAP_TIMEOUT:
            self.gap_timeout = data & 0xFFFF
        elif address == ADDR_FLIGHT_TIME:
            self.flight_time = data & 0xFFFF
        elif 0x100 <= address < 0x100 + 0x20 * self.classes and (address & 0x1F) <= 0x10:
            cls = (address - 0x100) // 0x20
            field = (address & 0x1F) // 4
            if field == 0:
                self.lossless[cls] = bool(data & 1)
                self.alpha_exp[cls] = (data >> 4) & 0xF
            elif field == 1:
                self.quantum[cls] = data & 0xFFFF
            elif field == 2:
                self.rate[cls] = data & 0xFFFF
            elif field == 3:
                self.burst[cls] = data & 0xFFFF
            else:
                self.init_grant[cls] = data & 0x3FF
        else:
            raise ValueError(f"no writable register at 0x{address:03x}")

    def alpha(self, cls):
        return min(self.alpha_exp[cls], 9)


class Packet:
    def __init__(self, index, source, cls, seq, length, old, classes):
        self.index = index
        self.vc = vc_of(source, cls, classes)
        self.source = source
        self.cls = cls
        self.seq = seq & 255
        self.length = length
        self.old = old
        self.fate = None
        self.rank = -1
        self.eop = None
        self.waiting = False

    @property
    def units(self):
        return units_of(self.length)


class Record:
    def __init__(self):
        self.valid = False
        self.expected = 0
        self.slots = {}
        self.gap_start = None
        self.deferred = None
        self.buffered = False


class Counters:
    def __init__(self, classes):
        self.classes = classes
        self.admitted = [0] * classes
        self.dropped = [0] * classes
        self.sent = [0] * classes
        self.late = [0] * classes
        self.skipped = [0] * classes
        self.rx_beats = 0
        self.tx_beats = 0
        self.lane1 = [0] * (SOURCES * classes)

    def block(self):
        """Counters in the order of the expectation block of the testbench."""
        words = []
        for cls in range(self.classes):
            words += [self.admitted[cls], self.dropped[cls], self.sent[cls], self.late[cls], self.skipped[cls]]
        words += [self.rx_beats, self.tx_beats]
        words += list(self.lane1)
        return words


def later(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]))


def shift(a, low, high=None):
    return (a[0] + low, a[1] + (low if high is None else high))


class Model:
    """One block after the initial grants, fed by a program of packets and waits."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.classes = self.config.classes
        self.vcs = SOURCES * self.classes
        self.records = [Record() for _ in range(self.vcs)]
        self.counters = Counters(self.classes)
        self.packets = []
        self.occupancy = [0] * self.classes
        self.free = BUFFER_UNITS
        self.queues = [[] for _ in range(self.classes)]
        self.ranks = [0] * self.vcs
        self.tx_on = True
        self.rx_time = (0, 0)
        self.program_time = (0, 0)
        self.waiting = []
        self.skip_log = []
        self.inexact = False
        self.drain_head = None
        self.wait_start = None

    # Resequencer

    def _release(self, packet):
        if not self.tx_on and self.drain_head is None:
            self.drain_head = packet
        packet.rank = self.ranks[packet.vc]
        self.ranks[packet.vc] += 1
        self.queues[packet.cls].append(packet)

    def _pass_expected(self, record, cls, count_lost, time):
        """Move E past one number: release it if held, pass over it if marked, else count it lost."""
        held = record.slots.pop(0, None)
        if held is not None:
            if held != "marked":
                self._release(held)
        elif count_lost:
            self.counters.skipped[cls] += 1
            self.skip_log.append((cls, time))
        record.slots = {distance - 1: value for distance, value in record.slots.items()}
        record.expected = (record.expected + 1) & 255

    def _settle_gap(self, record, expected_before, time):
        record.deferred = None
        if record.slots:
            if record.gap_start is None or record.expected != expected_before:
                record.gap_start = time
        else:
            record.gap_start = None

    def _is_late(self, record, seq):
        if not record.valid:
            return False
        distance = (seq - record.expected) & 255
        return distance >= 128 or (1 <= distance <= WINDOW and distance in record.slots)

    def _resequence(self, packet, marked):
        record = self.records[packet.vc]
        if not record.valid:
            record.valid = True
            record.expected = packet.seq
            record.slots = {}
        expected_before = record.expected
        distance = (packet.seq - record.expected) & 255
        while distance > WINDOW:
            self._pass_expected(record, packet.cls, True, packet.eop)
            distance -= 1
        record.slots[distance] = "marked" if marked else packet
        while 0 in record.slots:
            self._pass_expected(record, packet.cls, False, packet.eop)
        deferred = record.deferred
        self._settle_gap(record, expected_before, packet.eop)
        if deferred is not None and record.gap_start is not None and record.expected == expected_before:
            record.deferred = (packet.eop[0], packet.eop[1] + EXPIRY_SLACK + self._ahead())

    # Gap expiry

    def _ahead(self):
        return 2 * sum(1 for other in self.records if other.gap_start is not None)

    def _expiry_window(self, record):
        if record.deferred is not None and record.deferred[0] is not None:
            return record.deferred
        period = self.config.gap_timeout
        return (record.gap_start[0] + 2 * period, record.gap_start[1] + 3 * period + EXPIRY_SLACK + self._ahead())

    def _expire(self, record, cls, window):
        expected_before = record.expected
        while 0 not in record.slots:
            self._pass_expected(record, cls, True, window)
        while 0 in record.slots:
            self._pass_expected(record, cls, False, window)
        self._settle_gap(record, expected_before, window)

    def _expire_until(self, time, strict_vc=None, progress=None):
        """Carry out every expiry certain before time.

        An expiry that may or may not have happened is refused for strict_vc and left pending for the other
        VCs, whose packets it does not touch. progress is (vc, start, end) of a packet in progress, whose VC
        defers an expiry that falls due during it."""
        if self.config.gap_timeout == 0:
            return
        changed = True
        while changed:
            changed = False
            for vc, record in enumerate(self.records):
                if record.gap_start is None or record.buffered:
                    continue
                window = self._expiry_window(record)
                if progress is not None and progress[0] == vc:
                    start, end = progress[1], progress[2]
                    if window[1] < start[0]:
                        self._expire(record, vc % self.classes, window)
                        changed = True
                    elif window[0] > end[1]:
                        pass
                    elif start[1] < window[0]:
                        record.deferred = (None, None)
                    else:
                        raise AmbiguousCase(f"gap expiry of VC {vc} may fall before or during a packet at {start}")
                    continue
                if window[1] < time[0]:
                    self._expire(record, vc % self.classes, window)
                    changed = True
                elif window[0] <= time[1] and vc == strict_vc:
                    raise AmbiguousCase(f"gap expiry of VC {vc} may fall at {time}, window {window}")

    def skipped_at(self, cls, time):
        """SKIPPED of a class read at a time, refusing a time at which a skip may or may not be counted."""
        count = 0
        for logged_cls, when in self.skip_log:
            if logged_cls != cls:
                continue
            if when[1] + COUNTER_LAG < time[0]:
                count += 1
            elif when[0] <= time[1]:
                raise AmbiguousCase(f"SKIPPED({cls}) read at {time} overlaps a skip at {when}")
        if self.config.gap_timeout == 0:
            return count
        period = self.config.gap_timeout
        for vc, record in enumerate(self.records):
            if vc % self.classes != cls or record.gap_start is None:
                continue
            window = self._expiry_window(record)
            if record.deferred == (None, None):
                raise AmbiguousCase(f"SKIPPED({cls}) read during a packet that defers an expiry")
            if window[1] + COUNTER_LAG < time[0]:
                first = min(record.slots)
                count += first
                chain = first
                while chain + 1 in record.slots:
                    chain += 1
                if max(record.slots) > chain and window[0] + 2 * period <= time[1]:
                    raise AmbiguousCase(f"SKIPPED({cls}) read at {time} may see a second expiry of VC {vc}")
            elif window[0] <= time[1]:
                raise AmbiguousCase(f"SKIPPED({cls}) read at {time} may see the expiry of VC {vc}")
        return count

    # Admission

    def _lossless_units(self, occupancy):
        return sum(occupancy[c] for c in range(self.classes) if self.config.lossless[c])

    def _admit(self, cls, units, occupancy, free):
        reserve = min(self.config.reserve, BUFFER_UNITS)
        shared = max(0, free - max(0, reserve - self._lossless_units(occupancy)))
        return occupancy[cls] * 64 < (shared << self.config.alpha(cls)) and units <= shared

    def _bounds(self):
        """Buffer states at the two ends of what the drain may have done by now."""
        worst = (list(self.occupancy), self.free)
        best_occupancy = list(self.occupancy)
        best_free = self.free
        if self.tx_on:
            for cls in range(self.classes):
                queued = sum(packet.units for packet in self.queues[cls])
                best_occupancy[cls] -= queued
                best_free += queued
        elif self.drain_head is not None:
            # With tx paused the drain stays on the packet it started and reads a few of its units ahead
            take = min(UNITS_AHEAD, self.drain_head.units)
            best_occupancy[self.drain_head.cls] -= take
            best_free += take
        return worst, (best_occupancy, best_free)

    def _decide(self, packet):
        """Admission at SOP: True admitted, False dropped, None waits for room."""
        (worst_occupancy, worst_free), (best_occupancy, best_free) = self._bounds()
        if self.config.lossless[packet.cls]:
            if packet.units <= worst_free:
                return True
            if packet.units > best_free:
                return None
            raise AmbiguousCase(f"lossless packet {packet.index} may or may not wait for room")
        low = self._admit(packet.cls, packet.units, worst_occupancy, worst_free)
        high = self._admit(packet.cls, packet.units, best_occupancy, best_free)
        if low != high:
            raise AmbiguousCase(f"admission of packet {packet.index} depends on the drain")
        return low

    def _store(self, packet):
        self.occupancy[packet.cls] += packet.units
        self.free -= packet.units
        self.counters.admitted[packet.cls] += 1

    # Program operations

    def _gaps_pending(self):
        return self.config.gap_timeout != 0 and any(record.gap_start is not None and not record.buffered
                                                    for record in self.records)

    def _new_segment(self, delay):
        """Start a stretch of exact timing after an operation of unknown length.

        A pending gap would have to be judged across that unknown length, so it is refused."""
        if self._gaps_pending():
            raise AmbiguousCase("an operation of unknown length while a gap may expire")
        end = max(self.rx_time[1], self.program_time[1]) + delay
        self.rx_time = (end, end)
        self.program_time = (end, end)
        self.inexact = False

    def write(self, address, data):
        self._new_segment(40)
        self.config.write(address, data)

    def idle(self, cycles):
        self.rx_time = shift(later(self.rx_time, self.program_time), cycles)

    def wait_sent(self):
        self.program_time = later(self.program_time, self.rx_time)

    def wait(self, cycles):
        self.program_time = shift(later(self.program_time, self.rx_time), cycles)

    def after_read(self, when):
        """The program goes on after a register read; packets sent next start at an inexact time."""
        self.program_time = (when[1] + 20, when[1] + 20)
        self.inexact = True

    def packet(self, source, cls, seq, length, old=False):
        """Send one packet on rx after the ones before it."""
        if not 0 <= cls < self.classes:
            raise ValueError(f"class {cls} out of range")
        packet = Packet(len(self.packets), source, cls, seq, length, old, self.classes)
        self.packets.append(packet)
        if self.waiting:
            if len(self.waiting) == 1 and beats_of(self.waiting[0].length) == 2:
                self._buffer_behind_wait(packet)
            self.waiting.append(packet)
            return packet
        self._arrive(packet)
        return packet

    def _arrive(self, packet):
        if self.inexact and self._gaps_pending():
            raise AmbiguousCase(f"packet {packet.index} starts at an inexact time while a gap may expire")
        start = later(self.rx_time, self.program_time)
        self._expire_until(start, strict_vc=packet.vc)
        record = self.records[packet.vc]
        self.counters.rx_beats += beats_of(packet.length)
        if self._is_late(record, packet.seq):
            self._finish_arrival(packet, start, None)
            return
        decision = self._decide(packet)
        if decision is None:
            packet.waiting = True
            self.waiting.append(packet)
            self.wait_start = start
            self.rx_time = shift(start, 3)
            return
        self._finish_arrival(packet, start, decision)

    def _buffer_behind_wait(self, packet):
        """Take the SOP behind a waiting packet of two beats into the input buffer.

        That SOP is transferred right after the waiting packet's EOP, and no expiry acts on its VC while it
        waits in the buffer, so the gap is judged at the transfer and then waits for the packet's EOP."""
        if self.inexact and self._gaps_pending():
            raise AmbiguousCase(f"packet {packet.index} enters the input buffer at an inexact time")
        self._expire_until(shift(self.wait_start, 3), strict_vc=packet.vc)
        record = self.records[packet.vc]
        if record.gap_start is not None:
            record.buffered = True
            record.deferred = (None, None)

    def _finish_arrival(self, packet, start, admitted):
        """Complete a packet at its EOP: admitted True or False, or None for a late duplicate."""
        packet.eop = shift(start, beats_of(packet.length))
        self._expire_until(packet.eop, progress=(packet.vc, start, packet.eop))
        self.records[packet.vc].buffered = False
        self.rx_time = packet.eop
        if admitted is None:
            packet.fate = "late"
            self.counters.late[packet.cls] += 1
            if not packet.old:
                self.counters.lane1[packet.vc] += packet.units
            record = self.records[packet.vc]
            if record.deferred == (None, None):
                record.deferred = (packet.eop[0], packet.eop[1] + EXPIRY_SLACK + self._ahead())
            return
        if admitted:
            self._store(packet)
            packet.fate = "out"
        else:
            packet.fate = "dropped"
            self.counters.dropped[packet.cls] += 1
            if not packet.old:
                self.counters.lane1[packet.vc] += packet.units
        self._resequence(packet, marked=not admitted)

    def tx(self, percent):
        """Pause tx (0) or let it run; a waiting lossless packet goes in once the drain makes room."""
        if percent == 0 and any(self.queues):
            raise AmbiguousCase("tx paused while released packets may still be leaving")
        self.tx_on = percent > 0
        self.drain_head = None
        if self.tx_on and self.waiting:
            self._drain_released()
            self._resume()

    def _resume(self):
        """Let the waiting packet in once the drain has made room, and the packets behind it after it."""
        waiting = self.waiting
        self.waiting = []
        self._new_segment(10 ** 5)
        for packet in waiting:
            if packet.waiting:
                if packet.units > self.free:
                    raise AmbiguousCase(f"lossless packet {packet.index} still has no room")
                packet.waiting = False
                self._finish_arrival(packet, later(self.rx_time, self.program_time), True)
            else:
                self._arrive(packet)

    def _room_by_expiry(self):
        """Resume a lossless packet that waits while every stored unit is held.

        Only the expiry of a held gap can make room, at a time that the specification leaves free. The gaps of
        VCs that get no packet meanwhile expire in any order without changing an outcome, and the waiting
        packets must be lossless, whose admission does not depend on the room left."""
        if any(not self.config.lossless[packet.cls] for packet in self.waiting):
            raise AmbiguousCase("a lossy packet waits behind a lossless one for room that expiries make")
        if self.config.gap_timeout == 0 or not self._gaps_pending():
            raise AmbiguousCase("a lossless packet waits for room that nothing can make")
        for packet in self.waiting:
            record = self.records[packet.vc]
            if record.gap_start is not None and not record.buffered:
                raise AmbiguousCase(f"VC {packet.vc} waits with a gap that may expire before or after its packet")
        far = shift(later(self.program_time, self.rx_time), 10 ** 6)
        for vc in range(self.vcs):
            self._expire_until(far, strict_vc=vc)
        self._drain_released()
        self._resume()

    def _drain_released(self):
        for cls in range(self.classes):
            for packet in self.queues[cls]:
                self.occupancy[cls] -= packet.units
                self.free += packet.units
                self.counters.sent[cls] += 1
                self.counters.tx_beats += beats_of(packet.length)
            self.queues[cls] = []

    def drain(self):
        """Let tx take every released packet and every gap that can expire do so."""
        if not self.tx_on:
            raise AmbiguousCase("drain with tx paused")
        if self.waiting:
            self._room_by_expiry()
        far = shift(later(self.program_time, self.rx_time), 10 ** 6)
        for vc in range(self.vcs):
            self._expire_until(far, strict_vc=vc)
        self._drain_released()
        if any(record.slots for record in self.records):
            raise AmbiguousCase("packets are still held when the drain ends")
        self._new_segment(10 ** 6)

    def outcome(self):
        """Fate and rank of every packet, in program order."""
        return [(packet.fate, packet.rank) for packet in self.packets]
