"""Checks of the reference model and of the directed cases that the testbench reads."""

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
from ers_model import AmbiguousCase, Config, Model  # noqa: E402


def fates(case, source, cls, steps):
    """Sequence number, fate and rank of the packets of one VC sent in the given steps of a case."""
    return [(packet.seq, packet.fate, packet.rank) for packet in case.model.packets
            if packet.source == source and packet.cls == cls and case.step_of[packet.index] in steps]


def skipped_reads(case, step=None):
    reads = []
    current = 0
    for word in case.words:
        if word >> 56 == cases.OP_STEP:
            current = word & 0xFFFFFFFF
        elif word >> 56 == cases.OP_SKIPPED_AT and step in (None, current):
            reads.append((word >> 16) & 0xFFFF)
    return reads


@pytest.fixture(scope="module", params=cases.CLASS_COUNTS)
def built(request):
    return {case.name: case for case in cases.build_all(request.param)}


# Programs of release 1.3's testbench, with drops into the full release queue in step 15
@pytest.fixture(scope="module", params=cases.CLASS_COUNTS)
def built_eco2(request):
    return {case.name: case for case in cases.build_all(request.param, queue_drops=True)}


@pytest.mark.parametrize("name", ["reorder", "admission", "waiting"])
def test_case_files_match_the_model(built, name):
    case = built[name]
    for suffix, lines in (("stim", case.stimulus_lines()), ("expect", case.expect_lines())):
        path = cases.case_path(name, case.model.classes, suffix)
        with open(path) as handle:
            assert handle.readline().strip() == cases.HEADER, f"{path} does not name its generator"
            assert handle.read().split() == lines, f"{path} is out of date: run python3 model/cases.py"


@pytest.mark.parametrize("name", ["reorder", "admission", "waiting"])
def test_release_13_case_files_match_the_model(built_eco2, name):
    case = built_eco2[name]
    for suffix, lines in (("stim", case.stimulus_lines()), ("expect", case.expect_lines())):
        path = cases.case_path(name, case.model.classes, suffix, cases.ECO2_CASES_DIR)
        with open(path) as handle:
            assert handle.readline().strip() == cases.HEADER, f"{path} does not name its generator"
            assert handle.read().split() == lines, f"{path} is out of date: run python3 model/cases.py"


def test_release_order_within_the_window(built):
    case = built["reorder"]
    ranks = {seq: rank for seq, fate, rank in fates(case, 1, 0, (1, 2)) if fate == "out"}
    assert [ranks[seq] for seq in range(17)] == list(range(17))
    assert [fate for _, fate, _ in fates(case, 1, 0, (1, 2))].count("late") == 2
    assert fates(case, 6, 4, (1,))[0] == (200, "out", 0)


def test_window_overflow(built):
    case = built["reorder"]
    overflow = fates(case, 2, 1, (3,))
    assert [seq for seq, fate, _ in sorted(overflow, key=lambda item: item[2]) if fate == "out"] == \
        [0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12]
    assert overflow[-1] == (1, "late", -1)
    assert all(fate == "out" for _, fate, _ in fates(case, 2, 2, (3,)))
    block = case.blocks[2]
    assert block[5 * 1 + 4] == 2 and block[5 * 2 + 4] == 1


def test_far_overflow_counts_every_lost_number(built):
    case = built["reorder"]
    far = fates(case, 2, 3, (3,))
    assert [seq for seq, fate, _ in sorted(far, key=lambda item: item[2]) if fate == "out"] == \
        [0, 3] + list(range(92, 101))
    assert case.blocks[2][5 * 3 + 4] == 90


def test_gap_timeout_and_expiry_during_a_packet(built):
    case = built["reorder"]
    assert skipped_reads(case)[:6] == [0, 1, 2, 2, 1, 2]
    assert all(fate == "out" for _, fate, _ in fates(case, 3, 1, (5,)))
    assert [seq for seq, _, rank in sorted(fates(case, 3, 1, (5,)), key=lambda item: item[2])] == [0, 1, 2]


def test_gap_on_every_vc(built):
    case = built["reorder"]
    classes = case.model.classes
    blocks = case.blocks
    skipped = [blocks[6][5 * cls + 4] - blocks[5][5 * cls + 4] for cls in range(classes)]
    late = [blocks[6][5 * cls + 3] - blocks[5][5 * cls + 3] for cls in range(classes)]
    assert skipped == [32] * classes and late == [32] * classes
    for later in (7, 8):
        assert [blocks[later][5 * cls + 4] - blocks[later - 1][5 * cls + 4] for cls in range(classes)] == \
            [0] * classes


def test_two_gaps_due_together(built):
    case = built["reorder"]
    before = case.blocks[8]
    assert skipped_reads(case, 10) == [before[5 * 2 + 4] + 1, before[5 * 1 + 4], before[5 * 1 + 4] + 1]


def test_release_then_appends_of_the_class(built):
    case = built["reorder"]
    held = sorted(fates(case, 7, 3, (11,)))
    assert [rank for _, _, rank in held] == sorted(rank for _, _, rank in held)
    assert sum(1 for word in case.words if word >> 56 == cases.OP_AFTER) == 10


