def test_in_order(harness):
    for number in range(10, 20):
        harness.send(number)
    assert harness.tags() == list(range(10, 20))
    assert harness.expected() == 20
    assert harness.counter("cell_enq") == 10


def test_reordered_packets_leave_in_sequence(harness):
    harness.send(100)
    for number in (102, 101, 105, 104, 103):
        harness.send(number)
    assert harness.tags() == list(range(100, 106))
    assert harness.read(0x0010) == 512


def test_wrap(harness):
    harness.send(65534)
    assert harness.expected() == 65535
    harness.send(1)
    harness.send(2)
    assert harness.counter("dup") == 0
    assert harness.counter("late") == 0
    assert harness.tags() == [65534]

    harness.send(65535)
    assert harness.tags() == [65534, 65535, 1, 2]
    assert harness.expected() == 3


def test_wrap_with_window_end_on_the_slot_of_expected(harness):
    harness.send(65534)
    harness.send(7)
    harness.send(65535)
    assert harness.tags() == [65534, 65535]
    for number in range(1, 7):
        harness.send(number)
    assert harness.tags() == [65534, 65535, 1, 2, 3, 4, 5, 6, 7]
    assert harness.expected() == 8


def test_wrap_distance_skips_zero(harness):
    harness.send(65530)
    harness.send(65535)
    harness.send(1)
    harness.send(2)
    assert harness.counter("lost") == 0
    harness.send(10)
    assert harness.counter("lost") == 4
    assert harness.tags() == [65530, 65535, 1, 2]


def test_resync_after_init(harness):
    assert harness.read(0x1000 + harness.PW * 32) & 0x10
    harness.send(40000)
    harness.send(40001)
    assert harness.tags() == [40000, 40001]
    assert harness.expected() == 40002
    assert harness.counter("late") == 0
    assert not harness.read(0x1000 + harness.PW * 32) & 0x10


def test_resync_after_late_run(harness):
    harness.write(0x000C, 3)
    harness.send(40000)
    for number in (30000, 30001, 30002):
        harness.send(number)
    assert harness.counter("late") == 3
    assert harness.read(0x1000 + harness.PW * 32) & 0x10

    harness.send(30003)
    assert harness.tags() == [40000, 30003]
    assert harness.expected() == 30004


def test_late_run_broken_by_accepted_packet(harness):
    harness.write(0x000C, 3)
    harness.send(40000)
    harness.send(30000)
    harness.send(30001)
    harness.send(40001)
    harness.send(30002)
    assert harness.counter("late") == 3
    assert not harness.read(0x1000 + harness.PW * 32) & 0x10


def test_late_run_reads_in_word_0(harness):
    harness.send(40000)
    for number in range(30000, 30300):
        harness.send(number)
    assert harness.read(0x1000 + harness.PW * 32) >> 5 & 0xFF == 255
    harness.write(0x000C, 255)
    harness.send(30300)
    assert harness.read(0x1000 + harness.PW * 32) & 0x1FF0 == 0x10
    harness.send(30301)
    assert harness.expected() == 30302


def test_host_resync_releases_held_packets(harness):
    harness.send(500)
    harness.send(503)
    harness.write(0x1000 + harness.PW * 32, harness.PORT << 1 | 1 | 0x10)
    harness.send(9000)
    assert harness.tags() == [500, 503, 9000]
    assert harness.counter("lost") == 0
    assert harness.expected() == 9001


def test_unsequenced_packets_pass(harness):
    harness.send(0)
    assert harness.read(0x1000 + harness.PW * 32) & 0x10
    harness.send(77)
    harness.send(0, tag=1)
    assert harness.tags() == [0, 77, 1]
    assert harness.expected() == 78


def test_late_and_duplicate(harness):
    for number in range(1000, 1020):
        harness.send(number)
    assert harness.expected() == 1020

    harness.send(1019)
    harness.send(1004)
    assert harness.counter("dup") == 2
    harness.send(1003)
    assert harness.counter("late") == 1
    assert harness.tags() == list(range(1000, 1020))


def test_lost_number_arriving_later_is_late(harness):
    harness.send(1)
    harness.send(20)
    assert harness.counter("lost") == 11
    for number in range(13, 20):
        harness.send(number)
    assert harness.expected() == 21
    harness.send(5)
    assert harness.counter("late") == 1
    assert harness.counter("dup") == 0
    assert harness.tags() == [1] + list(range(13, 21))


def test_duplicate_of_held_packet(harness):
    harness.send(50)
    harness.send(53)
    harness.send(53, tag=999)
    assert harness.counter("dup") == 1
    harness.send(51)
    harness.send(52)
    assert harness.tags() == [50, 51, 52, 53]


def test_beyond_window_releases_and_counts_lost(harness):
    harness.send(200)
    harness.send(202)
    harness.send(205)
    harness.send(220)
    assert harness.tags() == [200, 202, 205]
    assert harness.counter("lost") == 10
    assert harness.expected() == 213

    for number in range(213, 220):
        harness.send(number)
    assert harness.tags() == [200, 202, 205] + list(range(213, 221))


def test_held_packet_with_all_cells_dropped_then_duplicate(harness):
    harness.send(10)
    harness.send(12, vcs=(9, 9, 9))
    assert harness.counter("vc_miss") == 3
    assert harness.read(0x0010) == 512

    harness.send(12)
    assert harness.counter("dup") == 1
    harness.send(11)
    assert harness.expected() == 13
    harness.send(12)
    assert harness.counter("dup") == 2
    assert harness.tags() == [10, 11]


def test_held_packet_dropped_on_full_buffer_then_duplicate(harness_factory):
    harness = harness_factory(increment=0)
    harness.send(1, vcs=(0, 1, 2, 3))
    for number in range(2, 129):
        harness.send(number, vcs=(0, 1, 2, 3))
    assert harness.read(0x0010) == 0
    harness.send(131, vcs=(1, 2, 3))
    assert harness.counter("buf_full") == 3

    harness.send(131)
    assert harness.counter("dup") == 1
    for vc in range(4):
        harness.write(0x8004 + harness.PORT * 0x1000 + vc * 16, 1)
    harness.send(129)
    harness.send(130)
    harness.send(131)
    assert harness.counter("dup") == 2
    assert harness.expected() == 132
    assert harness.tags(0)[-2:] == [129, 130]
    assert harness.tags(1)[-1] == 128
    assert harness.read(0x0010) == 512


def test_timeout_releases_held_packets(harness):
    harness.write(0x0008, 2)
    harness.send(300)
    harness.send(303)
    harness.send(305)
    harness.engine.sweep()
    assert harness.tags() == [300, 303, 305]
    assert harness.counter("timeout") == 2
    assert harness.counter("lost") == 3
    assert harness.expected() == 306


def test_sweep_does_nothing_when_disabled(harness):
    harness.send(300)
    harness.send(303)
    harness.engine.sweep()
    assert harness.tags() == [300]
    assert harness.counter("timeout") == 0
