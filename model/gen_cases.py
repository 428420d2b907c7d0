#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import atm  # noqa: E402
import placer  # noqa: E402
from engine import BUF_CELLS, GCRA_MASK, PORT_VCS, Engine  # noqa: E402

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_READ_MASK = 3
OP_WAIT = 4
OP_SEND = 5
OP_DRAIN = 6
OP_HOLD_LINE = 7
OP_FREE_LINE = 8
OP_READ_AT_MOST = 9
OP_CHECK_SPACING = 10
OP_READ_NEXT = 11
OP_HOLD_AT_WORD = 12
OP_FREE_HELD = 13

INIT_WAIT = 400
SETTLE_WAIT = 600
SLOT_CORE_CYCLES = 49
SWEEP_WAIT = 12000
GRANT_WAIT = 150
DEQUEUE_CYCLES = 10
PORT_BASE = 0x8000
PAUSE_WAIT = 800000


def pw_address(pw, word=0):
    return 0x1000 + pw * 32 + word * 4


def queue_address(queue, word=0):
    return 0x3000 + queue * 8 + word * 4


def vc_address(port, vc, word):
    return PORT_BASE + port * 0x1000 + vc * 16 + word * 4


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Engine()
        self.host = []
        self.beats = []
        self.packets = 0
        self.sent = 0
        self.unsent_beats = 0
        self.connections = {}
        self.held_once = set()
        self.wait(INIT_WAIT)

    # host operations

    def op(self, code, address=0, data=0):
        self.host.append(code << 60 | (address & 0xFFFF) << 32 | (data & 0xFFFFFFFF))

    def write(self, address, data):
        assert self.sent == self.packets, "host write would overtake queued packets"
        if 0x2800 <= address < 0x2C00:
            assert data < PORT_VCS, f"{self.name}: VC {data} is not shaped"
        if address >= PORT_BASE and address & 0xFFF < 0x200:
            assert (address & 0xFFF) >> 4 < PORT_VCS, f"{self.name}: VC register {address:#06x} is not shaped"
        self.model.write(address, data)
        self.op(OP_WRITE, address, data)

    def check(self, address, mask=None):
        value = self.model.read(address)
        assert value is not None, f"{self.name}: {address:#06x} is not modelled"
        if mask is None:
            self.op(OP_READ, address, value)
        else:
            self.op(OP_READ_MASK, address, value & mask)
            self.op(OP_READ_MASK, address, mask)

    def check_next(self, address):
        """Read back to back with the previous transfer, with the address phase in its last cycle."""
        value = self.model.read(address)
        assert value is not None, f"{self.name}: {address:#06x} is not modelled"
        self.op(OP_READ_NEXT, address, value)

    def check_pw(self, pw):
        """Read all eight words of a PW entry.

        Chain ends are compared only while the PW has never held a packet,
        because the specification leaves those of an empty position open.
        """
        for word, (value, mask) in enumerate(pw_words(self.model, pw, pw in self.held_once)):
            address = pw_address(pw, word)
            if mask == 0xFFFFFFFF:
                self.op(OP_READ, address, value)
            else:
                self.op(OP_READ_MASK, address, value & mask)
                self.op(OP_READ_MASK, address, mask)

    def wait(self, cycles):
        self.op(OP_WAIT, 0, cycles)

    def send(self, settle=SETTLE_WAIT):
        """Release the packets made so far and wait until the block has taken them.

        The wait also covers the beats themselves, so the host can go on
        whether or not the testbench holds it during the send.
        """
        self.op(OP_SEND, 0, self.packets)
        self.sent = self.packets
        self.wait(self.unsent_beats + settle)
        self.unsent_beats = 0

    def drain(self):
        """Wait for the cells expected so far, while later ones are still to come."""
        self.op(OP_DRAIN, 0, sum(len(cells) for cells in self.model.line.values()))

    def finish(self):
        self.send()
        self.op(OP_DRAIN)
        self.check(0x0010)

    # configuration

    def enable_pw(self, pw, port):
        self.write(pw_address(pw), port << 1 | 1)

    def open_port(self, port, connections, queue_limit=BUF_CELLS):
        """Open (pw, vc, increment, limit) connections with random keys and output headers."""
        keys = set()
        placed = []
        for pw, vc, increment, limit in connections:
            while True:
                vpi, vci = self.rng.randrange(4096), self.rng.randrange(1, 65536)
                if (pw, vpi, vci) not in keys:
                    break
            keys.add((pw, vpi, vci))
            placed.append((pw, vpi, vci, vc))
            self.connections[(port, vc)] = (pw, vpi, vci)
        for address, data in placer.place_port(port, placed):
            self.write(address, data)
        for pw, vc, increment, limit in connections:
            self.write(queue_address(port << 5 | vc), queue_limit << 16)
            clp_rule = self.rng.randrange(4)
            vpi_out, vci_out = self.rng.randrange(4096), self.rng.randrange(1, 65536)
            self.write(vc_address(port, vc, 0), clp_rule << 28 | vpi_out << 16 | vci_out)
            self.write(vc_address(port, vc, 1), limit << 16 | increment)

    def set_increment(self, port, vc, increment, limit=0):
        self.write(vc_address(port, vc, 1), limit << 16 | increment)

    # traffic

    def cell(self, port, vc):
        _, vpi, vci = self.connections[(port, vc)]
        payload = bytes(self.rng.randrange(256) for _ in range(atm.PAYLOAD_BYTES))
        return atm.make_cell(vpi, vci, payload, self.rng.randrange(2), self.rng.randrange(2))

    def stray_cell(self, port):
        used = {key[2] for key in self.connections.values()}
        vci = next(value for value in range(1, 65536) if value not in used)
        return atm.make_cell(0, vci, bytes(atm.PAYLOAD_BYTES))

    def packet(self, pw, number, cells, gap=0, control_top=0, tail=b""):
        data = (control_top << 28 | number).to_bytes(4, "big") + b"".join(cells) + tail
        self.raw_packet(pw, data, gap)

    def raw_packet(self, pw, data, gap=0):
        self.model.packet(pw, data)
        if self.model.pws[pw].held:
            self.held_once.add(pw)
        for offset in range(0, len(data), 8):
            chunk = data[offset:offset + 8]
            sop = offset == 0
            eop = offset + 8 >= len(data)
            word = int.from_bytes(chunk.ljust(8, b"\0"), "big")
            beat = (gap if sop else 0) << 76 | sop << 75 | eop << 74 | len(chunk) << 70 | pw << 64 | word
            self.beats.append(beat)
            self.unsent_beats += 1 + (gap if sop else 0)
        self.packets += 1

    # output

    def save(self, folder):
        assert self.sent == self.packets
        for pw in self.model.pws:
            assert not pw.held, f"{self.name}: packets left held"
        for queue in self.model.queues:
            assert not queue.cells, f"{self.name}: cells left queued"
        self.op(OP_END)

        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{word:016x}" for word in self.host]
        (folder / "host.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{beat:020x}" for beat in self.beats]
        (folder / "beats.hex").write_text("\n".join(lines) + "\n")
        lines = []
        for (port, vc), cells in sorted(self.model.line.items()):
            for octets in cells:
                value = (port << 5 | vc) << (8 * atm.LINE_BYTES) | int.from_bytes(octets, "big")
                lines.append(f"{value:0110x}")
        (folder / "cells.hex").write_text("\n".join(lines) + "\n" if lines else "")
        lines = [f"{value:08x}" for value in self.model.counter_values()]
        (folder / "counters.hex").write_text("\n".join(lines) + "\n")