def test_sixteen_lost_and_duplicates_in_every_slot(built):
    case = built["reorder"]
    before, after = case.blocks[11], case.blocks[12]
    assert after[5 * 0 + 4] - before[5 * 0 + 4] == 16
    assert after[5 * 1 + 3] - before[5 * 1 + 3] == 8
    assert all(fate == "out" for _, fate, _ in fates(case, 11, 0, (13,)))
    assert sorted(fate for _, fate, _ in fates(case, 12, 1, (13,))) == ["late"] * 8 + ["out"] * 10


def test_new_gap_ages_from_zero(built):
    case = built["reorder"]
    before = case.blocks[12]
    assert skipped_reads(case, 14) == [before[5 * 1 + 4], before[5 * 1 + 4] + 1]


def test_releases_of_a_long_stream_fill_the_release_queue(built):
    case = built["reorder"]
    stream = [packet for packet in case.model.packets if case.step_of[packet.index] == 15]
    assert len(stream) == 3 * 3 * 32 and all(packet.fate == "out" for packet in stream)
    before, after = case.blocks[13], case.blocks[14]
    assert all(after[5 * cls + 4] == before[5 * cls + 4] for cls in range(case.model.classes))


def test_releases_of_release_13_fill_the_release_queue(built_eco2):
    case = built_eco2["reorder"]
    stream = [packet for packet in case.model.packets if case.step_of[packet.index] == 15 and packet.cls < 4]
    assert len(stream) == 5 * 3 * 32 and all(packet.fate == "out" for packet in stream)
    before, after = case.blocks[13], case.blocks[14]
    assert all(after[5 * cls + 4] == before[5 * cls + 4] for cls in range(case.model.classes))


# Packets of class 4 between the releasing SOPs are dropped at admission behind the eight held units of the
# plug; the plug's filler is dropped too, and its number still releases the held packets
def test_drops_meet_the_full_release_queue(built_eco2):
    case = built_eco2["reorder"]
    step = [packet for packet in case.model.packets if case.step_of[packet.index] == 15 and packet.cls == 4]
    plug = [packet for packet in step if packet.source == 31]
    assert [packet.fate for packet in plug] == ["out"] * 8 + ["dropped"]
    for source in range(12):
        assert [packet.fate for packet in step if packet.source == source] == ["dropped", "out"]
    before, after = case.blocks[13], case.blocks[14]
    assert after[5 * 4 + 1] - before[5 * 4 + 1] == 13


def test_pairs_swapped_on_one_vc(built):
    swapped = fates(built["reorder"], 9, 2, (12,))
    assert all(fate == "out" for _, fate, _ in swapped)
    assert [seq for seq, _, _ in sorted(swapped, key=lambda item: item[2])] == sorted(seq for seq, _, _ in swapped)


def test_thresholds_on_back_to_back_packets(built):
    case = built["admission"]
    assert [fate for _, fate, _ in fates(case, 1, 0, (1,))] == ["out"] * 2 + ["dropped"] * 10
    assert [fate for _, fate, _ in fates(case, 2, 1, (1,))] == ["out"] * 13 + ["dropped"] * 3
    assert [fate for _, fate, _ in fates(case, 3, 2, (1,))] == ["out"] * 4 + ["dropped"] * 2


def test_reserve_corner_drops_the_large_lossy_packet(built):
    case = built["admission"]
    assert [fate for _, fate, _ in fates(case, 6, 2, (2,))] == ["dropped"]
    lossless = [packet for packet in case.model.packets if packet.cls == case.model.classes - 1]
    assert len(lossless) == 103
    assert [packet.fate for packet in lossless if packet.fate != "out"] == ["late"]


def test_late_duplicate_ahead_of_a_waiting_lossless_packet(built):
    case = built["admission"]
    lossless = case.model.classes - 1
    assert [fate for _, fate, _ in fates(case, 5, lossless, (3,))] == ["late"]
    assert [fate for _, fate, _ in fates(case, 3, lossless, (3,))] == ["out"]


def test_drop_returns_follow_the_dropped_units(built):
    case = built["admission"]
    classes = case.model.classes
    lane1 = case.blocks[0][5 * classes + 2:]
    assert lane1[1 * classes + 0] == 10
    assert lane1[2 * classes + 1] == 3
    assert lane1[3 * classes + 2] == 32
    assert lane1[4 * classes + 3] == 144


def test_alpha_exponent_above_nine_acts_as_nine(built):
    probe = fates(built["admission"], 10, 1, (4,))
    assert [fate for _, fate, _ in probe] == ["out"] * 45 + ["dropped"]
    clamped = Config()
    clamped.alpha_exp[1] = 15
    assert clamped.alpha(1) == 9


def test_reserve_above_512_leaves_no_shared_space(built):
    case = built["admission"]
    lossless = case.model.classes - 1
    step = [fate for _, fate, _ in fates(case, 12, 0, (5,)) + fates(case, 12, lossless, (5,))]
    assert step == ["dropped", "dropped", "out"]


