"""Tests of the reference model against the interface specification."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.rre_model import (  # noqa: E402
    ABORTED, DONE, ERROR, HTRANS_BUSY, HTRANS_IDLE, ISSUED, OKAY, QUARANTINED, FREE, ACTIVE, ENDED,
    REGISTER_ADDRESSES as ADDRESS, Completion, Descriptor, Issue, Placement, Range, RreModel,
    make_id, split_id,
)


def started(quarantine=128, **options):
    model = RreModel(**options)
    model.advance_ticks(8 * 128)
    assert not model.issue_hold_active()
    model.write_register(ADDRESS["QUARANTINE"], quarantine)
    return model


def deliver(model, request_id, segments):
    return [model.descriptor(request_id, segment) for segment in segments]


def row_of(model, request_id):
    slice_index, row, _ = split_id(request_id)
    return model.slices[slice_index].rows[row]


def fill_all_rows(model, last=7, timeout=10000):
    identities = []
    while model.issue_ready():
        identities.append(model.issue(0, last, timeout))
    return identities


def kinds(records):
    return [record.kind for record in records]


# Records and registers

def test_record_fields_pack_at_their_bits():
    descriptor = Descriptor(0xABC, 0x55, buffer=0x1234_5678_9ABC_DEF0, path=0x2A)
    data = descriptor.pack()
    assert data & 0xFFF == 0xABC
    assert data >> 12 & 0x7F == 0x55
    assert data >> 25 == 0x1234_5678_9ABC_DEF0
    assert Descriptor.unpack(data) == descriptor

    placement = Placement(0x3FF_FFFF_FFFF, 0x801, 127, out_of_range=True, buffer=7)
    data = placement.pack()
    assert data >> 42 & 0xFFF == 0x801
    assert data >> 61 & 7 == 0b100
    assert data >> 64 == 7
    assert Placement.unpack(data) == placement

    issue = Issue(0x123_4567_89AB, 99, 0x3FFF, 0xBEEF)
    assert Issue.unpack(issue.pack()) == issue
    assert issue.pack() >> 63 & 1 == 0

    completion = Completion(ABORTED, 0xFFF, 0, 3)
    assert completion.pack() == 2 | 0xFFF << 2 | 3 << 30
    assert Completion.unpack(completion.pack()) == completion

    missing = Range(0x401, 10, 127)
    assert missing.pack() == 0x401 | 10 << 12 | 127 << 19
    assert Range.unpack(missing.pack()) == missing


def test_registers_reset_values_and_access_rules():
    model = RreModel()
    assert model.ahb_read(ADDRESS["ID"]) == (OKAY, 0x5252_0001)
    assert model.ahb_read(ADDRESS["STATUS"]) == (OKAY, 1)
    expected = {"TICK_DIV": 799, "QUARANTINE": 128, "REARM": 1000, "MAX_REISSUE": 3, "SWEEP_WAIT": 16}
    for name, value in expected.items():
        assert model.ahb_read(ADDRESS[name]) == (OKAY, value)
    for address in range(0x020, 0x044, 4):
        assert model.ahb_read(address) == (OKAY, 0)

    # read-only, unmapped and unlisted bits
    assert model.ahb_write(ADDRESS["ID"], 0) == OKAY
    assert model.ahb_read(ADDRESS["ID"])[1] == 0x5252_0001
    assert model.ahb_write(0x01C, 0xFFFF_FFFF) == OKAY
    assert model.ahb_read(0x01C) == (OKAY, 0)
    assert model.ahb_read(0xFFC) == (OKAY, 0)
    assert model.ahb_write(ADDRESS["MAX_REISSUE"], 0xFFFF_FFFE) == OKAY
    assert model.ahb_read(ADDRESS["MAX_REISSUE"])[1] == 2
    model.ahb_write(ADDRESS["QUARANTINE"], 0xFFFF_FFFF)
    assert model.ahb_read(ADDRESS["QUARANTINE"])[1] == 0x3FFF

    # transfers that do not reach the core
    assert model.ahb_transfer(ADDRESS["REARM"], write=True, data=5, size=1) == (ERROR, 0)
    assert model.ahb_transfer(ADDRESS["REARM"] + 2) == (ERROR, 0)
    assert model.ahb_transfer(ADDRESS["REARM"], write=True, data=5, trans=HTRANS_IDLE) == (OKAY, 0)
    assert model.ahb_transfer(ADDRESS["REARM"], write=True, data=5, trans=HTRANS_BUSY) == (OKAY, 0)
    assert model.ahb_transfer(ADDRESS["REARM"], write=True, data=5, selected=False) == (OKAY, 0)
    assert model.ahb_read(ADDRESS["REARM"])[1] == 1000


def test_counters_count_every_slice_wrap_and_clear_on_any_write():
    model = started()
    identities = [model.issue(0, 0, 100) for _ in range(4)]
    for request_id in identities:
        model.descriptor(request_id, 0)
        model.descriptor(request_id, 0)
    assert model.ahb_read(ADDRESS["ISSUED"])[1] == 4
    assert model.ahb_read(ADDRESS["DESCRIPTORS"])[1] == 8
    assert model.ahb_read(ADDRESS["DONE"])[1] == 4
    assert model.ahb_read(ADDRESS["STALE"])[1] == 4

    # any value clears, and reading does not
    assert model.ahb_write(ADDRESS["DESCRIPTORS"], 0x1234) == OKAY
    assert model.ahb_read(ADDRESS["DESCRIPTORS"])[1] == 0
    assert model.ahb_read(ADDRESS["DONE"])[1] == 4

    model.counters["RANGES"] = 0xFFFF_FFFF
    model.count("RANGES")
    assert model.ahb_read(ADDRESS["RANGES"])[1] == 0

    # an event in the clearing write's cycle is lost
    model.descriptor(identities[0], 0)
    model.ahb_write(ADDRESS["STALE"], 0)
    assert model.ahb_read(ADDRESS["STALE"])[1] == 0


def test_tick_is_tick_div_plus_one_cycles_and_a_change_waits_for_the_next_tick():
    model = RreModel()
    model.run_cycles(799)
    assert model.time_base == 0
    model.run_cycles(1)
    assert model.time_base == 1

    # 800 cycles of 1.25 ns make the 1 us tick
    assert 800 * 1.25e-9 == pytest.approx(1e-6)

    model.run_cycles(400)
    model.ahb_write(ADDRESS["TICK_DIV"], 9)
    model.run_cycles(399)
    assert model.time_base == 1
    model.run_cycles(1)
    assert model.time_base == 2
    model.run_cycles(10)
    assert model.time_base == 3
    assert model.ahb_read(ADDRESS["STATUS"])[1] >> 16 == 3


# Issue

def test_issue_rotates_over_slices_and_rows():
    model = started()
    identities = [model.issue(0x1000 * number, 3, 100, tag=number) for number in range(6)]
    assert [split_id(request_id) for request_id in identities] == [
        (0, 0, 1), (1, 0, 1), (2, 0, 1), (3, 0, 1), (0, 1, 1), (1, 1, 1)]

    records = model.accept_all_completions()
    assert records == [Completion(ISSUED, request_id, number, 0)
                       for number, request_id in enumerate(identities)]


def test_row_choice_continues_after_the_last_row_given_out():
    model = started(quarantine=0, rows=64)
    first = fill_all_rows(model, last=0)
    assert len(first) == 4 * 64
    assert not model.issue_ready()
    assert model.issue(0, 0, 100) is None

    # free rows 0 and 5 of slice 1, the pointer there is on row 63
    model.descriptor(make_id(1, 5, 1), 0)
    model.descriptor(make_id(1, 0, 1), 0)
    model.accept_all_placements()
    model.accept_all_completions()
    assert model.sweep_pass() == {(1, 0): "freed", (1, 5): "freed"}
    assert model.free_rows(1) == [0, 5]

    assert model.issue(0, 0, 100) == make_id(1, 0, 2)
    assert model.issue(0, 0, 100) == make_id(1, 5, 2)
    assert model.issue(0, 0, 100) is None


def test_slice_choice_starts_after_the_slice_chosen_last():
    model = started(quarantine=0, rows=64)
    fill_all_rows(model, last=0)
    model.accept_all_completions()

    # the last issue went to slice 3; free a row in slices 0 and 2
    model.descriptor(make_id(2, 7, 1), 0)
    model.descriptor(make_id(0, 9, 1), 0)
    model.accept_all_placements()
    model.accept_all_completions()
    model.sweep_pass()
    assert split_id(model.issue(0, 0, 100))[0] == 0
    assert split_id(model.issue(0, 0, 100))[0] == 2


def test_rows_beyond_rows_parameter_are_stale():
    model = started(rows=64)
    record = model.descriptor(make_id(0, 100, 1), 0)
    assert record.stale


# Descriptors and placements

def test_descriptor_outcomes_and_flag_priority():
    model = started()
    request_id = model.issue((1 << 42) - 2, 3, 100)

    first = model.descriptor(request_id, 1, buffer=0xAA)
    assert first == Placement(((1 << 42) - 2 + 1) & ((1 << 42) - 1), request_id, 1, buffer=0xAA)
    second = model.descriptor(request_id, 3)
    assert second.host_address == 1
    assert model.descriptor(request_id, 1).duplicate
    assert model.descriptor(request_id, 4).out_of_range
    assert model.descriptor(request_id, 4).out_of_range

    wrong_generation = request_id ^ 1
    record = model.descriptor(wrong_generation, 9)
    assert record.stale and not record.out_of_range
    assert record.host_address == 0

    assert [placement.flagged for placement in model.pending_placements(0)] == [
        False, False, True, True, True, True]
    assert row_of(model, request_id).state == ACTIVE


def test_done_record_and_quarantine_then_free():
    model = started(quarantine=20)
    request_id = model.issue(0x4000, 2, 100)
    deliver(model, request_id, [2, 0, 1])
    assert row_of(model, request_id).state == ENDED

    model.accept_all_placements()
    assert kinds(model.accept_all_completions()) == [ISSUED, DONE]
    assert row_of(model, request_id).state == QUARANTINED

    model.advance_ticks(19)
    assert model.sweep_visit(0, 0) == "idle"
    model.advance_ticks(1)
    assert model.sweep_visit(0, 0) == "freed"
    assert row_of(model, request_id).state == FREE


def test_quarantine_runs_from_the_acceptance_of_the_end_record():
    model = started(quarantine=20)
    request_id = model.issue(0, 0, 100)
    model.descriptor(request_id, 0)
    model.accept_all_placements()
    assert model.accept_completion() == Completion(ISSUED, request_id)

    # done record held back at cpl, past a wrap of the time base
    for _ in range(4):
        model.advance_ticks(10000)
        assert model.sweep_pass() == {}
        assert 0 not in model.free_rows(0)
    assert row_of(model, request_id).state == ENDED
    assert model.descriptor(request_id, 0).stale

    # the QUARANTINE in force at the acceptance sets the end
    assert model.ahb_write(ADDRESS["QUARANTINE"], 5) == OKAY
    assert model.accept_completion() == Completion(DONE, request_id)
    quarantine_end = (model.time_base + 5) & 0x7FFF
    assert row_of(model, request_id).state == QUARANTINED
    assert row_of(model, request_id).end == quarantine_end

    # a later write leaves the running quarantine alone
    assert model.ahb_write(ADDRESS["QUARANTINE"], 1000) == OKAY
    assert row_of(model, request_id).end == quarantine_end
    model.advance_ticks(4)
    assert model.sweep_visit(0, 0) == "idle"
    model.advance_ticks(1)
    assert model.sweep_visit(0, 0) == "freed"
    assert 0 in model.free_rows(0)


# Deadlines and reissue

def test_expiry_ranges_run_to_segment_127_in_a():
    model = started()
    request_id = model.issue(0, 9, 5)
    deliver(model, request_id, [0, 1, 2, 3, 4, 6, 7, 8, 9])
    model.advance_ticks(5)
    assert model.sweep_visit(0, 0) == "expired"
    assert model.accept_all_ranges() == [Range(request_id, 5, 5), Range(request_id, 10, 127)]
    assert row_of(model, request_id).end == (model.time_base + 1000) & 0x7FFF


@pytest.mark.parametrize("stepping", ["B", "C"])
def test_expiry_ranges_clip_at_the_last_segment_from_b_on(stepping):
    model = started(stepping=stepping)
    request_id = model.issue(0, 9, 5)
    deliver(model, request_id, [0, 1, 2, 3, 4, 6, 7, 8, 9])
    model.advance_ticks(5)
    model.sweep_visit(0, 0)
    assert model.accept_all_ranges() == [Range(request_id, 5, 5)]

    other = model.issue(0, 127, 0)
    deliver(model, other, range(1, 127, 2))
    model.sweep_visit(1, 0)
    ranges = model.accept_all_ranges()
    assert ranges[0] == Range(other, 0, 0)
    assert ranges[-1] == Range(other, 126, 127)
    assert len(ranges) == 64


# Ranges of the B stepping's examples: (last segment, missing segments, A ranges, B ranges)
B_EXAMPLES = [
    (9, [5], [(5, 5), (10, 127)], [(5, 5)]),
    (9, [2, 3, 7], [(2, 3), (7, 7), (10, 127)], [(2, 3), (7, 7)]),
    (9, [8, 9], [(8, 127)], [(8, 9)]),
    (40, list(range(41)), [(0, 127)], [(0, 40)]),
    (127, [3] + list(range(100, 128)), [(3, 3), (100, 127)], [(3, 3), (100, 127)]),
    (127, list(range(128)), [(0, 127)], [(0, 127)]),
    (0, [0], [(0, 127)], [(0, 0)]),
]


@pytest.mark.parametrize("stepping", ["A", "B", "C"])
@pytest.mark.parametrize("last, missing, in_a, in_b", B_EXAMPLES)
def test_ranges_of_the_stepping_examples(stepping, last, missing, in_a, in_b):
    model = started(stepping=stepping)
    request_id = model.issue(0, last, 3)
    deliver(model, request_id, [s for s in range(last + 1) if s not in missing])
    model.advance_ticks(3)
    assert model.sweep_visit(0, 0) == "expired"
    expected = in_a if stepping == "A" else in_b
    assert model.accept_all_ranges() == [Range(request_id, first, end) for first, end in expected]
    assert model.counters["RANGES"] == len(expected)
    assert model.counters["EXPIRIES"] == 1


@pytest.mark.parametrize("stepping", ["B", "C"])
def test_one_segment_request_gets_range_0_to_0_at_every_expiry_from_b_on(stepping):
    model = started(stepping=stepping)
    request_id = model.issue(0, 0, 2)
    model.advance_ticks(2)
    for _ in range(3):
        assert model.sweep_visit(0, 0) == "expired"
        assert model.accept_all_ranges() == [Range(request_id, 0, 0)]
        model.advance_ticks(1000)
    assert model.sweep_visit(0, 0) == "aborted"
    model.accept_all_placements()
    assert model.accept_all_completions()[1] == Completion(ABORTED, request_id, 0, 3)
    assert model.counters["RANGES"] == 3


@pytest.mark.parametrize("stepping", ["B", "C"])
def test_rearm_at_once_when_nothing_up_to_the_last_segment_is_missing(stepping):
    # Not reachable through the ports, since such a request is done: the guard alone is tested.
    model = started(stepping=stepping)
    request_id = model.issue(0, 3, 2)
    row_of(model, request_id).bits = 0b1111
    model.advance_ticks(2)
    assert model.sweep_visit(0, 0, drain=False) == "expired"
    assert model.range_candidates() == []
    assert row_of(model, request_id).reissue_count == 1
    assert row_of(model, request_id).end == (model.time_base + 1000) & 0x7FFF


@pytest.mark.parametrize("stepping, waiting", [("A", 6), ("B", 5), ("C", 5)])
def test_records_waiting_for_a_lane_held_low(stepping, waiting):
    model = started(stepping=stepping)
    request_id = model.issue(0, 127, 1000)
    made = 0
    while model.placement_room(0):
        model.descriptor(request_id, made)
        made += 1
    assert made == waiting
    model.accept_placement(0)
    assert model.placement_room(0) == 1


# Sweep row time while descriptors stream

@pytest.mark.parametrize("stepping, cycles", [("A", 5), ("B", 5), ("C", 4)])
def test_read_row_at_sweep_wait_zero_takes_4_cycles_only_in_c(stepping, cycles):
    model = started(stepping=stepping)
    assert model.ahb_write(ADDRESS["SWEEP_WAIT"], 0) == OKAY
    assert model.sweep_row_cycles() == cycles
    assert model.sweep_pass_cycles() == 128 * cycles


def test_c_tells_itself_from_b_by_the_row_time_alone():
    b_model = started(stepping="B")
    c_model = started(stepping="C")
    for model in (b_model, c_model):
        model.write_register(ADDRESS["SWEEP_WAIT"], 0)
    assert c_model.sweep_row_cycles() == b_model.sweep_row_cycles() - 1
    assert c_model.placement_room(0) == b_model.placement_room(0)


@pytest.mark.parametrize("stepping", ["A", "B", "C"])
@pytest.mark.parametrize("sweep_wait", [1, 2, 16, 255])
def test_read_row_takes_sweep_wait_plus_4_from_1_up(stepping, sweep_wait):
    model = started(stepping=stepping, rows=64)
    model.write_register(ADDRESS["SWEEP_WAIT"], sweep_wait)
    assert model.sweep_row_cycles() == sweep_wait + 4
    assert model.sweep_pass_cycles() == 64 * (sweep_wait + 4)


def test_row_time_follows_the_register_at_reset_and_after_writes():
    model = started(stepping="C")
    assert model.sweep_row_cycles() == 20
    model.write_register(ADDRESS["SWEEP_WAIT"], 0x100)
    assert model.sweep_row_cycles() == 4
    model.core_reset()
    assert model.sweep_row_cycles() == 20


def test_only_steppings_a_b_and_c_are_known():
    with pytest.raises(ValueError):
        RreModel(stepping="D")


def test_abort_after_max_reissue_expiries():
    model = started(quarantine=4)
    request_id = model.issue(0, 3, 10)
    model.descriptor(request_id, 0)

    for number in range(3):
        model.advance_ticks(10 if number == 0 else 1000)
        assert model.sweep_visit(0, 0) == "expired"
        assert model.accept_all_ranges() == [Range(request_id, 1, 127)]
    model.advance_ticks(1000)
    assert model.sweep_visit(0, 0) == "aborted"
    assert model.range_candidates() == []

    model.accept_all_placements()
    assert model.accept_all_completions()[1] == Completion(ABORTED, request_id, 0, 3)
    assert model.counters["EXPIRIES"] == 3
    assert model.counters["RANGES"] == 3
    assert model.counters["ABORTED"] == 1


def test_max_reissue_zero_aborts_at_the_first_expiry():
    model = started()
    model.write_register(ADDRESS["MAX_REISSUE"], 0)
    request_id = model.issue(0, 3, 0)
    assert model.sweep_visit(0, 0) == "aborted"
    assert model.accept_all_completions() == [
        Completion(ISSUED, request_id), Completion(ABORTED, request_id, 0, 0)]


def test_done_record_carries_the_reissue_count():
    model = started()
    request_id = model.issue(0, 1, 1)
    model.advance_ticks(1)
    model.sweep_visit(0, 0)
    deliver(model, request_id, [0, 1])
    model.accept_all_placements()
    assert model.accept_all_completions()[1] == Completion(DONE, request_id, 0, 1)


# Where requests meet

def test_meet_two_descriptors_to_one_segment_back_to_back():
    model = started()
    request_id = model.issue(0, 7, 100)
    first = model.descriptor(request_id, 3)
    second = model.descriptor(request_id, 3, back_to_back=True)
    assert not first.flagged
    assert second.duplicate


@pytest.mark.parametrize("order", [(0, 1), (1, 0)])
def test_meet_one_segment_on_two_lanes_in_one_cycle(order):
    model = started()
    request_id = model.issue(0, 7, 100)
    buffers = (0x100, 0x200)
    records = [model.descriptor(request_id, 3, buffer=buffers[lane], back_to_back=True) for lane in order]
    assert not records[0].flagged
    assert records[1].duplicate
    assert records[0].buffer == buffers[order[0]]


@pytest.mark.parametrize("back_to_back, flag", [(True, "duplicate"), (False, "stale")])
def test_meet_duplicate_right_behind_the_completing_segment(back_to_back, flag):
    model = started()
    request_id = model.issue(0, 5, 100)
    deliver(model, request_id, [0, 1, 2, 3, 4])
    completing = model.descriptor(request_id, 5)
    behind = model.descriptor(request_id, 5, back_to_back=back_to_back)
    assert not completing.flagged
    assert getattr(behind, flag)
    assert model.counters["DONE"] == 1

    model.accept_all_placements()
    assert kinds(model.accept_all_completions()) == [ISSUED, DONE]


def test_meet_descriptor_after_its_request_completed_is_stale():
    model = started()
    request_id = model.issue(0, 0, 100)
    model.descriptor(request_id, 0)
    later = model.descriptor(request_id, 0)
    assert later.stale and later.host_address == 0


def test_meet_descriptor_after_its_request_was_aborted_is_stale():
    model = started()
    model.write_register(ADDRESS["MAX_REISSUE"], 0)
    request_id = model.issue(0, 3, 2)
    model.advance_ticks(2)
    assert model.sweep_visit(0, 0) == "aborted"
    assert model.descriptor(request_id, 0).stale


def test_meet_segment_merged_before_the_expiry_decision_drops_the_expiry():
    model = started()
    request_id = model.issue(0, 3, 2)
    model.advance_ticks(2)
    model.sweep_read(0, 0)
    record = model.descriptor(request_id, 1)
    assert model.sweep_decide(0) == "skipped"
    assert not record.flagged
    assert model.range_candidates() == []
    assert row_of(model, request_id).reissue_count == 0
    assert model.counters["EXPIRIES"] == 0

    # next pass expires it with the segment counted
    assert model.sweep_visit(0, 0) == "expired"
    assert model.accept_all_ranges() == [Range(request_id, 0, 0), Range(request_id, 2, 127)]


def test_meet_segment_after_the_expiry_decision_counts_for_the_request():
    model = started()
    request_id = model.issue(0, 1, 2)
    model.descriptor(request_id, 0)
    model.advance_ticks(2)
    assert model.sweep_visit(0, 0) == "expired"
    record = model.descriptor(request_id, 1)
    assert not record.flagged
    assert row_of(model, request_id).state == ENDED
    model.accept_all_placements()
    assert model.accept_all_completions()[1] == Completion(DONE, request_id, 0, 1)


@pytest.mark.parametrize("moment", ["before read", "between read and decision", "after decision"])
def test_meet_final_segment_and_the_sweep_on_the_last_expiry(moment):
    model = started()
    model.write_register(ADDRESS["MAX_REISSUE"], 0)
    request_id = model.issue(0, 1, 3)
    model.descriptor(request_id, 0)
    model.advance_ticks(3)

    if moment == "before read":
        record = model.descriptor(request_id, 1)
        model.sweep_visit(0, 0)
    elif moment == "between read and decision":
        model.sweep_read(0, 0)
        record = model.descriptor(request_id, 1)
        assert model.sweep_decide(0) == "skipped"
    else:
        assert model.sweep_visit(0, 0) == "aborted"
        record = model.descriptor(request_id, 1)

    model.accept_all_placements()
    ends = [record.kind for record in model.accept_all_completions() if record.kind != ISSUED]
    if moment == "after decision":
        assert record.stale
        assert ends == [ABORTED]
    else:
        assert not record.flagged
        assert ends == [DONE]
    assert model.counters["DONE"] + model.counters["ABORTED"] == 1


def test_meet_old_segment_after_its_row_was_reused_is_stale():
    model = started(quarantine=0, rows=64)
    old = fill_all_rows(model, last=1)[0]
    model.descriptor(old, 0)
    model.descriptor(old, 1)
    model.accept_all_placements()
    model.accept_all_completions()
    model.sweep_visit(0, 0)
    new = model.issue(0x8000, 1, 100)
    assert split_id(new)[:2] == split_id(old)[:2] and new != old

    late = model.descriptor(old, 0)
    assert late.stale
    assert row_of(model, new).bits == 0


def reuse_one_row(model, lives):
    """Give row 0 of slice 0 to one request after another, freeing it at the earliest sweep."""
    identities = [model.issue(0, 0, 10000)]
    fill_all_rows(model, last=0)
    for _ in range(lives):
        model.descriptor(identities[-1], 0)
        model.accept_all_placements()
        model.accept_all_completions()
        while model.sweep_visit(0, 0) != "freed":
            model.advance_ticks(1)
        identities.append(model.issue(0, 0, 10000))
    return identities


def test_meet_old_segment_after_eight_reuses_is_placed_without_quarantine():
    model = started(quarantine=0, rows=64)
    start = model.time_base
    identities = reuse_one_row(model, 8)
    assert identities[8] == identities[0]
    assert model.time_base == start

    # a segment of the first life lands in the ninth
    late = model.descriptor(identities[0], 0)
    assert not late.flagged


def test_meet_eight_lives_of_a_row_take_eight_quarantines():
    model = started(rows=64)
    start = model.time_base
    identities = reuse_one_row(model, 8)
    assert identities[8] == identities[0]
    assert model.time_base - start >= 8 * 128

    # the reset QUARANTINE of 128 ticks of 1 us covers a 1 ms lifetime
    assert (model.time_base - start) * 1e-6 >= 1e-3


def test_meet_issue_while_no_slice_has_a_free_row_waits():
    model = started(quarantine=0, rows=64)
    identities = fill_all_rows(model, last=0)
    assert model.issue(0, 0, 100) is None
    assert model.counters["ISSUED"] == 256

    model.descriptor(identities[10], 0)
    assert not model.issue_ready()
    model.accept_all_placements()
    model.accept_all_completions()
    model.sweep_pass()
    assert model.issue_ready()
    assert split_id(model.issue(0, 0, 100))[:2] == split_id(identities[10])[:2]


def test_meet_many_rows_expiring_while_reissue_is_held():
    model = started()
    identities = [model.issue(0, 127, 4) for _ in range(5)]
    for request_id in identities:
        deliver(model, request_id, range(0, 128, 2))
    model.advance_ticks(4)

    assert len(model.sweep_pass()) == 5
    assert model.counters["RANGES"] == 320

    # descriptors keep flowing meanwhile
    assert not model.descriptor(identities[0], 1).flagged

    ranges = model.accept_all_ranges()
    assert len(ranges) == 320
    for request_id in identities:
        mine = [(item.first, item.last) for item in ranges if item.request_id == request_id]
        assert mine == [(segment, segment) for segment in range(1, 128, 2)]


@pytest.mark.parametrize("taken_before_reset", [False, True])
def test_meet_ahb_write_while_the_core_reset_pulses(taken_before_reset):
    model = RreModel()
    access = model.ahb_start(ADDRESS["REARM"], write=True, data=77)
    if taken_before_reset:
        model.ahb_core_take()
    model.core_reset()
    model.ahb_finish()
    assert access.response == ERROR
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 1000)


def test_meet_ahb_write_before_the_core_reset_is_done_once():
    model = RreModel()
    assert model.ahb_write(ADDRESS["REARM"], 77) == OKAY
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 77)
    model.core_reset()
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 1000)


# Design review cases

def test_dr1_duplicate_and_out_of_range_behind_completion_with_the_row_reused_at_once():
    model = started(quarantine=0, rows=64)
    first = fill_all_rows(model, last=5)[0]
    deliver(model, first, [0, 1, 2, 3, 4])
    assert not model.descriptor(first, 5).flagged
    assert model.descriptor(first, 5, back_to_back=True).duplicate
    model.accept_all_placements()
    records = model.accept_all_completions()

    # the row is freed and reused at once
    assert model.sweep_visit(0, 0) == "freed"
    second = model.issue(0, 5, 10000)
    assert split_id(second)[:2] == (0, 0)
    assert model.descriptor(first, 5).stale

    deliver(model, second, [0, 1, 2, 3, 4])
    assert not model.descriptor(second, 5).flagged
    assert model.descriptor(second, 9, back_to_back=True).out_of_range
    assert model.descriptor(second, 2).stale
    assert model.counters["DONE"] == 2

    model.accept_all_placements()
    records += model.accept_all_completions()
    ends = [record for record in records if record.kind != ISSUED]
    assert ends == [Completion(DONE, first), Completion(DONE, second)]


def test_dr2_back_to_back_descriptors_keep_their_own_context_while_other_rows_expire():
    model = started()
    expiring = model.issue(0x9000, 127, 0)
    model.issue(0x7000, 127, 0)
    model.issue(0x5000, 127, 0)
    model.issue(0x3000, 127, 0)
    request_id = model.issue(0x1000, 3, 10000)
    assert split_id(expiring)[:2] == (0, 0)
    assert split_id(request_id)[:2] == (0, 1)

    records = [model.descriptor(request_id, 0)]
    assert model.sweep_visit(0, 0) == "expired"
    records.append(model.descriptor(request_id, 2, back_to_back=True))
    assert model.sweep_visit(1, 0) == "expired"
    records.append(model.descriptor(request_id, 5, back_to_back=True))
    records.append(model.descriptor(request_id, 1, back_to_back=True))

    # placements held back meanwhile
    assert [record.host_address for record in records] == [0x1000, 0x1002, 0x1005, 0x1001]
    assert [record.out_of_range for record in records] == [False, False, True, False]
    assert model.pending_placements(0) == records
    assert model.accept_all_placements() == records


def test_dr3_fresh_row_expires_without_the_old_request_bits():
    model = started(quarantine=0, rows=64)
    old = fill_all_rows(model, last=3)[0]
    deliver(model, old, [0, 1, 2, 3])
    model.accept_all_placements()
    model.accept_all_completions()
    model.sweep_visit(0, 0)
    new = model.issue(0, 63, 0)
    assert split_id(new)[:2] == (0, 0)
    assert model.sweep_visit(0, 0) == "expired"
    assert model.accept_all_ranges() == [Range(new, 0, 127)]


def test_dr4_delayed_segment_after_its_reissue_and_the_row_reuse_is_stale():
    model = started(quarantine=1, rows=64)
    request_id = fill_all_rows(model, last=3, timeout=5)[0]
    deliver(model, request_id, [0, 1, 3])
    model.advance_ticks(5)
    assert model.sweep_visit(0, 0) == "expired"
    assert model.accept_range() == Range(request_id, 2, 2)

    # the reissued copy completes it
    assert not model.descriptor(request_id, 2).flagged
    model.accept_all_placements()
    model.accept_all_completions()
    model.advance_ticks(1)
    assert model.sweep_visit(0, 0) == "freed"
    reused = model.issue(0, 3, 100)
    assert split_id(reused)[:2] == (0, 0)

    late = model.descriptor(request_id, 2)
    assert late.stale
    assert row_of(model, reused).bits == 0


def test_dr5_resets_around_ahb_accesses():
    model = RreModel()

    # core in reset
    model.assert_core_reset()
    assert model.ahb_write(ADDRESS["REARM"], 5) == ERROR
    assert model.ahb_read(ADDRESS["ID"]) == (ERROR, 0)
    assert model.issue(0, 0, 0) is None
    assert model.descriptor(make_id(0, 0, 1), 0) is None
    model.release_core_reset()

    # first access after the core reset
    assert model.ahb_read(ADDRESS["ID"]) == (OKAY, 0x5252_0001)
    assert model.ahb_write(ADDRESS["REARM"], 5) == OKAY

    # fabric reset before the core takes a write
    access = model.ahb_start(ADDRESS["REARM"], write=True, data=6)
    model.fabric_reset()
    assert access.abandoned and access.response is None
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 5)

    # fabric reset after the core took it
    access = model.ahb_start(ADDRESS["REARM"], write=True, data=7)
    model.ahb_core_take()
    model.fabric_reset()
    assert model.ahb_finish() is None
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 7)

    # fabric side in reset
    model.assert_fabric_reset()
    assert model.ahb_write(ADDRESS["REARM"], 8) == OKAY
    model.release_fabric_reset()
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 7)

    # both resets overlapping
    model.assert_fabric_reset()
    model.assert_core_reset()
    model.release_fabric_reset()
    assert model.ahb_read(ADDRESS["REARM"]) == (ERROR, 0)
    model.release_core_reset()
    assert model.ahb_read(ADDRESS["REARM"]) == (OKAY, 1000)


def test_dr5_core_reset_clears_rows_records_and_counters():
    model = started()
    request_id = model.issue(0, 3, 0)
    model.descriptor(request_id, 0)
    model.sweep_visit(0, 0)
    model.core_reset()
    assert model.completion_candidates() == []
    assert model.range_candidates() == []
    assert model.pending_placements(0) == []
    assert model.counters == dict.fromkeys(model.counters, 0)
    assert model.time_base == 0
    assert all(len(model.free_rows(index)) == 128 for index in range(4))


@pytest.mark.parametrize("timeout", [0, 5000, 16383])
def test_dr6_expiry_across_the_time_base_wrap(timeout):
    model = started()
    model.advance_ticks(30000 - model.time_base)
    request_id = model.issue(0, 3, timeout)
    deadline = (30000 + timeout) % (1 << 15)
    assert row_of(model, request_id).end == deadline
    if timeout == 5000:
        assert deadline == 2232

    if timeout:
        assert model.sweep_visit(0, 0) == "idle"
        model.advance_ticks(timeout - 1)
        assert model.time_base == (deadline - 1) % (1 << 15)
        assert model.sweep_visit(0, 0) == "idle"
        model.advance_ticks(1)
    assert model.sweep_visit(0, 0) == "expired"
    assert model.counters["ABORTED"] == 0

    # re-armed from the time of the write back
    assert row_of(model, request_id).end == (model.time_base + 1000) % (1 << 15)
    model.advance_ticks(999)
    assert model.sweep_visit(0, 0) == "idle"


def test_dr6_a_visit_later_than_two_to_the_fourteen_ticks_misses_the_expiry():
    model = started()
    request_id = model.issue(0, 3, 10)
    model.advance_ticks(10 + (1 << 14))
    assert model.sweep_visit(0, 0) == "idle"
    assert row_of(model, request_id).state == ACTIVE


def test_dr7_ranges_held_at_reissue_are_kept_and_descriptors_flow():
    model = started()
    identities = [model.issue(0, 127, 1) for _ in range(8)]
    for request_id in identities:
        deliver(model, request_id, range(0, 128, 2))
    model.advance_ticks(1)

    model.sweep_visit(0, 0, drain=False)
    with pytest.raises(RuntimeError):
        model.sweep_read(0, 1)
    accepted = model.descriptor(identities[4], 1)
    assert not accepted.flagged
    model.drain_extraction(0)
    model.sweep_pass()

    ranges = model.accept_all_ranges()
    assert model.counters["RANGES"] == len(ranges) == 8 * 64 - 1
    assert len(set(ranges)) == len(ranges)
    assert model.accept_range() is None


# Second review cases

def test_done_record_waits_for_the_last_placement_to_be_accepted():
    model = started()
    request_id = model.issue(0, 2, 100)
    deliver(model, request_id, [0, 1, 2])
    assert model.accept_completion() == Completion(ISSUED, request_id)

    model.accept_placement(0)
    model.accept_placement(0)
    assert model.completion_candidates() == []
    assert model.accept_completion() is None
    with pytest.raises(ValueError):
        model.accept_completion(Completion(DONE, request_id))

    model.accept_placement(0)
    assert model.accept_completion() == Completion(DONE, request_id)


def test_records_of_different_slices_leave_in_a_free_order():
    model = started()
    first = model.issue(0, 0, 100)
    second = model.issue(0, 0, 100)
    model.descriptor(first, 0)
    model.descriptor(second, 0)
    model.accept_all_placements()
    model.accept_completion()
    model.accept_completion()
    assert model.accept_completion(Completion(DONE, second)) == Completion(DONE, second)
    assert model.accept_completion() == Completion(DONE, first)


def test_no_issue_for_eight_quarantines_after_a_core_reset():
    model = started()
    before = model.issue(0, 3, 100)
    model.core_reset()

    assert model.ahb_read(ADDRESS["STATUS"]) == (OKAY, 1)
    model.run_cycles(8 * 128 * 800 - 1)
    assert model.issue_hold_active()
    assert not model.issue_ready()
    assert model.descriptor(before, 0).stale

    model.run_cycles(1)
    assert not model.issue_hold_active()
    assert model.ahb_read(ADDRESS["STATUS"]) == (OKAY, 1024 << 16)

    # generations restart, so the same ID comes back
    assert model.issue(0, 3, 100) == before


def test_issue_hold_follows_a_quarantine_written_during_it():
    model = RreModel()
    model.advance_ticks(100)
    assert model.issue_hold_active()
    model.ahb_write(ADDRESS["QUARANTINE"], 12)
    assert not model.issue_hold_active()
    assert model.issue_ready()


def test_request_completed_while_its_ranges_go_out():
    model = started(quarantine=10)
    model.write_register(ADDRESS["MAX_REISSUE"], 1)
    request_id = model.issue(0, 3, 2)
    deliver(model, request_id, [0, 2])
    model.advance_ticks(2)

    assert model.sweep_visit(0, 0, drain=False) == "expired"
    assert model.extract_range(0) == Range(request_id, 1, 1)
    deliver(model, request_id, [1, 3])
    assert row_of(model, request_id).state == ENDED

    model.accept_all_placements()
    assert model.accept_all_completions() == [
        Completion(ISSUED, request_id), Completion(DONE, request_id, 0, 1)]
    assert row_of(model, request_id).state == QUARANTINED
    quarantine_end = row_of(model, request_id).end

    # the last range still leaves, and the re-arm is dropped
    model.advance_ticks(3)
    assert model.extract_range(0) == Range(request_id, 3, 127)
    assert row_of(model, request_id).end == quarantine_end

    model.advance_ticks(7)
    assert model.sweep_visit(0, 0) == "freed"
    model.advance_ticks(1000)
    assert model.sweep_visit(0, 0) == "idle"
    assert model.counters["ABORTED"] == 0
    assert model.accept_all_ranges() == [Range(request_id, 1, 1), Range(request_id, 3, 127)]


def test_an_end_record_waits_for_its_own_issued_record():
    model = started()
    model.write_register(ADDRESS["MAX_REISSUE"], 0)
    request_id = model.issue(0, 3, 0)
    assert model.sweep_visit(0, 0) == "aborted"
    assert model.completion_candidates() == [Completion(ISSUED, request_id)]
    with pytest.raises(ValueError):
        model.accept_completion(Completion(ABORTED, request_id))


def test_a_lowered_max_reissue_aborts_at_the_next_expiry():
    model = started()
    request_id = model.issue(0, 3, 0)
    model.sweep_visit(0, 0)
    model.advance_ticks(1000)
    model.sweep_visit(0, 0)
    assert row_of(model, request_id).reissue_count == 2

    model.ahb_write(ADDRESS["MAX_REISSUE"], 1)
    model.advance_ticks(1000)
    assert model.sweep_visit(0, 0) == "aborted"
    model.accept_all_placements()
    assert model.accept_all_completions()[1] == Completion(ABORTED, request_id, 0, 2)