def pw_words(model, pw, chains_unknown):
    """Words 0 to 7 of a PW entry as (value, mask), with the age taken as 0."""
    state = model.pws[pw]
    entry = model.read(pw_address(pw))
    unknown = 0
    for k in range(1, 8):
        number = seq_after(state.expected, k)
        if number in state.held:
            entry |= (1 if state.held[number] else 2) << (32 + 2 * (k - 1))
        if chains_unknown:
            unknown |= (1 << 18) - 1 << (128 + 18 * (k - 1))
    entry |= (state.history & 0xFFFF) << 48
    entry |= (state.late & 0xFFFF) << 80 | (state.dup & 0xFFFF) << 96 | (state.lost & 0xFFFF) << 112
    words = []
    for word in range(8):
        value = entry >> (32 * word) & 0xFFFFFFFF
        mask = ~unknown >> (32 * word) & 0xFFFFFFFF
        words.append((value & mask, mask))
    return words


def cells_of(case, port, vcs):
    return [case.cell(port, vc) for vc in vcs]


def reorder_numbers(rng, numbers, fraction):
    """Swap a fraction of neighbours, never the first number (it sets the window)."""
    numbers = list(numbers)
    index = 1
    while index < len(numbers) - 1:
        if rng.random() < fraction:
            numbers[index], numbers[index + 1] = numbers[index + 1], numbers[index]
            index += 2
        else:
            index += 1
    return numbers


