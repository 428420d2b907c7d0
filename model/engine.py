import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

import atm
import placer

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "top" / "hopea_pkg.sv"


def package_value(name, path=PACKAGE):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(rf"\blocalparam\s+(?:int\s+(?:unsigned\s+)?)?{name}\s*=\s*(\d+)\s*;", text)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one localparam {name}, found {len(found)}")
    return int(found[0])


PORTS = 8
QUEUES = 256
PWS = 64
BUF_CELLS = 512
SEQ_SPACE = 65535
WINDOW = 8
HISTORY = 16
LATE_RUN_MAX = 255
ID_VALUE = 0x48505745

# shaped VCs per port, taken from the RTL package so that the two always agree
PORT_VCS = package_value("PORT_VCS")
if not 1 <= PORT_VCS <= placer.BLOCK_ENTRIES:
    raise RuntimeError(f"{PACKAGE}: PORT_VCS = {PORT_VCS} does not fit a block of {placer.BLOCK_ENTRIES}")

# width of the T and L fields of VC_GCRA
GCRA_MASK = (1 << package_value("GCRA_BITS")) - 1

COUNTERS = [
    "pkt_in", "cw_err", "cell_in", "frag", "vc_miss", "buf_full", "qlimit",
    "late", "dup", "lost", "cell_enq", "cell_deq", "timeout", "disabled",
]
COUNTER_BASE = 0x20


def seq_next(number, step=1):
    return (number - 1 + step) % SEQ_SPACE + 1


def seq_distance(number, expected):
    return (number - expected) % SEQ_SPACE


@dataclass
class PwState:
    enable: bool = False
    port: int = 0
    resync: bool = True
    expected: int = 0
    held: dict = field(default_factory=dict)
    history: int = 0
    late_run: int = 0
    late: int = 0
    dup: int = 0
    lost: int = 0


@dataclass
class QueueState:
    limit: int = 0
    drops: int = 0
    cells: deque = field(default_factory=deque)


@dataclass
class VcOut:
    vpi: int = 0
    vci: int = 0
    clp_rule: int = 0
    increment: int = 0
    limit: int = 0
    sent: int = 0


