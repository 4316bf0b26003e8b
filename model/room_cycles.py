"""Cycle model of the release-queue room at the rx_ pins."""

import argparse
import sys
from collections import deque

# Revision B's rule, its room alone without the hold of the expiries, and release 1.3's rule
RULES = ("revb", "revb-room", "1.3")
AGE_CAP = 9


class Room:
    """Ingress, the expiry pipeline and the release-queue counts, one clk_core cycle a step.

    A state holds the registers of one cycle, and step() gives the next one for a choice of the inputs that the
    environment and the rest of the block are free to make."""

    def __init__(self, rule="revb", depth=20, waits=1, lossless=True, expiries=True, max_beats=3):
        self.rule = rule
        self.depth = depth
        self.waits = waits
        self.lossless = lossless
        self.expiries = expiries
        self.max_beats = max_beats

    # A state is (count, batch, space, space_two, ready, expect_sop, buffer, in_packet, high_half, unit_full,
    # unit_waits, expiry_wait, expiry_start, expiry_write, source_left, deciding, packet_lossless): the RTL's
    # registers, but for the beats left of the packet at the source and the write-slot waits of the unit.

    def reset_state(self):
        return (0, False, True, True, False, True, (), False, False, False, 0, False, False, False, 0, False, False)

    def rooms(self, state):
        """Room for an SOP at the pins and for an expiry decision, from the counts of this cycle."""
        count, batch = state[0], state[1]
        in_use = count + int(batch)
        if self.rule == "1.3":
            sop_space = in_use <= self.depth - 3
            return sop_space, sop_space
        pending = int(state[11]) + int(state[12]) + int(state[13])
        return in_use + pending <= self.depth - 3, in_use + pending <= self.depth - 4

    def choices(self, state):
        """Every input of one cycle: rx_valid, packet beats, lossless, expiry candidate, write slot, queue pop,
        release with an entry, and the admission's room for a waiting lossless packet."""
        (count, batch, _, _, _, _, _, _, _, unit_full, unit_waits, _, _, _, source_left, deciding,
         packet_lossless) = state
        lengths = range(2, self.max_beats + 1) if source_left == 0 else (0,)
        kinds = (False, True) if (self.lossless and source_left == 0) else (False,)
        candidates = (False, True) if self.expiries else (False,)
        slots = (True, False) if (unit_full and unit_waits < self.waits) else (True,)
        pops = (False, True) if count > 0 else (False,)
        fits = (True, False) if (deciding and packet_lossless) else (True,)
        buffer = state[6]
        entries = (False, True) if (state[13] or (buffer and buffer[0][0] == "E")) else (True,)
        for rx_valid in (False, True):
            for beats in (lengths if rx_valid else (0,)):
                for lossless in (kinds if rx_valid else (False,)):
                    for candidate in candidates:
                        for push_ready in slots:
                            for pop in pops:
                                for entry in entries:
                                    for fit in fits:
                                        yield (rx_valid, beats, lossless, candidate, push_ready, pop, entry, fit)

    def step(self, state, inputs):
        """Next state, and what happened in the cycle."""
        (count, batch, space, space_two, ready, expect_sop, buffer, in_packet, high_half, unit_full, unit_waits,
         expiry_wait, expiry_start, expiry_write, source_left, deciding, packet_lossless) = state
        rx_valid, beats, lossless, candidate, push_ready, pop, entry, fit = inputs

        # Beat at the pins
        if source_left == 0:
            offered = "S"
        elif source_left == 1:
            offered = "E"
        else:
            offered = "M"
        fire = rx_valid and ready
        expiry_active = expiry_start or expiry_write
        sop_space, expiry_space = self.rooms(state)

        # Take from the input buffer
        head = buffer[0] if buffer else None
        unit_blocked = unit_full and not push_ready
        room = space_two if expiry_wait else space
        sop_allow = not in_packet and not expiry_active and room
        stall = deciding and packet_lossless and not fit
        waits_for_room = head is not None and head[0] == "S" and not in_packet and not expiry_active and not room
        if head is None:
            take = False
        elif not in_packet:
            take = head[0] != "S" or (sop_allow and not unit_blocked)
        else:
            take = not expiry_active and not unit_blocked and not stall
        sop_take = take and head[0] == "S"
        eop_take = take and in_packet and head[0] == "E"
        complete = take and in_packet and (high_half or head[0] == "E")

        # Expiry decision and rx_ready
        # Revision B decides no expiry while an SOP waits in the input buffer, but behind a lossless packet that waits
        stored_sop = any(beat[0] == "S" for beat in buffer)
        sop_holds = self.rule == "revb" and stored_sop and not (deciding and packet_lossless)
        decide = candidate and not expiry_wait and expiry_space and not sop_holds
        ready_hold = decide or expiry_wait
        next_expect = (offered == "E") if fire else expect_sop
        kept = list(buffer[1:] if take else buffer)
        # Age each SOP from its start, which behind a lossless packet that waits is the first edge with rx_ready
        aged = []
        for kind, age, beat_lossless in kept:
            if kind == "S":
                if age is not None:
                    age = min(age + 1, AGE_CAP)
                elif ready:
                    age = 0
            aged.append((kind, age, beat_lossless))
        if fire:
            behind = offered == "S" and stall
            aged.append((offered, None if behind else 0, lossless))
        next_ready = len(aged) != 2 and not ready_hold and (sop_space or not next_expect)

        # Release queue
        written = (eop_take or expiry_write) and entry
        in_use = count + int(batch)
        next_count = in_use - int(pop)

        # Packet state
        if sop_take:
            next_high = True
        elif take and in_packet:
            next_high = not high_half and head[0] != "E"
        else:
            next_high = high_half
        if complete:
            next_full, next_waits = True, 0
        elif unit_full and push_ready:
            next_full, next_waits = False, 0
        elif unit_full:
            next_full, next_waits = True, unit_waits + 1
        else:
            next_full, next_waits = False, 0
        if fire:
            next_left = beats - 1 if source_left == 0 else source_left - 1
        else:
            next_left = source_left
        if sop_take:
            next_deciding, next_lossless = True, head[2]
        elif deciding and not stall:
            next_deciding, next_lossless = False, packet_lossless
        else:
            next_deciding, next_lossless = deciding, packet_lossless

        following = (next_count, written, in_use < self.depth - 1, in_use < self.depth - 2, next_ready, next_expect,
                     tuple(aged), sop_take or (in_packet and not eop_take), next_high, next_full, next_waits, decide,
                     expiry_wait, expiry_start, next_left, next_deciding, next_lossless)
        event = dict(in_use=in_use, ready=ready, fire=fire, offered=offered if fire else "-",
                     head=head[0] if head else "-", take=take, blocked=unit_blocked, stall=stall, decide=decide,
                     expiry_wait=expiry_wait, expiry_start=expiry_start, expiry_write=expiry_write, batch=batch,
                     pop=pop, sop_space=sop_space, expiry_space=expiry_space, space=space, space_two=space_two,
                     waits_for_room=waits_for_room, overflow=in_use > self.depth,
                     take_age=head[1] if sop_take else None)
        return following, event