def seq_after(number, step):
    return (number - 1 + step) % 65535 + 1


def workload():
    case = Case("workload", 101)
    rng = case.rng
    streams = []
    for port in range(8):
        vcs = rng.sample(range(PORT_VCS), 5)
        for index, pw in enumerate((2 * port, 2 * port + 1)):
            case.enable_pw(pw, port)
            mine = vcs[:3] if index == 0 else vcs[3:]
            streams.append((pw, port, mine))
        case.open_port(port, [(2 * port + (vc in vcs[3:]), vc, 1, 0) for vc in vcs])

    packets = []
    for pw, port, vcs in streams:
        start = 65525 if pw == 5 else rng.randrange(1, 65536)
        numbers = [seq_after(start, step) for step in range(15)]
        for number in reorder_numbers(rng, numbers, 0.05):
            packets.append((pw, port, vcs, number))

    order = []
    queues = {pw: [p for p in packets if p[0] == pw] for pw, _, _ in streams}
    while any(queues.values()):
        pw = rng.choice([key for key, value in queues.items() if value])
        order.append(queues[pw].pop(0))
    for pw, port, vcs, number in order:
        count = rng.randrange(1, 5)
        case.packet(pw, number, cells_of(case, port, [rng.choice(vcs) for _ in range(count)]))
    case.finish()
    return case


def linerate():
    case = Case("linerate", 102)
    case.enable_pw(9, 4)
    case.open_port(4, [(9, 12, 1, 0)])
    total = 0
    number = 300
    while total < 60:
        count = min(case.rng.randrange(1, 5), 60 - total)
        case.packet(9, number, cells_of(case, 4, [12] * count))
        number += 1
        total += count
    case.finish()
    return case


def dequeue():
    case = Case("dequeue", 103)
    case.enable_pw(40, 5)
    case.open_port(5, [(40, 7, 1, 0), (40, 8, 2, 0)])
    for number, vcs in enumerate(([7], [7, 8], [8], [7, 7, 8]), 20):
        case.packet(40, number, cells_of(case, 5, vcs), gap=3)
    case.finish()
    return case


