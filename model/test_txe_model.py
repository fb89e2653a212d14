# =============================================================================
# test_txe_model.py   Tests of the TXE reference model
# =============================================================================

import pathlib

import pytest

import txe_model as m

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# -----------------------------------------------------------------------------
# Index rules
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("event, new, old, fire", [
    (2, 4, 0, True),
    (4, 4, 0, False),
    (3, 4, 0, True),
    (0, 1, 0, True),
    (5, 5, 5, False),
    (0xFFFF, 2, 0xFFFE, True),
    (1, 2, 0xFFFE, True),
    (2, 2, 0xFFFE, False),
    (20, 8, 4, False),
])
def test_need_event(event, new, old, fire):
    assert m.need_event(event, new, old) is fire


@pytest.mark.parametrize("new, known, size, moves", [
    (5, 4, 8, True),
    (12, 4, 8, True),
    (13, 4, 8, False),
    (4, 4, 8, False),
    (3, 4, 8, False),
    (2, 0xFFFE, 8, True),
    (0xFFFD, 2, 8, False),
])
def test_index_moves(new, known, size, moves):
    assert m.index_moves(new, known, size) is moves


def test_late_doorbell_never_moves_known_back():
    for known in (5, 0x10, 0xFFFF, 0):
        for late in range(1, 200):
            assert not m.index_moves(m.u16(known - late), known, 256) or late > 65536 - 257


# -----------------------------------------------------------------------------
# Read lengths
# -----------------------------------------------------------------------------

def test_avail_read_stops_at_known():
    assert m.avail_read_entries(4, 9, 64) == 5


def test_avail_read_stops_at_ring_end():
    assert m.avail_read_entries(14, 30, 16) == 2
    assert m.avail_read_entries(0, 1, 1) == 1


def test_avail_read_stops_after_four_segments():
    assert m.avail_read_entries(0, 1000, 4096) == 128
    assert m.avail_read_entries(40, 1000, 4096) == 120


def test_avail_read_across_index_wrap():
    assert m.avail_read_entries(0xFFF0, 0x0010, 32768) == 32 - 0x10


@pytest.mark.parametrize("end, known, reach", [
    (16, 1000, 16 + m.LOW_WATER),
    (16, 40, 40),
    (16, 16 + m.LOW_WATER, 16 + m.LOW_WATER),
    (0xFFF0, 0x0020, 0x0020),
    (0xFFF0, 0x0100, 0x0050),
])
def test_read_ahead_reach(end, known, reach):
    assert m.read_ahead_reach(end, known) == reach


def avail_reads(queue):
    return [r for r in queue.reads if r[0] == m.READ_AVAIL]


def test_read_ahead_is_issued_before_the_run_that_needs_it():
    scenario = m.Scenario()
    scenario.step(["queue", "8", "size", "512", "vector", "1", "event"])
    queue = scenario.queues[8]
    for position in range(300):
        scenario.publish(8, [position])
    queue.known = 300
    scenario.run_packets(queue, 0, 16)
    scenario.run_packets(queue, 16, 16)
    assert avail_reads(queue) == [(m.READ_AVAIL, 0, 256)]
    scenario.run_packets(queue, 32, 16)
    assert avail_reads(queue) == [(m.READ_AVAIL, 0, 256), (m.READ_AVAIL, 128, 256)]


def test_read_ahead_leaves_the_reads_of_a_settled_queue_unchanged():
    text = "queue 7 size 512 vector 1 event\n"
    text += "".join(f"publish 7 {position}\n" for position in range(300))
    text += "avail 7 event\nquiet\ncheck\n"
    record = records_of(m.run_scenario(text), 7)[-1]
    assert [r for r in record["reads"] if r[0] == m.READ_AVAIL] == [
        (m.READ_AVAIL, 0, 256), (m.READ_AVAIL, 128, 256), (m.READ_AVAIL, 256, 88)]


@pytest.mark.parametrize("head, size, first, length", [
    (0, 1, 0, 16),
    (1, 2, 0, 32),
    (7, 8, 0, 128),
    (15, 16, 0, 256),
    (37, 64, 32, 256),
    (32767, 32768, 32752, 256),
])
def test_desc_read(head, size, first, length):
    assert m.desc_read(head, size) == (first, length)
    assert first * 16 + length <= 16 * size