def test_reserve_stays_exact_after_lossless_frees(built):
    assert [fate for _, fate, _ in fates(built["admission"], 22, 2, (6,))] == ["dropped", "out"]


def test_sop_behind_a_waiting_lossless_packet_fills_its_gap(built):
    case = built["waiting"]
    lossless = case.model.classes - 1
    assert [(seq, fate) for seq, fate, _ in sorted(fates(case, 14, lossless, (2,)), key=lambda item: item[2])] == \
        [(1, "out"), (2, "out")]
    waiting = [packet for packet in case.model.packets if packet.source == 24 and case.step_of[packet.index] == 2]
    assert [packet.fate for packet in waiting] == ["out"]
    before, after = case.blocks
    assert [after[5 * cls + 4] - before[5 * cls + 4] for cls in range(4)] == [1] * 4
    assert after[5 * lossless + 4] - before[5 * lossless + 4] == 4
    assert all(after[5 * cls + 3] == 0 for cls in range(case.model.classes))


def test_held_gap_falls_due_while_the_sop_waits(built):
    """The gap of the waiting SOP is due before any other gap can expire and make room, so an expiry that ignored
    the SOP in the input buffer would act while it waits."""
    case = built["waiting"]
    model = case.model
    lossless = model.classes - 1
    step = [packet for packet in model.packets if case.step_of[packet.index] == 2]
    held_x, first_filler = step[0], step[1]
    pending = sum(1 for packet in step if packet.source != 24) - 1 - 3 * 8
    due_by = held_x.eop[1] + 3 * model.config.gap_timeout + 16 + 2 * pending
    assert (held_x.source, held_x.cls) == (14, lossless)
    assert due_by < first_filler.eop[0] + 2 * model.config.gap_timeout


def _full_of_held_packets(waiting_length):
    config = cases.reorder_config(8)
    config.reserve = 0
    config.alpha_exp = [9] * 8
    config.gap_timeout = 2048
    model = Model(config)
    for source in range(4):
        model.packet(source, source, 0, 64)
    for source in range(8, 13):
        model.packet(source, 7, 0, 64)
    model.drain()
    for source in range(4):
        for seq in range(2, 10):
            model.packet(source, source, seq, 960)
    model.packet(8, 7, 2, 64)
    for source, length in zip(range(9, 13), [512, 512, 512, 448]):
        model.packet(source, 7, 2, length)
    assert model.free == 0
    waiting = model.packet(20, 7, 0, waiting_length)
    return model, waiting


def test_sop_behind_a_longer_waiting_packet_is_refused():
    model, waiting = _full_of_held_packets(64)
    assert waiting.waiting
    model.packet(8, 7, 1, 64)
    assert model.records[8 * 8 + 7].buffered
    model.drain()
    assert model.counters.skipped[7] == 4 and model.counters.late[7] == 0
    model, waiting = _full_of_held_packets(96)
    model.packet(8, 7, 1, 64)
    assert not model.records[8 * 8 + 7].buffered
    with pytest.raises(AmbiguousCase):
        model.drain()


def test_lossy_packet_behind_a_wait_that_expiries_end_is_refused():
    model, waiting = _full_of_held_packets(64)
    model.packet(30, 1, 0, 64)
    with pytest.raises(AmbiguousCase):
        model.drain()


def test_late_duplicate_takes_no_room():
    model = Model(Config())
    model.packet(0, 0, 0, 64)
    late = model.packet(0, 0, 0, 9216)
    assert late.fate == "late" and model.occupancy[0] == 1
    assert model.counters.lane1[0] == 144 and model.counters.admitted[0] == 1


def test_first_packet_of_an_invalid_record_is_in_order():
    model = Model(Config())
    first = model.packet(5, 3, 77, 64)
    second = model.packet(5, 3, 76, 64)
    assert (first.fate, first.rank) == ("out", 0)
    assert second.fate == "late"


def test_timing_that_the_specification_leaves_free_is_refused():
    config = Config()
    config.gap_timeout = 64
    model = Model(config)
    model.packet(0, 0, 0, 64)
    model.packet(0, 0, 2, 64)
    model.idle(140)
    with pytest.raises(AmbiguousCase):
        model.packet(0, 0, 1, 64)


def test_lossless_packet_waits_and_is_never_dropped():
    config = Config()
    config.lossless[7] = True
    config.alpha_exp = [9] * 8
    model = Model(config)
    model.tx(0)
    for cls in range(7):
        for seq in range(5 if cls < 6 else 1):
            model.packet(1, cls, seq, 1024)
    assert model.free == 16
    waiting = model.packet(2, 7, 0, 2048)
    assert waiting.fate is None and waiting.waiting
    model.tx(100)
    assert waiting.fate == "out" and model.counters.dropped[7] == 0


def test_class_out_of_range_is_refused():
    with pytest.raises(ValueError):
        Model(Config(6)).packet(0, 6, 0, 64)