def reorder():
    case = Case("reorder", 104)
    port = 1
    pw_main, pw_wrap, pw_resync, pw_timeout, pw_slots = 10, 11, 12, 13, 14
    connections = []
    for index, pw in enumerate((pw_main, pw_wrap, pw_resync, pw_timeout, pw_slots)):
        case.enable_pw(pw, port)
        connections += [(pw, 4 * index, 1, 0), (pw, 4 * index + 1, 2, 0)]
    case.open_port(port, connections)

    def send(pw, numbers, gap=0):
        vcs = [vc for p, vc, _, _ in connections if p == pw]
        for number in numbers:
            count = case.rng.randrange(1, 4)
            case.packet(pw, number, cells_of(case, port, [case.rng.choice(vcs) for _ in range(count)]), gap)

    # window: reordered, duplicate in window, unsequenced
    send(pw_main, [1000, 1001, 1003, 1002, 1004, 1006, 1005, 1008, 1007, 1011, 1011, 1009, 0, 1010])
    send(pw_main, range(1012, 1031))

    # behind the window: late, then duplicate from the history
    send(pw_main, [1010, 1025, 1014, 1015])

    # beyond the window, counting lost numbers
    send(pw_main, [1050] + list(range(1051, 1058)) + [1058, 1059])

    # beyond the window with a held run that stops short of the packet
    case.packet(pw_main, 1062, [case.stray_cell(port)])
    send(pw_main, [1063, 1069])
    send(pw_main, range(1064, 1069))

    # far beyond an empty window, so the PW's own lost count carries into its upper byte
    send(pw_main, [4100] + list(range(4093, 4100)))

    # across the wrap
    send(pw_wrap, [65530, 65531, 65532, 65533, 65534, 1, 2, 65535, 3, 4, 6, 5, 7])

    # expected 65535 and 7 share a slot when slots are indexed by number modulo 8
    send(pw_slots, [65534, 7, 65535, 1, 2, 3, 4, 5, 6, 8])
    case.send()
    case.check_pw(pw_main)
    case.check_pw(pw_wrap)
    case.check_pw(pw_slots)

    # resync after init, then by the host with a packet held
    send(pw_resync, [40000, 40001, 40002, 40004])
    case.send()
    case.write(pw_address(pw_resync), port << 1 | 1 | 0x10)
    case.check_pw(pw_resync)
    send(pw_resync, [100, 101, 102])
    case.send()
    case.check_pw(pw_resync)

    # resync after a run of late packets
    case.write(0x000C, 3)
    send(pw_resync, [60000, 60001])
    case.send()
    case.check_pw(pw_resync)
    send(pw_resync, [60002])
    case.send()
    case.check_pw(pw_resync)
    send(pw_resync, [60003, 60004])
    case.send()
    case.write(0x000C, 0)
    case.check_pw(pw_resync)

    # timeout of held packets
    assert not any(state.held for state in case.model.pws)
    case.write(0x0008, 2)
    send(pw_timeout, [7000, 7001, 7003, 7005])
    case.packet(pw_timeout, 7004, [case.stray_cell(port)])
    case.send(SWEEP_WAIT)
    case.model.sweep()
    case.write(0x0008, 0)
    case.check_pw(pw_timeout)
    send(pw_timeout, [7006, 7007])
    case.finish()
    return case