# -----------------------------------------------------------------------------
# Descriptor slots
# -----------------------------------------------------------------------------

def test_slot_serves_positions_below_its_known_index():
    assert m.slot_hits(8, 7, 16)
    assert m.slot_hits(8, 0, 8)
    assert not m.slot_hits(8, 8, 16)
    assert not m.slot_hits(8, 0xFFFF - 9, 16)


def test_slot_would_hit_again_after_the_wrap_without_invalidation():
    # The reason for rule C4: the 16-bit test alone accepts position + 65536.
    assert m.slot_hits(11, 10, 256)
    assert m.slot_hits(11, m.u16(10 + 65536), 256)


def test_slot_invalidated_after_its_last_position():
    scenario = m.run_scenario("""
        queue 1 size 256 vector 1 event
        publish 1 255
        avail 1 event
        quiet
        check
    """)
    assert scenario.queues[1].slots == {}


def pinned_table(count):
    slots = [m.Slot() for _ in range(m.SLOTS)]
    for number in range(count):
        m.head_read(slots, number)
        slots[number].filling = False
    return slots


def test_walker_misses_keep_the_slots_of_a_waiting_run():
    # The victim case: a run with four blocks waits while one chain misses 140 times.
    slots = pinned_table(0)
    waiting = [m.head_victim(slots, start) for start in (5, 6, 7, 8)]
    for number in waiting:
        m.head_read(slots, number)
        slots[number].filling = False
    pointer = 0
    for _ in range(140):
        number = m.walker_victim(slots, pointer)
        assert number is not None and number not in waiting
        m.walker_read(slots, number)
        slots[number].filling = False
        pointer = (number + 1) % m.SLOTS
    assert all(slots[number].pinned and not slots[number].walker for number in waiting)


def test_walker_takes_the_spare_when_every_other_slot_is_pinned():
    slots = pinned_table(m.SPARE_SLOT)
    assert m.head_victim(slots) is None
    assert m.walker_victim(slots, 17) == m.SPARE_SLOT


def test_walker_retries_while_the_spare_fills():
    slots = pinned_table(m.SPARE_SLOT)
    m.walker_read(slots, m.SPARE_SLOT)
    assert m.walker_victim(slots) is None
    slots[m.SPARE_SLOT].filling = False
    assert m.walker_victim(slots) == m.SPARE_SLOT


def test_head_stage_never_takes_or_pins_the_spare():
    slots = pinned_table(m.SPARE_SLOT)
    m.walker_read(slots, m.SPARE_SLOT)
    slots[m.SPARE_SLOT].filling = False
    m.head_hit(slots, m.SPARE_SLOT)
    assert m.head_victim(slots) is None
    assert m.walker_victim(slots) == m.SPARE_SLOT


def test_head_hit_takes_a_slot_from_the_walker():
    slots = pinned_table(0)
    m.walker_read(slots, 3)
    slots[3].filling = False
    assert m.walker_may_take(slots[3], 3) and not m.head_may_take(slots[3], 3)
    m.head_hit(slots, 3)
    assert not m.walker_may_take(slots[3], 3)


# -----------------------------------------------------------------------------
# Used writes
# -----------------------------------------------------------------------------

def test_batches_end_at_queue_change_ring_end_and_limit():
    order = [(1, p) for p in range(20)] + [(2, 0), (1, 20)]
    done = {entry: True for entry in order}
    result = m.batches(order, done, {1: 256, 2: 8}, {})
    assert [len(b) for b in result] == [16, 4, 1, 1]
    ring_end = m.batches([(3, 6), (3, 7), (3, 8)], {(3, 6): True, (3, 7): True, (3, 8): True}, {3: 8}, {})
    assert [len(b) for b in ring_end] == [2, 1]


def test_retirement_stops_at_first_entry_not_done():
    order = [(1, 0), (1, 1), (1, 2)]
    assert m.batches(order, {(1, 0): True, (1, 2): True}, {1: 8}, {}) == [[(1, 0)]]


def test_small_ring_writes_leave_avail_event_alone():
    used_addr = 0x1000
    for size in (1, 2):
        event_line, event_strobe = m.avail_event_write(used_addr, size)
        for start in range(size):
            for line, strobe in m.used_writes(used_addr, size, start, size - start):
                if line == event_line:
                    assert strobe & event_strobe == 0


