from collections import deque

FIFO_CELLS = 2


class Shaper:
    """GCRA shaper and line of one partition, one step per line cell slot."""

    def __init__(self, vcs=32, slot_bits=16, gcra_bits=14, idle_clamp=True):
        self.vcs = vcs
        self.modulus = 1 << slot_bits
        self.half = self.modulus >> 1
        self.gcra_mask = (1 << gcra_bits) - 1
        self.idle_clamp = idle_clamp
        self.increment = [0] * vcs
        self.limit = [0] * vcs
        self.tat = [0] * vcs
        self.backlog = [0] * vcs
        self.in_flight = [False] * vcs
        self.fifo = deque()
        self.pointer = 0
        self.slot = 0

    def set_gcra(self, vc, increment, limit=0):
        self.increment[vc] = increment & self.gcra_mask
        self.limit[vc] = limit & self.gcra_mask

    def difference(self, a, b):
        value = (a - b) % self.modulus
        return value - self.modulus if value >= self.half else value

    def eligible(self, vc, earliest):
        if self.backlog[vc] == 0 or self.in_flight[vc] or self.increment[vc] == 0:
            return False
        return self.difference(self.tat[vc] - self.limit[vc], earliest) <= 0

    def step(self, arrivals=()):
        """Run one slot and return the VC whose cell starts in it, or None."""
        slot = self.slot
        departed = None

        # departure at the slot start
        if self.fifo:
            departed = self.fifo.popleft()
            if self.difference(self.tat[departed], slot) < 0:
                self.tat[departed] = slot
            self.tat[departed] = (self.tat[departed] + self.increment[departed]) % self.modulus
            self.in_flight[departed] = False

        for vc in arrivals:
            self.backlog[vc] += 1

        # idle clamp: a VC that cannot be granted (backlog 0 or T = 0) and has no cell in flight
        if self.idle_clamp:
            for vc in range(self.vcs):
                idle = (self.backlog[vc] == 0 or self.increment[vc] == 0) and not self.in_flight[vc]
                if idle and self.difference(self.tat[vc], slot) < 0:
                    self.tat[vc] = slot

        # one grant per slot, round robin
        if len(self.fifo) < FIFO_CELLS:
            earliest = (slot + 1 + len(self.fifo)) % self.modulus
            for offset in range(self.vcs):
                vc = (self.pointer + offset) % self.vcs
                if self.eligible(vc, earliest):
                    self.backlog[vc] -= 1
                    self.in_flight[vc] = True
                    self.fifo.append(vc)
                    self.pointer = (vc + 1) % self.vcs
                    break

        self.slot = (slot + 1) % self.modulus
        return departed

    def run(self, slots, arrivals=None):
        """Run a number of slots with arrivals given as {slot index: [vc, ...]}.

        Returns the line as a list with one VC or None (idle cell) per slot.
        """
        arrivals = arrivals or {}
        return [self.step(arrivals.get(index, ())) for index in range(slots)]