def drops():
    case = Case("drops", 105)
    port = 3
    case.enable_pw(20, port)
    case.enable_pw(22, port)
    case.open_port(port, [(20, 0, 0, 0), (20, 1, 0, 0), (20, 2, 0, 0), (22, 5, 0, 0)])
    case.write(queue_address(port << 5 | 0), 4 << 16)
    case.write(queue_address(port << 5 | 1), 0)

    # queue limit, zero limit, miss, control word, disabled PW, fragment
    case.packet(20, 500, cells_of(case, port, [0, 0, 0]))
    case.packet(20, 501, cells_of(case, port, [0, 0, 0]))
    case.packet(20, 502, cells_of(case, port, [1, 2]))
    case.packet(20, 503, [case.stray_cell(port), case.cell(port, 2)])
    case.packet(20, 504, cells_of(case, port, [2]), control_top=0x1)
    case.packet(21, 504, cells_of(case, port, [2]))
    case.packet(20, 504, cells_of(case, port, [2]), tail=bytes(range(20)))

    # packets shorter than a control word, and a control word error on a disabled PW
    case.raw_packet(20, bytes([0, 0, 1]))
    case.raw_packet(21, bytes([0]))
    case.packet(21, 505, cells_of(case, port, [2]), control_top=0x2)

    # held packet whose cells all miss, then its duplicates
    case.packet(22, 10, cells_of(case, port, [5]))
    case.packet(22, 12, [case.stray_cell(port)] * 2)
    case.packet(22, 12, cells_of(case, port, [5]))
    case.packet(22, 11, cells_of(case, port, [5]))
    case.packet(22, 12, cells_of(case, port, [5]))

    # held packet of a control word alone
    case.raw_packet(22, (14).to_bytes(4, "big"))
    case.packet(22, 13, cells_of(case, port, [5]))
    case.packet(22, 14, cells_of(case, port, [5]))
    case.send()
    case.check(queue_address(port << 5 | 0, 0))
    case.check(queue_address(port << 5 | 0, 1))
    case.check(queue_address(port << 5 | 1, 1))
    case.check(0x0010)

    # fill the buffer with every VC held at T = 0
    fill = []
    for other in range(8):
        if other != port:
            case.enable_pw(30 + other, other)
            case.open_port(other, [(30 + other, 3, 0, 0), (30 + other, 9, 0, 0)])
            fill.append((30 + other, other))
    numbers = {pw: 900 for pw, _ in fill}
    stored = BUF_CELLS - case.model.used_cells()
    for index in range(stored // 4 + 4):
        pw, other = fill[index % len(fill)]
        case.packet(pw, numbers[pw], cells_of(case, other, [3, 9, 3, 9]))
        numbers[pw] += 1
    case.send()
    case.check(0x0010)

    # held packet dropped on the full buffer, then its duplicate
    case.packet(20, 507, cells_of(case, port, [2, 2, 2]))
    case.packet(20, 507, cells_of(case, port, [2]))
    case.send()
    case.check(0x0010)

    # drain, then complete the window
    busiest = max(sum(len(case.model.queues[p << 5 | vc].cells) for vc in range(32)) for p in range(8))
    for other in range(8):
        for vc in (0, 2, 5) if other == port else (3, 9):
            case.set_increment(other, vc, 1 + (vc == 9))
    case.wait(busiest * 2 * SLOT_CORE_CYCLES + SETTLE_WAIT)
    case.check(0x0010)
    case.packet(20, 505, cells_of(case, port, [2]))
    case.packet(20, 506, cells_of(case, port, [0, 2]))
    case.packet(20, 507, cells_of(case, port, [2]))
    case.packet(20, 508, cells_of(case, port, [0, 0]))
    case.finish()
    case.check(queue_address(port << 5 | 0, 1))
    return case


def fullset():
    case = Case("fullset", 106)
    rng = case.rng
    gcra = {}
    for port in range(8):
        pws = [8 * port + index for index in range(4)]
        for pw in pws:
            case.enable_pw(pw, port)
        connections = []
        for vc in range(PORT_VCS):
            increment = rng.randrange(1, 13)
            connections.append((pws[vc % 4], vc, increment, rng.randrange(3 * increment + 1)))
        case.open_port(port, connections)
        for _, vc, increment, limit in connections:
            gcra[(port, vc)] = (increment, limit)

    numbers = {pw: rng.randrange(1, 65536) for pw in range(64)}

    def packet(port, vcs):
        pw = case.connections[(port, vcs[0])][0]
        case.packet(pw, numbers[pw], cells_of(case, port, vcs))
        numbers[pw] = seq_after(numbers[pw], 1)

    pending = {(port, vc): rng.randrange(1, 3) for port in range(8) for vc in range(PORT_VCS)}
    while pending:
        port, vc = rng.choice(sorted(pending))
        pw = case.connections[(port, vc)][0]
        vcs = [key[1] for key in pending if key[0] == port and case.connections[key][0] == pw]
        chosen = rng.sample(vcs, min(len(vcs), rng.randrange(1, 5)))
        packet(port, chosen)
        for key in chosen:
            pending[(port, key)] -= 1
            if not pending[(port, key)]:
                del pending[(port, key)]
    case.send()
    case.drain()

    # one backlogged VC per port at T = 2 to 9, alone on its line
    spaced = {port: rng.randrange(PORT_VCS) for port in range(8)}
    for port in range(8):
        case.set_increment(port, spaced[port], 2 + port)
    for count in (3, 3, 2):
        for port in range(8):
            packet(port, [spaced[port]] * count)
    case.send()
    case.drain()
    case.op(OP_CHECK_SPACING)

    # the other VCs wait at T = 0 while the slot count passes their TAT, even ones with one cell, odd ones with four;
    # a VC at T = 0 with no cell in flight follows the count
    others = {port: [vc for vc in range(PORT_VCS) if vc != spaced[port]] for port in range(8)}
    singles = {port: [vc for vc in others[port] if vc % 2 == 0] for port in range(8)}
    quads = {port: [vc for vc in others[port] if vc % 2] for port in range(8)}
    for port in range(8):
        for vc in others[port]:
            case.set_increment(port, vc, 0)
    for port in range(8):
        for pw in range(8 * port, 8 * port + 4):
            vcs = [vc for vc in singles[port] if case.connections[(port, vc)][0] == pw]
            for first in range(0, len(vcs), 4):
                packet(port, vcs[first:first + 4])
            for vc in quads[port]:
                if case.connections[(port, vc)][0] == pw:
                    packet(port, [vc] * 4)
    case.send()
    case.wait(4 * SLOT_CORE_CYCLES)
    for port in range(8):
        case.write(PORT_BASE + port * 0x1000 + 0x804, 0)

    # each VC with one cell gets its T back in turn while its port's pclk is stopped, so the cell stays in flight;
    # its state is read again at its turn, since it followed the count until then
    for turn in range(max(len(vcs) for vcs in singles.values())):
        for port in range(8):
            vcs = sum(1 << vc for vc in others[port]) if turn == 0 else 0
            if turn < len(singles[port]):
                vcs |= 1 << singles[port][turn]
            case.op(OP_HOLD_LINE, PORT_BASE + port * 0x1000, vcs)
        for port in range(8):
            if turn < len(singles[port]):
                case.set_increment(port, singles[port][turn], *gcra[(port, singles[port][turn])])
        case.wait(GRANT_WAIT)
        for port in range(8):
            vcs = 1 << singles[port][turn] if turn < len(singles[port]) else 0
            case.op(OP_FREE_LINE, PORT_BASE + port * 0x1000, vcs)

    # the grants of a turn are a host write apart, so no port met another in the dequeue
    for port in range(8):
        case.op(OP_READ_AT_MOST, PORT_BASE + port * 0x1000 + 0x804, DEQUEUE_CYCLES)

    # the VCs with four cells followed the count all along, then drain
    for port in range(8):
        case.op(OP_FREE_LINE, PORT_BASE + port * 0x1000, sum(1 << vc for vc in quads[port]))
    for port in range(8):
        for vc in quads[port]:
            case.set_increment(port, vc, *gcra[(port, vc)])
    wait_with_four(case, packet, singles, gcra)
    case.finish()
    for port in range(8):
        case.check(PORT_BASE + port * 0x1000 + 0x808)
        for entry in (PORT_VCS - 1, PORT_VCS):
            case.check(0x2000 + (port * placer.BLOCK_ENTRIES + entry) * 8)
            case.check(0x2800 + (port * placer.BLOCK_ENTRIES + entry) * 4)
    return case


def wait_with_four(case, packet, vcs, gcra):
    """Let the given VCs of each port wait at T = 0 with four cells while the slot count passes their TAT.

    Their TAT is read with pclk stopped, the lines run for 16 slots, and it must then have followed the count.
    The cells sent so far leave first, so that the buffer holds only these.
    """
    case.send()
    case.drain()
    for port, port_vcs in vcs.items():
        for vc in port_vcs:
            case.set_increment(port, vc, 0)
    for port, port_vcs in vcs.items():
        for vc in port_vcs:
            packet(port, [vc] * 4)
    case.send()

    for port, port_vcs in vcs.items():
        case.op(OP_HOLD_LINE, PORT_BASE + port * 0x1000, sum(1 << vc for vc in port_vcs))
    for port in vcs:
        case.op(OP_FREE_LINE, PORT_BASE + port * 0x1000, 0)
    case.wait(16 * SLOT_CORE_CYCLES)
    for port in vcs:
        case.op(OP_HOLD_LINE, PORT_BASE + port * 0x1000, 0)
    for port, port_vcs in vcs.items():
        case.op(OP_FREE_LINE, PORT_BASE + port * 0x1000, sum(1 << vc for vc in port_vcs))

    for port, port_vcs in vcs.items():
        for vc in port_vcs:
            case.set_increment(port, vc, *gcra[(port, vc)])


def pause():
    """A VC paused at T = 0 with cells queued for longer than its L leaves room in the signed slot compares.

    The VC waits with three cells at T = 0 and L = 16,383 for 800,000 core cycles (about 16,400 slots), more
    than the 16,384 slots after which an old TAT would read as a future one. Once T = 1 is written its cells
    must all have started within eight slots, one slot apart.
    """
    case = Case("pause", 108)
    port, vc, pw = 3, 9, 24
    case.enable_pw(pw, port)
    case.open_port(port, [(pw, vc, 0, 0x3FFF)], queue_limit=1023)
    case.wait(SETTLE_WAIT)
    for number in range(1, 4):
        case.packet(pw, number, cells_of(case, port, [vc]))
    case.send()
    state = vc_address(port, vc, 2)
    case.op(OP_READ_MASK, state, 3 << 16)
    case.op(OP_READ_MASK, state, 0x3FF << 16)
    case.wait(PAUSE_WAIT)
    case.op(OP_READ_MASK, state, 3 << 16)
    case.op(OP_READ_MASK, state, 0x3FF << 16)
    case.set_increment(port, vc, 1, 0x3FFF)
    case.wait(8 * SLOT_CORE_CYCLES)
    case.op(OP_READ, vc_address(port, vc, 3), 3)
    case.op(OP_CHECK_SPACING)
    case.finish()
    return case


# cells sent before each stop and the word of the cell on the lane at the stop
HELD_CELLS = 12
HELD_STOPS = [(10, 2), (30, 17), (48, 9), (66, 14), (80, 5), (91, 19), (110, 12), (130, 3), (154, 16), (163, 7),
              (172, 20), (190, 10), (208, 4), (226, 13)]
HELD_WAIT = 100


def held():
    """Every VC of one port contends at T = 1 and L = 0, and the lane is stopped inside a cell now and then.

    With the lane stopped, each VC with cells must hold the TAT of its last departure. Then each VC gets
    T = 2^((vc + stop) mod 14) for a while, so every VC sees every bit of T alone once, and no TAT may move.

    The cells are queued with pclk stopped, so no VC runs dry before its last cell, and round robin then sends
    VCs 0 to 20 in turn (cell n on the lane is VC n mod 21). The three stops after 154, 163 and 172 cells find
    every VC between its eighth and ninth cell with backlog 4 and its TAT behind the count. Stop 5 sets VC 17 to
    T = 256 nine VCs after the cell on the lane.
    """
    case = Case("held", 109)
    port, pw = 2, 16
    window = PORT_BASE + port * 0x1000
    case.enable_pw(pw, port)
    case.open_port(port, [(pw, vc, 1, 0) for vc in range(PORT_VCS)])
    headers = {case.model.port_read(port, vc * 16) for vc in range(PORT_VCS)}
    assert len(headers) == PORT_VCS, "held: two VCs share an output header"

    case.op(OP_HOLD_LINE, window, 0)
    order = [vc for _ in range(HELD_CELLS) for vc in range(PORT_VCS)]
    number = case.rng.randrange(1, 65536)
    while order:
        count = min(len(order), case.rng.randrange(1, 5))
        case.packet(pw, number, cells_of(case, port, order[:count]))
        del order[:count]
        number = seq_after(number, 1)
    case.send()
    case.op(OP_FREE_LINE, window, 0)

    for stop, (cells, word) in enumerate(HELD_STOPS):
        case.op(OP_DRAIN, 0, cells)
        case.op(OP_HOLD_AT_WORD, window, word)
        for vc in range(PORT_VCS):
            case.set_increment(port, vc, 1 << (vc + stop) % GCRA_MASK.bit_length())
        case.wait(HELD_WAIT)
        for vc in range(PORT_VCS):
            case.set_increment(port, vc, 1)
        case.op(OP_FREE_HELD, window)
    case.finish()
    return case


def ahb():
    case = Case("ahb", 107)
    rng = case.rng
    port = 6
    case.check(0x0000)
    case.check(0x0004, 0x1)
    case.enable_pw(50, port)
    case.open_port(port, [(50, 0, 1, 0), (50, 1, 2, 4)])

    def traffic(first, count, vcs):
        for number in range(first, first + count):
            case.packet(50, number, cells_of(case, port, [rng.choice(vcs) for _ in range(rng.randrange(1, 4))]))
        case.op(OP_SEND, 0, case.packets)
        case.sent = case.packets

    # global registers during traffic
    traffic(1, 10, [0, 1])
    for address, value in ((0x0008, 0x1234), (0x000C, 0x5A)):
        case.write(address, value)
        case.check(address)
        case.write(address, 0)
        case.check(address)

    # PW entries of idle PWs
    traffic(11, 10, [0, 1])
    for pw in (0, 17, 51, 63):
        case.write(pw_address(pw), rng.randrange(8) << 1 | rng.randrange(2))
        case.check_pw(pw)
    case.write(pw_address(63), 0x10 | 7 << 1)
    case.check_pw(63)

    # another port's tables
    traffic(21, 10, [0, 1])
    other_vcs = (4, 9, PORT_VCS - 1)
    connections = [(52, rng.randrange(4096), rng.randrange(1, 65536), vc) for vc in other_vcs]
    for address, data in placer.place_port(7, connections):
        case.write(address, data)
    for entry in range(7 * placer.BLOCK_ENTRIES, 7 * placer.BLOCK_ENTRIES + 4):
        case.check(0x2000 + entry * 8)
        case.check(0x2004 + entry * 8)
        case.check(0x2800 + entry * 4)
    for vc in other_vcs:
        case.write(queue_address(7 << 5 | vc), rng.randrange(1024) << 16 | 0x3FF)
        case.check(queue_address(7 << 5 | vc))
        case.write(queue_address(7 << 5 | vc, 1), 0xFFFF)
        case.check(queue_address(7 << 5 | vc))
        case.check(queue_address(7 << 5 | vc, 1))
        case.write(vc_address(7, vc, 0), rng.getrandbits(30))
        case.check(vc_address(7, vc, 0))
        case.write(vc_address(7, vc, 1), 0)
        case.check(vc_address(7, vc, 1))

    # live insert into the busy port
    traffic(31, 10, [0, 1])
    base = port * placer.BLOCK_ENTRIES
    block = case.model.vc_table[base:base + placer.BLOCK_ENTRIES]
    vc_map = case.model.vc_map[base:base + placer.BLOCK_ENTRIES]
    _, vpi, vci = case.connections[(port, 0)]
    new_key = placer.make_key(50, vpi, vci - 1 if vci > 1 else vci + 1)
    while new_key in block:
        new_key += 1
    for address, data in placer.insert_writes(port, block, vc_map, new_key, 2):
        case.write(address, data)
    case.connections[(port, 2)] = placer.split_key(new_key)
    case.write(queue_address(port << 5 | 2), 8 << 16)
    case.write(vc_address(port, 2, 0), 2 << 28 | 0x123 << 16 | 0x4567)
    case.write(vc_address(port, 2, 1), 1)
    traffic(41, 10, [0, 1, 2])
    case.finish()

    for address in [0x0020 + 4 * index for index in range(14)]:
        case.check(address)
    case.check_pw(50)
    for vc in range(3):
        case.check(vc_address(port, vc, 3))
        case.check(queue_address(port << 5 | vc))

    # reads back to back after each write, on ports at both ends and in the middle
    written = []
    for other, vc in ((0, 3), (4, 11), (7, PORT_VCS - 1)):
        for word, value in ((0, rng.getrandbits(30)), (1, rng.getrandbits(32) | 1)):
            address = vc_address(other, vc, word)
            case.write(address, value)
            for _ in range(4):
                case.check_next(address)
            written.append(address)
    for address in written + written[::-1]:
        case.check_next(address)

    # the status read goes to every port at once
    case.write(vc_address(2, 6, 0), rng.getrandbits(30))
    for _ in range(3):
        case.check_next(0x0004)
    case.check_next(vc_address(2, 6, 0))
    case.write(0x0004, 0xFFFFFFFF)
    for _ in range(4):
        case.check_next(0x0004)
    for address in written[:2]:
        case.check_next(address)
        case.check_next(0x0004)
    return case


CASES = {
    "workload": workload,
    "linerate": linerate,
    "dequeue": dequeue,
    "reorder": reorder,
    "drops": drops,
    "fullset": fullset,
    "pause": pause,
    "ahb": ahb,
    "held": held,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (all by default)")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    for name in args.names:
        case = CASES[name]()
        case.save(args.out / name)
        print(f"{name}: {case.packets} packets, {len(case.beats)} beats, "
              f"{sum(len(cells) for cells in case.model.line.values())} cells, {len(case.host)} host operations")


if __name__ == "__main__":
    main()
