import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import atm  # noqa: E402
import engine  # noqa: E402
import placer  # noqa: E402


class Harness:
    """An engine with PW 3 on port 2 and VCs 0 to 3 open on keys VCI 100 to 103."""

    PW = 3
    PORT = 2
    VPI = 7

    def __init__(self, increment=1, limit=512):
        self.engine = engine.Engine()
        self.write(0x1000 + self.PW * 32, self.PORT << 1 | 1)
        connections = [(self.PW, self.VPI, 100 + vc, vc) for vc in range(4)]
        for address, data in placer.place_port(self.PORT, connections):
            self.write(address, data)
        for vc in range(4):
            queue = self.PORT << 5 | vc
            self.write(0x3000 + queue * 8, limit << 16)
            self.write(0x8000 + self.PORT * 0x1000 + vc * 16, (200 + vc) << 16 | 300 + vc)
            self.write(0x8004 + self.PORT * 0x1000 + vc * 16, increment)

    def write(self, address, data):
        self.engine.write(address, data)

    def read(self, address):
        return self.engine.read(address)

    def cell(self, vc, tag):
        payload = bytes([tag & 0xFF, tag >> 8 & 0xFF]) + bytes(46)
        return atm.make_cell(self.VPI, 100 + vc, payload)

    def send(self, number, vcs=(0,), tag=None, pw=None):
        tag = number if tag is None else tag
        data = number.to_bytes(4, "big") + b"".join(self.cell(vc, tag) for vc in vcs)
        self.engine.packet(self.PW if pw is None else pw, data)

    def tags(self, vc=0):
        cells = self.engine.line.get((self.PORT, vc), [])
        return [cell[6] | cell[7] << 8 for cell in cells]

    def counter(self, name):
        return self.engine.counters[name]

    def expected(self):
        return self.read(0x1000 + self.PW * 32) >> 16


@pytest.fixture
def harness():
    return Harness()


@pytest.fixture
def harness_factory():
    return Harness