def search(room, progress=True):
    """Breadth-first search of every state reachable from the core reset.

    Returns the number of states, the longest wait of an SOP between its start and its take, and the shortest
    input sequence to an SOP that waits for room or to an overflow, if there is one."""
    start = room.reset_state()
    parent = {start: None}
    queue = deque([start])
    longest = 0
    longest_at = None
    explored = 0
    while queue:
        state = queue.popleft()
        explored += 1
        if progress and explored % 200000 == 0:
            print(f"  {explored} states explored, {len(queue)} queued", flush=True)
        for inputs in room.choices(state):
            following, event = room.step(state, inputs)
            if event["take_age"] is not None and event["take_age"] > longest:
                longest = event["take_age"]
                longest_at = (state, inputs)
            if event["waits_for_room"] or event["overflow"]:
                return len(parent), (longest, None), trace(parent, state, inputs)
            if following not in parent:
                parent[following] = (state, inputs)
                queue.append(following)
    return len(parent), (longest, longest_at and trace(parent, *longest_at)), None


def trace(parent, state, inputs):
    steps = [(state, inputs)]
    while parent[state] is not None:
        state, inputs = parent[state]
        steps.append((state, inputs))
    steps.reverse()
    return steps


def cycles(longest):
    return f"{longest} or more" if longest >= AGE_CAP else str(longest)