class Engine:
    """Transaction-level model of hopea_pwe after reset and init.

    A queue whose VC has GCRA T = 0 keeps its cells. Every other queue is
    taken to drain before the buffer or its limit is reached, so its cells
    go to the line as soon as they are linked.
    """

    def __init__(self):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sweep_limit = 0
        self.resync_late = 0
        self.pws = [PwState() for _ in range(PWS)]
        self.vc_table = [0] * QUEUES
        self.vc_map = [0] * QUEUES
        self.staged_key = 0
        self.queues = [QueueState() for _ in range(QUEUES)]
        self.held_cells = 0
        self.vc_out = [VcOut() for _ in range(QUEUES)]
        self.port_cells_sent = [0] * PORTS
        self.line = {}

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # buffer and queues

    def used_cells(self):
        return self.held_cells + sum(len(queue.cells) for queue in self.queues)

    def flowing(self, queue):
        return self.vc_out[queue].increment != 0

    def enqueue(self, queue, cell):
        state = self.queues[queue]
        if len(state.cells) >= state.limit:
            self.count("qlimit")
            state.drops = (state.drops + 1) & 0xFFFF
            return False
        self.count("cell_enq")
        state.cells.append(cell)
        if self.flowing(queue):
            self.drain(queue)
        return True

    def link(self, queue, cell):
        if self.used_cells() >= BUF_CELLS:
            self.count("buf_full")
            return
        self.enqueue(queue, cell)

    def drain(self, queue):
        state = self.queues[queue]
        out = self.vc_out[queue]
        port = queue >> 5
        while state.cells:
            cell = atm.rewrite(state.cells.popleft(), out.vpi, out.vci, out.clp_rule)
            self.line.setdefault((port, queue & 31), []).append(atm.line_cell(cell))
            self.count("cell_deq")
            out.sent = (out.sent + 1) & 0xFFFFFFFF
            self.port_cells_sent[port] = (self.port_cells_sent[port] + 1) & 0xFFFFFFFF

    def release(self, chain):
        for queue, cell in chain:
            self.held_cells -= 1
            self.enqueue(queue, cell)

    # vc lookup

    def lookup(self, pw, port, cell):
        vpi, vci, _, _ = atm.unpack_header(cell)
        base = port * placer.BLOCK_ENTRIES
        block = self.vc_table[base:base + placer.BLOCK_ENTRIES]
        index, _ = placer.bisect(block, placer.make_key(pw, vpi, vci))
        if index is None or self.vc_map[base + index] >= PORT_VCS:
            self.count("vc_miss")
            return None
        return port << 5 | self.vc_map[base + index]

    # reorder window

    def step(self, pw, seen):
        state = self.pws[pw]
        chain = state.held.pop(state.expected, None)
        if chain is not None:
            self.release(chain)
            seen = True
        state.history = (state.history << 1 | int(seen)) & ((1 << HISTORY) - 1)
        state.expected = seq_next(state.expected)
        return chain is not None

    def release_ready(self, pw):
        state = self.pws[pw]
        while state.expected in state.held:
            self.step(pw, True)

    def release_all(self, pw, count_lost):
        state = self.pws[pw]
        released = 0
        while state.held:
            if self.step(pw, False):
                released += 1
            elif count_lost:
                self.count("lost")
                state.lost += 1
        return released

    def behind(self, pw, distance):
        state = self.pws[pw]
        back = SEQ_SPACE - distance
        if back <= HISTORY and state.history >> (back - 1) & 1:
            self.count("dup")
            state.dup += 1
            state.late_run = 0
            return
        self.count("late")
        state.late += 1
        state.late_run = min(state.late_run + 1, LATE_RUN_MAX)
        if self.resync_late and state.late_run >= self.resync_late:
            state.resync = True
            state.late_run = 0

    def move_window(self, pw, number):
        state = self.pws[pw]
        target = seq_next(number, SEQ_SPACE - (WINDOW - 1))
        while state.expected != target:
            if state.expected not in state.held:
                self.count("lost")
                state.lost += 1
            self.step(pw, False)
        self.release_ready(pw)

    def decide(self, pw, number):
        """Return 'link', 'hold' or None (dropped) for a sequence number."""
        state = self.pws[pw]
        if number == 0:
            return "link"
        if state.resync:
            self.release_all(pw, False)
            state.resync = False
            state.late_run = 0
            state.history = 0
            state.expected = number
            return "link"
        distance = seq_distance(number, state.expected)
        if distance > SEQ_SPACE // 2:
            self.behind(pw, distance)
            return None
        state.late_run = 0
        if distance >= WINDOW:
            self.move_window(pw, number)
            distance = seq_distance(number, state.expected)
        if distance == 0:
            return "link"
        if number in state.held:
            self.count("dup")
            state.dup += 1
            return None
        return "hold"

    # packet path

    def packet(self, pw, data):
        self.count("pkt_in")
        control = int.from_bytes(data[:4], "big")

        # a packet under 4 bytes has no whole control word
        if len(data) < 4 or control >> 28:
            self.count("cw_err")
            return
        state = self.pws[pw]
        if not state.enable:
            self.count("disabled")
            return
        number = control & 0xFFFF
        action = self.decide(pw, number)
        if action is None:
            return

        payload = data[4:]
        whole = len(payload) // atm.CELL_BYTES
        cells = [payload[i * atm.CELL_BYTES:(i + 1) * atm.CELL_BYTES] for i in range(whole)]
        self.count("cell_in", whole)
        if len(payload) % atm.CELL_BYTES:
            self.count("frag")

        if action == "link":
            for cell in cells:
                queue = self.lookup(pw, state.port, cell)
                if queue is not None:
                    self.link(queue, cell)
            if number:
                self.step(pw, True)
                self.release_ready(pw)
            return

        chain = []
        for cell in cells:
            queue = self.lookup(pw, state.port, cell)
            if queue is None:
                continue
            if self.used_cells() >= BUF_CELLS:
                self.count("buf_full")
                continue
            self.held_cells += 1
            chain.append((queue, cell))
        state.held[number] = chain

    def sweep(self):
        """Time out every PW that holds packets, as a long host wait does."""
        if not self.sweep_limit:
            return
        for pw in range(PWS):
            if self.pws[pw].held:
                self.count("timeout", self.release_all(pw, True))

    # host registers

    def write(self, address, data):
        if address == 0x0008:
            self.sweep_limit = data & 0xFFFF
        elif address == 0x000C:
            self.resync_late = data & 0xFF
        elif 0x1000 <= address < 0x1800:
            pw, word = (address - 0x1000) >> 5, (address >> 2) & 7
            if word == 0:
                state = self.pws[pw]
                state.enable = bool(data & 1)
                state.port = data >> 1 & 7
                if data & 0x10:
                    state.resync = True
        elif 0x2000 <= address < 0x2800:
            entry, word = (address - 0x2000) >> 3, (address >> 2) & 1
            if word == 0:
                self.staged_key = data & 0x0FFFFFFF
            else:
                self.vc_table[entry] = (data & 0x3F) << 28 | self.staged_key
        elif 0x2800 <= address < 0x2C00:
            self.vc_map[(address - 0x2800) >> 2] = data & 0x1F
        elif 0x3000 <= address < 0x3800:
            queue, word = (address - 0x3000) >> 3, (address >> 2) & 1
            if word == 0:
                self.queues[queue].limit = data >> 16 & 0x3FF
        elif 0x8000 <= address < 0x10000:
            self.port_write(address >> 12 & 7, address & 0xFFF, data)

    def port_write(self, port, offset, data):
        vc, word = offset >> 4, (offset >> 2) & 3
        if offset >= 0x200 or vc >= PORT_VCS:
            return
        queue = port << 5 | vc
        out = self.vc_out[queue]
        if word == 0:
            out.vci = data & 0xFFFF
            out.vpi = data >> 16 & 0xFFF
            out.clp_rule = data >> 28 & 3
        elif word == 1:
            out.increment = data & GCRA_MASK
            out.limit = data >> 16 & GCRA_MASK
            if out.increment:
                self.drain(queue)

    def read(self, address):
        """Return a register value, or None where the value depends on timing."""
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return 0xFF01
        if address == 0x0008:
            return self.sweep_limit
        if address == 0x000C:
            return self.resync_late
        if address == 0x0010:
            return BUF_CELLS - self.used_cells()
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTERS) and address % 4 == 0:
            return self.counters[COUNTERS[(address - COUNTER_BASE) >> 2]]
        if 0x1000 <= address < 0x1800:
            pw, word = (address - 0x1000) >> 5, (address >> 2) & 7
            if word:
                return None
            state = self.pws[pw]
            return (state.expected << 16 | state.late_run << 5 | int(state.resync) << 4
                    | state.port << 1 | int(state.enable))
        if 0x2000 <= address < 0x2800:
            key = self.vc_table[(address - 0x2000) >> 3]
            return key >> 28 if address & 4 else key & 0x0FFFFFFF
        if 0x2800 <= address < 0x2C00:
            return self.vc_map[(address - 0x2800) >> 2]
        if 0x3000 <= address < 0x3800:
            queue = self.queues[(address - 0x3000) >> 3]
            if address & 4:
                return queue.drops
            return queue.limit << 16 | len(queue.cells)
        if 0x8000 <= address < 0x10000:
            return self.port_read(address >> 12 & 7, address & 0xFFF)
        return None

    def port_read(self, port, offset):
        if offset < 0x200:
            vc, word = offset >> 4, (offset >> 2) & 3
            if vc >= PORT_VCS:
                return 0
            out = self.vc_out[port << 5 | vc]
            if word == 0:
                return out.clp_rule << 28 | out.vpi << 16 | out.vci
            if word == 1:
                return out.limit << 16 | out.increment
            if word == 3:
                return out.sent
            return None
        if offset == 0x808:
            return self.port_cells_sent[port]
        if offset in (0x800, 0x804, 0x80C, 0x810):
            return None
        return 0

    def counter_values(self):
        return [self.counters[name] for name in COUNTERS]
