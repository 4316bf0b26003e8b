"""Checks of the cycle model of the release-queue room."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from room_cycles import AGE_CAP, Room, search  # noqa: E402


def test_revision_b_keeps_every_sop_out_of_a_room_wait():
    states, (longest, _), steps = search(Room("revb", depth=20, waits=1), progress=False)
    assert steps is None
    assert longest == 3
    assert states > 1000


def test_revision_b_tail_places():
    _, _, steps = search(Room("revb", depth=8, waits=1), progress=False)
    assert steps is None


def test_release_1_3_rule_finds_the_waiting_sop():
    _, _, steps = search(Room("1.3", depth=20, waits=1, lossless=False), progress=False)
    assert steps is not None
    room = Room("1.3", depth=20, waits=1, lossless=False)
    state, inputs = steps[-1]
    _, event = room.step(state, inputs)
    assert event["waits_for_room"]
    assert event["head"] == "S"


def test_release_1_3_rule_with_lossless_waits_alone():
    _, _, steps = search(Room("1.3", depth=20, waits=0), progress=False)
    assert steps is not None


def test_room_without_the_expiry_hold_leaves_the_take_unbounded():
    _, (longest, _), steps = search(Room("revb-room", depth=20, waits=1), progress=False)
    assert steps is None
    assert longest >= AGE_CAP


def test_take_follows_start_without_waits_or_expiries():
    _, (longest, _), steps = search(Room("revb", depth=20, waits=0, lossless=False, expiries=False),
                                    progress=False)
    assert steps is None
    assert longest == 0
