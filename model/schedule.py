"""Decode schedule, cycle by cycle"""

from dataclasses import dataclass, field

from .delay import cells, corner
from .table import RECORD_ORDER, bank_of

FRAME = 80
READ_CYCLES = 64
QUEUE_ENTRIES = 12
RECORD_START = 8
HEADS = 16
SLOTS = 4
BUFFERS = 8

# queue of each record symbol on the near face; the far face adds 4
RECORD_LANES = [e % 4 for e in RECORD_ORDER]


class ColumnEntry:
    def __init__(self):
        self.column = None
        self.depth = None
        self.previous_valid = False

    def take(self, column):
        self.column = column
        self.depth = None
        self.previous_valid = False

    def knows(self, z):
        if self.depth is None:
            return False
        return z == self.depth or (self.previous_valid and z == self.depth - 1)

    def found(self, z):
        if self.depth is not None and z == self.depth + 1:
            self.previous_valid = True
            self.depth = z
        elif self.knows(z):
            pass
        else:
            self.depth = z
            self.previous_valid = False


class Decoder:
    def __init__(self, bank):
        self.bank = bank
        self.entries = [ColumnEntry(), ColumnEntry()]
        self.nodes = []
        self.steps = []
        self.start_left = 0
        self.symbols = []
        self.position = 0
        self.heads_at = None
        self.busy_cycles = 0
        self.walk_nodes = 0

    def begin_job(self, cell):
        columns = []
        for f in range(4):
            x, y, _ = corner(cell, f % 2, f // 2, 0)
            if bank_of(x, y) == self.bank:
                columns.append((x, y))

        # entries: a column keeps its match, the other takes what matched nothing
        kept = {}
        for column in columns:
            for i, entry in enumerate(self.entries):
                if entry.column == column and i not in kept.values():
                    kept[column] = i
                    break
        free = [i for i in range(2) if i not in kept.values()]
        for column in columns:
            if column not in kept:
                i = free.pop(0)
                self.entries[i].take(column)
                kept[column] = i

        near, far = cell[2], (cell[2] + 1) % 16
        if self.bank == 0:
            order = [(0, near, 0), (0, far, 1), (1, near, 0), (1, far, 1)]
        else:
            order = [(0, far, 1), (0, near, 0), (1, far, 1), (1, near, 0)]
        self.nodes = [(self.entries[kept[columns[c]]], z, face) for c, z, face in order]
        self.steps = []
        self.symbols = []
        self.start_left = 0

    def plan_node(self):
        """Expand the next node into its walk and its decode."""
        entry, z, face = self.nodes.pop(0)
        if z > 0 and not entry.knows(z) and not entry.knows(z - 1):
            for k in range(z):
                self.steps.append(("walk", entry, k, None))
        self.steps.append(("decode", entry, z, face))

    def next_step(self):
        if not self.steps:
            if not self.nodes:
                return False
            self.plan_node()
        kind, entry, z, face = self.steps.pop(0)
        self.step = (kind, entry, z)
        self.start_left = RECORD_START
        if kind == "walk":
            self.symbols = [None] * HEADS
            self.walk_nodes += 1
        else:
            self.symbols = [lane + 4 * face for lane in RECORD_LANES]
        self.position = 0
        return True

    def idle(self):
        return not self.nodes and not self.steps and self.position >= len(self.symbols) and self.start_left == 0

    def cycle(self, room, taken):
        """Run one cycle: return the queue pushed into, or None."""
        if self.start_left == 0 and self.position >= len(self.symbols):
            if not self.next_step():
                return None
        self.busy_cycles += 1
        if self.start_left > 0:
            self.start_left -= 1
            return None
        target = self.symbols[self.position]
        if target is not None and (room[target] <= 0 or target in taken):
            return None
        self.position += 1
        if self.position == HEADS:
            kind, entry, z = self.step
            entry.found(z)
        return target


@dataclass
class Job:
    line: object
    index: int
    cell: tuple
    slot: int
    issued: int
    decoded: int = None
    loaded: int = None
    writes_left: int = 0


@dataclass
class Line:
    descriptor: object
    accepted: int
    strobe: int = None
    sequence: list = field(default_factory=list)
    point_cell: list = field(default_factory=list)
    held: dict = field(default_factory=dict)
    issued: int = 0
    frames: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    ended: int = None

    def __post_init__(self):
        line_cells = cells(self.descriptor)
        for k, cell in enumerate(line_cells):
            if not self.sequence or self.sequence[-1][0] != cell:
                self.sequence.append((cell, k))
            self.point_cell.append(len(self.sequence) - 1)

    def running(self, cycle):
        return self.strobe is not None and cycle < self.strobe + FRAME * self.descriptor.count


class Schedule:
    """The decode schedule of one core from an idle start, with descriptor offers and strobes."""

    def __init__(self):
        self.decoders = [Decoder(0), Decoder(1)]
        self.queues = [[] for _ in range(BUFFERS)]
        self.slot_owner = [None] * SLOTS
        self.lines = []
        self.finished = []
        self.offers = []
        self.strobes = []
        self.job = None
        self.jobs = []
        self.cycle = 0
        self.ignored_strobes = []

    def offer(self, cycle, descriptor):
        self.offers.append((cycle, descriptor))

    def strobe(self, cycle):
        self.strobes.append(cycle)

    def writes_allowed(self):
        active = self.lines[0] if self.lines else None
        if active is not None and active.running(self.cycle):
            return (self.cycle - active.strobe) % FRAME >= READ_CYCLES
        return True

    def accept(self):
        if self.offers and self.offers[0][0] <= self.cycle and len(self.lines) < 2:
            _, descriptor = self.offers.pop(0)
            self.lines.append(Line(descriptor, self.cycle))

    def take_strobe(self):
        if self.strobes and self.strobes[0] <= self.cycle:
            self.strobes.pop(0)
            active = self.lines[0] if self.lines else None
            if active is not None and active.strobe is None:
                active.strobe = self.cycle
            else:
                self.ignored_strobes.append(self.cycle)

    def frame_start(self):
        active = self.lines[0] if self.lines else None
        if active is None or active.strobe is None:
            return
        offset = self.cycle - active.strobe
        if offset % FRAME:
            return
        k = offset // FRAME
        if k == active.descriptor.count:
            for slot in active.held.values():
                self.slot_owner[slot] = None
            active.held.clear()
            active.ended = self.cycle
            self.finished.append(self.lines.pop(0))
            return
        index = active.point_cell[k]
        for earlier in [i for i in active.held if i < index]:
            self.slot_owner[active.held.pop(earlier)] = None
        slot = active.held.get(index)
        job = next((j for j in active.jobs if j.index == index), None)
        loaded = slot is not None and job is not None and job.loaded is not None
        active.frames.append(loaded)

    def issue(self):
        if self.job is not None:
            return
        for line in self.lines:
            if len(line.held) >= 2 or line.issued >= len(line.sequence):
                continue
            cell, first_point = line.sequence[line.issued]
            if self.cycle < line.accepted + first_point + 1:
                continue
            if None not in self.slot_owner:
                return
            slot = self.slot_owner.index(None)
            self.slot_owner[slot] = line
            line.held[line.issued] = slot
            job = Job(line, line.issued, cell, slot, self.cycle)
            line.issued += 1
            line.jobs.append(job)
            self.jobs.append(job)
            self.job = job
            for decoder in self.decoders:
                decoder.begin_job(cell)
            return

    def step(self):
        self.accept()
        self.take_strobe()
        self.frame_start()
        room = [QUEUE_ENTRIES - len(q) for q in self.queues]

        # decoders, decoder 0 first on a shared queue
        if self.job is not None and self.job.issued < self.cycle:
            taken = set()
            for decoder in self.decoders:
                target = decoder.cycle(room, taken)
                if target is not None:
                    taken.add(target)
                    self.queues[target].append(self.job)
                    self.job.writes_left += 1
            if all(d.idle() for d in self.decoders):
                self.job.decoded = self.cycle
                self.job = None

        # buffer writes from the entries present at the start of the cycle
        if self.writes_allowed():
            for q, queue in enumerate(self.queues):
                if room[q] < QUEUE_ENTRIES:
                    job = queue.pop(0)
                    job.writes_left -= 1
                    if job.decoded is not None and job.writes_left == 0:
                        job.loaded = self.cycle + 1
        for job in self.jobs:
            if job.loaded is None and job.decoded is not None and job.writes_left == 0:
                job.loaded = self.cycle + 1

        self.issue()
        self.cycle += 1

    def run(self, until):
        while self.cycle < until:
            self.step()

    def run_until(self, condition, limit):
        while not condition():
            if self.cycle >= limit:
                raise RuntimeError(f"schedule did not settle by cycle {limit}")
            self.step()