def test_element_straddling_two_lines_is_split():
    writes = m.used_writes(0x2000, 256, 3, 1)
    assert writes[:2] == [(0x2000, 0xF << 28), (0x2020, 0xF)]
    assert writes[-1] == (0x2000, 0b1100)


def test_aligned_elements_fill_lines():
    writes = m.used_writes(0x301C, 256, 0, 4)
    assert writes[0] == (0x3020, 0xFFFFFFFF)
    assert len(writes) == 2


# -----------------------------------------------------------------------------
# Event test and disable
# -----------------------------------------------------------------------------

def test_signaled_index_follows_every_test():
    event = m.EventTest()
    assert not event.test(20, 8, 7)
    assert event.signaled == 8
    assert not event.test(6, 10, 7)
    assert event.test(10, 12, 7)


def test_no_interrupt_without_vector():
    assert not m.EventTest().test(0, 4, m.NO_VECTOR)


def test_event_read_waits_for_used_index_acknowledge():
    assert m.event_read_allowed(True, False, 0, 8)
    assert not m.event_read_allowed(True, False, 1, 8)
    assert not m.event_read_allowed(True, True, 0, 8)
    assert not m.event_read_allowed(False, False, 0, 8)
    assert not m.event_read_allowed(True, False, 0, 0)


def test_disable_waits_for_every_kind_of_work():
    assert m.disable_may_respond(m.QueueActivity())
    for name, value in [("front_work", 1), ("entries_unretired", 1), ("writes_unacknowledged", 1),
                        ("test_pending", True), ("event_read", True), ("index_read", True),
                        ("msix_waiting", 1)]:
        activity = m.QueueActivity()
        setattr(activity, name, value)
        assert not m.disable_may_respond(activity)


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def records_of(scenario, queue):
    return [r for r in scenario.checks if r["queue"] == queue]


def test_read_back_finds_entries_published_during_avail_event_write():
    scenario = m.run_scenario("""
        queue 2 size 16 vector 3 event
        publish 2 0
        avail 2 event
        publish 2 1
        publish 2 2
        avail 2 event at accept
        quiet
        check
    """)
    record = records_of(scenario, 2)[-1]
    assert record["sent"] == 3
    assert record["avail_event"] == 3
    assert not scenario.doorbells


def test_late_doorbell_after_read_back_is_ignored():
    scenario = m.run_scenario("""
        queue 2 size 8 vector 3 event
        publish 2 0
        publish 2 1
        avail 2 event
        quiet
        doorbell 2 1
        doorbell 2 0
        quiet
        check
    """)
    assert records_of(scenario, 2)[-1]["sent"] == 2


def test_size_one_reads():
    scenario = m.run_scenario("""
        queue 5 size 1 vector 1 event
        publish 5 0
        avail 5 event
        quiet
        check
        publish 5 0
        avail 5 event
        quiet
        check
    """)
    for record in records_of(scenario, 5):
        assert record["reads"] == [(m.READ_AVAIL, 0, 2), (m.READ_DESC, 0, 16)]


def test_reused_descriptor_is_read_again():
    scenario = m.run_scenario("""
        queue 6 size 16 vector 1 event
        publish 6 3
        avail 6 event
        quiet
        check
        publish 6 3
        avail 6 event
        quiet
        check
    """)
    assert all((m.READ_DESC, 0, 256) in r["reads"] for r in records_of(scenario, 6))


@pytest.mark.parametrize("path", sorted(CASES.glob("*.scn")), ids=lambda p: p.name)
def test_committed_cases_are_current(path):
    import gen_cases
    stem = path.with_suffix("").name
    steps = m.parse_scenario(path.read_text())
    scenario = m.run_scenario(gen_cases.model_text(path.read_text()))
    expected_steps = [" ".join(f"{w:08x}" for w in r) for r in gen_cases.encode_steps(steps)]
    expected_checks = gen_cases.encode_checks(scenario.checks)
    steps_file = (CASES / f"{stem}_steps.hex").read_text().splitlines()[1:]
    checks_file = (CASES / f"{stem}_expect.hex").read_text().splitlines()[1:]
    assert steps_file == expected_steps
    assert checks_file == expected_checks
