import pytest

import atm
import engine
import placer


def test_idle_cell():
    cell = atm.idle_cell()
    assert len(cell) == 54
    assert cell[:6] == bytes([0, 0, 0, 1, 0x52, 0])
    assert set(cell[6:]) == {0x6A}


def test_hec_of_known_header():
    assert atm.hec(bytes(4)) == 0x55


def test_line_parity():
    assert atm.odd_parity(0x0000) == 1
    assert atm.odd_parity(0x0001) == 0


def test_header_rewrite_and_clp_rule(harness):
    harness.send(1)
    cell = harness.engine.line[(harness.PORT, 0)][0]
    vpi, vci, pti, clp = atm.unpack_header(cell)
    assert (vpi, vci, pti, clp) == (200, 300, 0, 0)
    assert cell[4] == atm.hec(cell[:4])
    assert cell[5] == 0

    harness.write(0x8000 + harness.PORT * 0x1000 + 16, 1 << 28 | 5 << 16 | 6)
    harness.send(2, vcs=(1,))
    cell = harness.engine.line[(harness.PORT, 1)][0]
    assert atm.unpack_header(cell) == (5, 6, 0, 1)


def test_control_word_error_and_disabled_pw(harness):
    harness.engine.packet(harness.PW, bytes([0x10, 0, 0, 1]) + harness.cell(0, 1))
    assert harness.counter("cw_err") == 1
    harness.engine.packet(harness.PW, bytes([0x0F, 0xFF, 0, 1]) + harness.cell(0, 1))
    assert harness.counter("cw_err") == 1
    harness.engine.packet(harness.PW + 1, bytes([0, 0, 0, 1]) + harness.cell(0, 1))
    assert harness.counter("disabled") == 1
    assert harness.counter("pkt_in") == 3
    assert harness.counter("cell_in") == 1


def test_short_packet_is_a_control_word_error(harness):
    harness.engine.packet(harness.PW, bytes([0, 0, 1]))
    harness.engine.packet(harness.PW + 1, bytes([0]))
    harness.engine.packet(harness.PW + 1, bytes([0x20, 0, 0, 1]) + harness.cell(0, 1))
    assert harness.counter("cw_err") == 3
    assert harness.counter("disabled") == 0
    assert harness.counter("pkt_in") == 3
    assert harness.expected() == 0


def test_control_word_only(harness):
    harness.send(5)
    harness.engine.packet(harness.PW, bytes([0, 0, 0, 7]))
    harness.send(6)
    assert harness.counter("cell_in") == 2
    assert harness.counter("frag") == 0
    assert harness.tags() == [5, 6]
    assert harness.expected() == 8


def test_trailing_fragment(harness):
    harness.engine.packet(harness.PW, bytes([0, 0, 0, 9]) + harness.cell(0, 1) + bytes(51))
    assert harness.counter("frag") == 1
    assert harness.counter("cell_in") == 1
    assert harness.tags() == [1]


def test_queue_limit(harness_factory):
    harness = harness_factory(increment=0, limit=3)
    for number in range(1, 6):
        harness.send(number)
    assert harness.counter("qlimit") == 2
    queue = harness.PORT << 5
    assert harness.read(0x3000 + queue * 8) == 3 << 16 | 3
    assert harness.read(0x3004 + queue * 8) == 2
    assert harness.read(0x0010) == 509

    harness.write(0x8004 + harness.PORT * 0x1000, 1)
    assert harness.tags() == [1, 2, 3]
    assert harness.read(0x3000 + queue * 8) == 3 << 16
    assert harness.read(0x8000 + harness.PORT * 0x1000 + 0x808) == 3
    assert harness.read(0x8000 + harness.PORT * 0x1000 + 0x00C) == 3


def test_queue_limit_checked_at_release(harness_factory):
    harness = harness_factory(increment=0, limit=2)
    harness.send(1)
    harness.send(3, vcs=(0, 0))
    harness.send(2)
    assert harness.counter("qlimit") == 2
    assert harness.counter("cell_enq") == 2
    assert harness.read(0x0010) == 510


def test_zero_limit_accepts_nothing(harness_factory):
    harness = harness_factory(limit=0)
    harness.send(1)
    assert harness.counter("qlimit") == 1
    assert harness.tags() == []


def test_counter_block_order(harness):
    harness.send(1)
    values = [harness.read(0x20 + 4 * i) for i in range(14)]
    assert values == harness.engine.counter_values()
    assert values[0] == 1 and values[2] == 1 and values[10] == 1 and values[11] == 1


def test_port_vcs_comes_from_the_package(tmp_path):
    text = engine.PACKAGE.read_text()
    assert f"PORT_VCS = {engine.PORT_VCS};" in text
    assert engine.package_value("PORT_VCS") == engine.PORT_VCS

    package = tmp_path / "hopea_pkg.sv"
    package.write_text("package hopea_pkg;\n  // localparam int PORT_VCS = 32;\nendpackage\n")
    with pytest.raises(RuntimeError):
        engine.package_value("PORT_VCS", package)


def map_entry(harness, vc):
    base = harness.PORT * placer.BLOCK_ENTRIES
    entry = base + harness.engine.vc_map[base:base + placer.BLOCK_ENTRIES].index(vc)
    return 0x2800 + entry * 4


@pytest.mark.parametrize("value", [engine.PORT_VCS, 31])
def test_map_at_or_above_port_vcs_is_a_miss(harness, value):
    address = map_entry(harness, 1)
    harness.write(address, value)
    assert harness.read(address) == value
    harness.send(1, vcs=(1, 0))
    assert harness.counter("vc_miss") == 1
    assert harness.counter("cell_enq") == 1
    assert harness.tags(0) == [1]
    assert not any(vc >= engine.PORT_VCS for _, vc in harness.engine.line)


def test_map_to_last_vc_is_a_hit(harness):
    last = engine.PORT_VCS - 1
    harness.write(map_entry(harness, 1), last)
    harness.write(0x3000 + (harness.PORT << 5 | last) * 8, 4 << 16)
    harness.write(0x8004 + harness.PORT * 0x1000 + last * 16, 1)
    harness.send(1, vcs=(1,))
    assert harness.counter("vc_miss") == 0
    assert harness.tags(last) == [1]


def test_partition_registers_above_port_vcs(harness):
    window = 0x8000 + harness.PORT * 0x1000
    for vc in (engine.PORT_VCS, 31):
        for word in range(4):
            harness.write(window + vc * 16 + word * 4, 0x1234_5678)
            assert harness.read(window + vc * 16 + word * 4) == 0
    assert harness.read(window + (engine.PORT_VCS - 1) * 16 + 4) == 0
    harness.write(window + (engine.PORT_VCS - 1) * 16 + 4, 3 << 16 | 2)
    assert harness.read(window + (engine.PORT_VCS - 1) * 16 + 4) == 3 << 16 | 2
