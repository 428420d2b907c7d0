import engine
from shaper import Shaper


def departures(line, vc=0):
    return [slot for slot, sent in enumerate(line) if sent == vc]


def conforms(slots, increment, limit):
    tat = 0
    for slot in slots:
        if slot < tat - limit:
            return False
        tat = max(tat, slot) + increment
    return True


def test_lone_vc_t2_departs_every_two_slots():
    shaper = Shaper()
    shaper.set_gcra(0, 2)
    line = shaper.run(40, {0: [0] * 10})
    slots = departures(line)
    assert len(slots) == 10
    assert {b - a for a, b in zip(slots, slots[1:])} == {2}


def test_lone_vc_t1_fills_the_line():
    shaper = Shaper()
    shaper.set_gcra(0, 1)
    line = shaper.run(70, {0: [0] * 60})
    slots = departures(line)
    assert slots == list(range(1, 61))


def test_t0_is_never_sent():
    shaper = Shaper()
    line = shaper.run(20, {0: [0] * 3})
    assert line == [None] * 20


def test_limit_allows_a_burst_then_rate():
    shaper = Shaper()
    shaper.set_gcra(0, 4, 8)
    line = shaper.run(100, {0: [0] * 20})
    slots = departures(line)
    gaps = [b - a for a, b in zip(slots, slots[1:])]
    assert gaps[:2] == [1, 1]
    assert set(gaps[-10:]) == {4}

    tat = 0
    for slot in slots:
        assert slot >= tat - 8
        tat = max(tat, slot) + 4


def test_two_vcs_share_the_line():
    shaper = Shaper()
    shaper.set_gcra(0, 2)
    shaper.set_gcra(5, 2)
    line = shaper.run(50, {0: [0] * 10 + [5] * 10})
    assert len(departures(line, 0)) == 10
    assert len(departures(line, 5)) == 10
    assert None not in line[1:21]


def test_idle_vc_across_count_wrap():
    shaper = Shaper(slot_bits=8)
    shaper.set_gcra(0, 1)
    line = shaper.run(210, {0: [0], 200: [0]})
    assert departures(line) == [1, 201]


def test_vc_paused_with_cells_leaves_at_once():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 0, 0x3FFF)
    shaper.run(16400, {0: [0] * 2})
    assert shaper.backlog[0] == 2
    shaper.set_gcra(0, 1, 0x3FFF)
    assert departures(shaper.run(10)) == [1, 2]


def test_vc_paused_with_cells_stalls_without_idle_clamp():
    shaper = Shaper(vcs=1, idle_clamp=False)
    shaper.set_gcra(0, 0, 0x3FFF)
    shaper.run(16400, {0: [0] * 2})
    shaper.set_gcra(0, 1, 0x3FFF)
    assert departures(shaper.run(1000)) == []


def test_paused_tat_ahead_is_kept_until_the_count_passes():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 0x3FFF)
    shaper.run(10, {0: [0] * 2})
    tat = shaper.tat[0]
    shaper.set_gcra(0, 0)
    shaper.run(20, {0: [0]})
    assert shaper.tat[0] == tat
    shaper.run(2 * 0x3FFF)
    assert shaper.tat[0] == shaper.slot - 1


def test_count_wrap_stalls_without_idle_clamp():
    shaper = Shaper(slot_bits=8, idle_clamp=False)
    shaper.set_gcra(0, 1)
    line = shaper.run(300, {0: [0], 200: [0]})
    assert departures(line)[1] > 250


def test_gcra_fields_match_the_package():
    assert Shaper().gcra_mask == engine.GCRA_MASK == 0x3FFF


def test_gcra_fields_keep_their_low_bits():
    shaper = Shaper()
    shaper.set_gcra(0, 40000, 40000)
    assert shaper.increment[0] == shaper.limit[0] == 7232


def test_largest_t_spaces_cells():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 0x3FFF)
    line = shaper.run(2 * 0x3FFF + 10, {0: [0] * 3})
    assert departures(line) == [1, 1 + 0x3FFF, 1 + 2 * 0x3FFF]


def test_largest_l_from_tat_at_count():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 1, 0x3FFF)
    line = shaper.run(120, {100: [0] * 3})
    assert departures(line) == [101, 102, 103]


def test_largest_t_and_l_leave_tat_ahead():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 0x3FFF, 0x3FFF)
    line = shaper.run(0x3FFF + 10, {0: [0] * 3})
    slots = departures(line)
    assert slots == [1, 2, 1 + 0x3FFF]
    assert conforms(slots, 0x3FFF, 0x3FFF)


def test_idle_tat_far_ahead_is_kept():
    shaper = Shaper(vcs=1)
    shaper.set_gcra(0, 0x3FFF, 0x3FFF)
    shaper.run(10, {0: [0] * 2})
    assert shaper.tat[0] == 1 + 2 * 0x3FFF
    shaper.run(0x3FFF)
    assert shaper.tat[0] == 1 + 2 * 0x3FFF


def test_wide_fields_break_the_compares():
    shaper = Shaper(vcs=2, gcra_bits=16)
    shaper.set_gcra(0, 40000)
    shaper.set_gcra(1, 1, 40000)
    line = shaper.run(1000, {0: [0] * 3, 500: [1] * 3})
    assert departures(line, 0) == [1, 2, 3]
    assert departures(line, 1) == []
