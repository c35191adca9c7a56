from collections import deque

from cells import CONTROL, ETHERNET, IDLE, QUEUE_CELLS, VIDEO, idle_cell


class CellQueue:
    def __init__(self, capacity):
        self.capacity = capacity
        self.cells = deque()
        self.high_water = 0

    def __len__(self):
        return len(self.cells)

    def has_room(self):
        return len(self.cells) < self.capacity

    def push(self, cell):
        if not self.has_room():
            raise OverflowError("queue full")
        self.cells.append(cell)
        self.high_water = max(self.high_water, len(self.cells))

    def pop(self):
        return self.cells.popleft()


def make_queues():
    return [CellQueue(capacity) for capacity in QUEUE_CELLS]


class Scheduler:
    """Fills cell slots from the queues. forced_idle=N sends an idle cell in every N-th slot."""

    def __init__(self, queues, forced_idle=None):
        self.queues = queues
        self.forced_idle = forced_idle
        self.last_served = {VIDEO: VIDEO[-1], ETHERNET: ETHERNET[-1]}
        self.slot = 0

    def round_robin(self, group):
        start = group.index(self.last_served[group]) + 1
        for offset in range(len(group)):
            queue = group[(start + offset) % len(group)]
            if self.queues[queue]:
                self.last_served[group] = queue
                return queue
        return None

    def next_cell(self, hold=False):
        """(tunnel, cell) for the next slot."""
        slot = self.slot
        self.slot += 1
        if hold or (self.forced_idle and slot % self.forced_idle == self.forced_idle - 1):
            return IDLE, idle_cell()

        if self.queues[CONTROL]:
            return CONTROL, self.queues[CONTROL].pop()
        for group in (VIDEO, ETHERNET):
            queue = self.round_robin(group)
            if queue is not None:
                return queue, self.queues[queue].pop()
        return IDLE, idle_cell()