def describe(room):
    return (f"rule {room.rule}, {room.depth} places, {room.waits} write-slot wait(s) a unit, packets of 2 to "
            f"{room.max_beats} beats, expiries {'on' if room.expiries else 'off'}, lossless waits "
            f"{'on' if room.lossless else 'off'}")


def print_trace(room, steps):
    print("  cycle in_use batch pending sop_space expiry_space rx_ready fire head take blocked stall decide")
    for cycle, (state, inputs) in enumerate(steps):
        _, event = room.step(state, inputs)
        pending = int(event["expiry_wait"]) + int(event["expiry_start"]) + int(event["expiry_write"])
        flags = "waits for room" if event["waits_for_room"] else ("overflow" if event["overflow"] else "")
        print(f"  {cycle:5d} {event['in_use']:6d} {int(event['batch']):5d} {pending:7d} {int(event['sop_space']):9d} "
              f"{int(event['expiry_space']):12d} {int(event['ready']):8d} {event['offered']:>4s} {event['head']:>4s} "
              f"{int(event['take']):4d} {int(event['blocked']):7d} {int(event['stall']):5d} {int(event['decide']):6d} "
              f"{flags}")


def run(room, expect_wait=False, show_longest=False):
    print(f"room-model: {describe(room)}", flush=True)
    states, (longest, longest_steps), steps = search(room)
    print(f"  {states} states, longest wait of an SOP from its start to its take: {cycles(longest)} cycle(s)")
    if show_longest and longest_steps:
        print_trace(room, longest_steps)
    if steps is None:
        print("  no SOP waits for room and the queue never overflows")
    else:
        print(f"  an SOP waits for room after {len(steps)} cycles:")
        print_trace(room, steps)
    passed = (steps is not None) == expect_wait
    print(f"  {'PASS' if passed else 'FAIL'}{' (the wait is expected)' if expect_wait else ''}", flush=True)
    return passed, longest


# Every configuration of make room-model: revision B's rule must find no waiting SOP, release 1.3's must find one
MATRIX = [
    (dict(rule="revb", depth=20, waits=1), False),
    (dict(rule="revb", depth=8, waits=1), False),
    (dict(rule="revb", depth=20, waits=1, max_beats=4), False),
    (dict(rule="revb", depth=20, waits=2), False),
    (dict(rule="revb", depth=20, waits=0, lossless=False, expiries=False), False),
    (dict(rule="revb", depth=20, waits=1, lossless=False, expiries=False), False),
    (dict(rule="revb", depth=20, waits=0, lossless=False), False),
    (dict(rule="revb", depth=20, waits=1, lossless=False), False),
    (dict(rule="revb", depth=20, waits=0), False),
    (dict(rule="revb-room", depth=20, waits=1), False),
    (dict(rule="1.3", depth=20, waits=1, lossless=False), True),
    (dict(rule="1.3", depth=20, waits=0), True),
    (dict(rule="1.3", depth=8, waits=1, lossless=False), True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rule", choices=RULES, default="revb")
    parser.add_argument("--depth", type=int, default=20, help="entries, or 8 for the tail places")
    parser.add_argument("--waits", type=int, default=1, help="write-slot waits of one unit")
    parser.add_argument("--beats", type=int, default=3, help="longest packet in beats")
    parser.add_argument("--no-lossless", action="store_true", help="no lossless packet waits for room")
    parser.add_argument("--no-expiries", action="store_true")
    parser.add_argument("--expect-wait", action="store_true", help="pass only if an SOP waits for room")
    parser.add_argument("--show-longest", action="store_true", help="print the inputs to the longest wait")
    parser.add_argument("--all", action="store_true", help="run every configuration of make room-model")
    args = parser.parse_args()

    if args.all:
        results = []
        for settings, expect_wait in MATRIX:
            room = Room(**settings)
            results.append((describe(room), *run(room, expect_wait)))
        print("room-model: summary")
        for text, passed, longest in results:
            print(f"  {'PASS' if passed else 'FAIL'}  {text}: longest wait from start to take {cycles(longest)}")
        failed = sum(1 for _, passed, _ in results if not passed)
        print(f"{len(results) - failed} passed, {failed} failed")
        return 1 if failed else 0

    room = Room(args.rule, args.depth, args.waits, not args.no_lossless, not args.no_expiries, args.beats)
    passed, _ = run(room, args.expect_wait, args.show_longest)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
