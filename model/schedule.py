"""Decode schedule, cycle by cycle"""

from dataclasses import dataclass, field

from .delay import cells, corner
from .table import ELEMENTS, GROUPS, bank_of

ELEMENTS_PER_FRAME = 256
REFILL_CYCLES = 16
LANES = 4
READ_CYCLES = ELEMENTS_PER_FRAME // LANES
FRAME = READ_CYCLES + REFILL_CYCLES
QUEUE_ENTRIES = 12
RECORD_START = 8
HEADS = 16
SLOTS = 4
BUFFERS = 8
STEPS = 4
CONTEXTS = 2
PENDING_FRAMES = 10

# Registered cycles in the slot table between the cycle after a job's last write and its loaded flag: the step's
# finished flag and the loaded flag. A frame reads the flags as they stand in the cycle before it begins, so a flag
# set at the edge at which a frame begins is too late for that frame.
SLOT_FLAG_CYCLES = 2

# store reads, each word used from the third cycle after its read edge
READ_LATENCY = 3
READ_CREDIT = 4
READ_INTERVAL = 2
RELEASE_2_READ_INTERVAL = 1

# The first record word is read so that it can be used in cycle RECORD_START of the record, counted from 0 at
# its plan cycle. The RTL reads it one cycle earlier, so the model's record start is one cycle longer.
FIRST_READ = RECORD_START - READ_LATENCY

# bit window
WORD_BITS = 64
WINDOW_BITS = 33
LONGEST_CODEWORD = 33

# lanes of a decoded node's writes: each group's held-back head, then its other 15 values
WRITE_LANES = [j % 4 for _ in range(GROUPS) for j in range(16)]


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

    def found(self, z, back=False):
        if self.depth is not None and z == self.depth + 1:
            self.previous_valid = True
            self.depth = z
        elif back and self.depth is not None and z == self.depth - 1:
            self.previous_valid = True
        elif self.knows(z):
            pass
        else:
            self.depth = z
            self.previous_valid = False


def longest_record(node):
    return [LONGEST_CODEWORD] * ELEMENTS


class Window:
    """Record words in flight from the store bank and held in the bit window."""

    def __init__(self, plan_cycle, read_interval):
        self.read_interval = read_interval
        self.first_read = plan_cycle + FIRST_READ
        self.first_word = self.first_read + READ_LATENCY
        self.last_read = self.first_read
        self.reads = [self.first_read]
        self.words = 0
        self.position = 0

    def advance(self, cycle):
        """Take in the words that arrive for this cycle, then issue a read on credit."""
        while self.reads and self.reads[0] + READ_LATENCY <= cycle:
            self.reads.pop(0)
            self.words += 1
        if cycle < self.first_read or cycle + 1 - self.last_read < self.read_interval:
            return
        if self.words + len(self.reads) < READ_CREDIT:
            self.last_read = cycle + 1
            self.reads.append(cycle + 1)

    def have_bits(self):
        return self.words >= 2 or (self.words == 1 and WORD_BITS - self.position >= WINDOW_BITS)

    def take(self, length):
        self.position += length
        if self.position >= WORD_BITS:
            self.position -= WORD_BITS
            self.words -= 1


def decode_order(bank, cell):
    """Return (column, z, face) of the four nodes of a decoder's job, in step order."""
    near, far = cell[2], (cell[2] + 1) % 16
    if bank == 0:
        return [(0, near, 0), (0, far, 1), (1, near, 0), (1, far, 1)]
    return [(0, far, 1), (0, near, 0), (1, far, 1), (1, near, 0)]


class Decoder:
    def __init__(self, bank, column_order=True, step_back=True, read_interval=READ_INTERVAL,
                 record_lengths=longest_record):
        self.bank = bank
        self.column_order = column_order
        self.step_back = step_back
        self.read_interval = read_interval
        self.record_lengths = record_lengths
        self.entries = [[ColumnEntry(), ColumnEntry()] for _ in range(CONTEXTS)]
        self.order = [None] * CONTEXTS
        self.plan = []
        self.node = None
        self.targets = []
        self.lengths = []
        self.window = None
        self.position = 0
        self.busy_cycles = 0
        self.walk_nodes = 0
        self.back_nodes = 0
        self.decoded_nodes = 0
        self.word_waits = 0

    def clear_columns(self):
        for pair in self.entries:
            for entry in pair:
                entry.take(None)

    def columns(self, cell):
        """The job's two columns in this bank, in order of their lowest field index."""
        columns = []
        for f in range(4):
            x, y, _ = corner(cell, f % 2, f // 2, 0)
            if bank_of(x, y) == self.bank:
                columns.append((x, y))
        return columns

    def ordered_columns(self, cell, context):
        """The job's two columns in step order: a new column goes first when the other is held."""
        columns = self.columns(cell)
        held = [column for column in columns if any(entry.column == column for entry in self.entries[context])]
        if self.column_order and held == columns[:1]:
            columns.reverse()
        return columns

    def match(self, columns, context):
        """Give each column of the job an entry of the line context's pair."""
        pair = self.entries[context]
        kept = {}
        for column in columns:
            for i, entry in enumerate(pair):
                if entry.column == column and i not in kept.values():
                    kept[column] = i
                    break
        free = [i for i in range(2) if i not in kept.values()]
        for column in columns:
            if column not in kept:
                i = free.pop(0)
                pair[i].take(column)
                kept[column] = i
        return [pair[kept[column]] for column in columns]

    def begin_step(self, cell, context, index):
        # fix the column order at the job's first step, before the entries move
        if index == 0:
            self.order[context] = self.ordered_columns(cell, context)
        entries = self.match(self.order[context], context)
        column, z, face = decode_order(self.bank, cell)[index]
        entry = entries[column]
        self.plan = []
        if z > 0 and not entry.knows(z) and not entry.knows(z - 1):
            if self.step_back and entry.knows(z + 1):
                self.plan.append(("back", entry, z, None))
            else:
                self.plan.extend(("walk", entry, k, None) for k in range(z))
        self.plan.append(("decode", entry, z, face))
        self.targets = []
        self.lengths = []
        self.position = 0

    def next_node(self, cycle):
        kind, entry, z, face = self.plan.pop(0)
        self.node = (kind, entry, z)
        self.window = Window(cycle, self.read_interval)
        self.targets = [None] * HEADS
        if kind == "walk":
            self.walk_nodes += 1
        elif kind == "back":
            self.back_nodes += 1
        else:
            self.decoded_nodes += 1
            self.targets += [lane + 4 * face for lane in WRITE_LANES]

        # codeword length of each target, 0 for a held-back head write
        record = self.record_lengths((*entry.column, z + 1 if kind == "back" else z))
        self.lengths = list(record[:HEADS])
        if kind == "decode":
            for g in range(GROUPS):
                first = HEADS + 15 * g
                self.lengths += [0] + list(record[first:first + 15])
        self.position = 0

    def done(self):
        return not self.plan and self.position >= len(self.targets)

    def cycle(self, now, room, taken):
        """Run cycle now: return the queue pushed into, or None."""
        if self.position >= len(self.targets):
            if not self.plan:
                return None
            self.next_node(now)
        self.busy_cycles += 1
        self.window.advance(now)
        target = self.targets[self.position]
        length = self.lengths[self.position]
        if length and not self.window.have_bits():
            if now >= self.window.first_word:
                self.word_waits += 1
            return None
        if target is not None and (room[target] <= 0 or target in taken):
            return None
        self.window.take(length)
        self.position += 1
        if self.position == HEADS:
            kind, entry, z = self.node
            entry.found(z, back=kind == "back")
        return target


@dataclass
class Job:
    line: object
    index: int
    cell: tuple
    slot: int
    issued: int
    steps_started: int = 0
    steps_done: int = 0
    step_starts: list = field(default_factory=list)
    decoded: int = None
    loaded: int = None
    writes_left: int = 0


@dataclass
class Line:
    descriptor: object
    accepted: int
    context: int = 0
    strobe: int = None
    sequence: list = field(default_factory=list)
    point_cell: list = field(default_factory=list)
    held: dict = field(default_factory=dict)
    issued: int = 0
    walk_point: int = 0
    frame: int = FRAME
    frames: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    ended: int = None

    def __post_init__(self):
        line_cells = cells(self.descriptor)
        for k, cell in enumerate(line_cells):
            if not self.sequence or self.sequence[-1][0] != cell:
                self.sequence.append((cell, k))
            self.point_cell.append(len(self.sequence) - 1)

    def running(self, cycle):
        return self.strobe is not None and cycle < self.strobe + self.frame * self.descriptor.count

    def walk_done(self):
        return self.walk_point >= self.descriptor.count

    def focal_point(self, cycle):
        if self.strobe is None or cycle < self.strobe:
            return 0
        return (cycle - self.strobe) // self.frame

    def frames_to_crossing(self, cycle):
        """Next crossing point less the current focal point, as far as the walk has seen."""
        current = self.focal_point(cycle)
        for _, first_point in self.sequence:
            if first_point > current:
                if first_point < self.walk_point:
                    return first_point - current
                break
        return self.walk_point - current

    def next_job(self):
        return next((job for job in self.jobs if job.steps_started < STEPS), None)


class Schedule:
    """The decode schedule of one core from an idle start, with descriptor offers and strobes.

    With toggle set, a line accepted while no line is held takes the other line context than the last line
    accepted, instead of the active line's. The specification leaves this choice open. A step gap adds idle
    cycles between two steps, to try the cases against a slower implementation. Clearing column_order or
    step_back drops that rule (field order always, or a walk from node 0), to show which cases need it.

    mute is CTRL.MUTE. The host can change it only while the core is idle, so it holds for whole lines. A muted
    line runs, loads and underruns exactly as an unmuted one, and none of its frames drives beats.

    read_interval is 2 for the store access of release 3.0, at most every other cycle, and 1 for release 2.0.
    lanes is the LANES parameter: a frame has 256 / lanes read cycles and 16 refill cycles.

    With slot_flag set, a job counts as loaded as the slot table flags it, SLOT_FLAG_CYCLES after the cycle that
    follows its last write, and a frame finds its cell loaded only if the flag was set before the frame began.
    Cleared, a job counts as loaded in the cycle after its last write, and a frame that begins in that cycle finds
    it loaded: the count with which the testbench's case files were generated.
    record_lengths gives the codeword lengths of a node's record in record order, the longest everywhere unless a
    table is given."""

    def __init__(self, toggle=False, step_gap=0, column_order=True, step_back=True, mute=False,
                 read_interval=READ_INTERVAL, record_lengths=longest_record, lanes=LANES, slot_flag=True):
        if lanes not in (2, 4):
            raise ValueError("LANES must be 2 or 4")
        self.read_cycles = ELEMENTS_PER_FRAME // lanes
        self.frame = self.read_cycles + REFILL_CYCLES
        self.flag_cycles = SLOT_FLAG_CYCLES if slot_flag else 0
        self.flag_before_frame = slot_flag
        self.decoders = [Decoder(bank, column_order, step_back, read_interval, record_lengths) for bank in range(2)]
        self.queues = [[] for _ in range(BUFFERS)]
        self.slot_owner = [None] * SLOTS
        self.lines = []
        self.finished = []
        self.offers = []
        self.strobes = []
        self.jobs = []
        self.step_job = None
        self.step_done = -1
        self.steps = []
        self.cycle = 0
        self.ignored_strobes = []
        self.toggle = toggle
        self.step_gap = step_gap
        self.mute = mute
        self.pushes = None
        self.active_context = 0
        self.last_context = 1

    def offer(self, cycle, descriptor):
        self.offers.append((cycle, descriptor))

    def strobe(self, cycle):
        self.strobes.append(cycle)

    def busy(self):
        return self.step_job is not None

    def clear_columns(self):
        for decoder in self.decoders:
            decoder.clear_columns()

    def writes_allowed(self):
        active = self.lines[0] if self.lines else None
        if active is not None and active.running(self.cycle):
            return (self.cycle - active.strobe) % self.frame >= self.read_cycles
        return True

    def accept(self):
        if self.offers and self.offers[0][0] <= self.cycle and len(self.lines) < 2:
            _, descriptor = self.offers.pop(0)
            if self.lines:
                context = 1 - self.lines[0].context
            elif self.toggle:
                context = 1 - self.last_context
            else:
                context = self.active_context
            self.last_context = context
            self.lines.append(Line(descriptor, self.cycle, context, frame=self.frame))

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
        if offset % self.frame:
            return
        k = offset // self.frame
        if k == active.descriptor.count:
            for slot in active.held.values():
                self.slot_owner[slot] = None
            active.held.clear()
            active.ended = self.cycle
            self.finished.append(self.lines.pop(0))
            if self.lines:
                self.active_context = self.lines[0].context
            return
        index = active.point_cell[k]
        for earlier in [i for i in active.held if i < index]:
            self.slot_owner[active.held.pop(earlier)] = None
        slot = active.held.get(index)
        job = next((j for j in active.jobs if j.index == index), None)
        loaded = slot is not None and job is not None and self.flag_set(job)
        active.frames.append(loaded)
        active.beats.append(loaded and not self.mute)

    def flag_set(self, job):
        """Whether a frame that begins in this cycle finds the job's slot loaded."""
        if job.loaded is None:
            return False
        if self.flag_before_frame:
            return job.loaded < self.cycle
        return job.loaded <= self.cycle

    def walk(self):
        """Advance each line's walk by one focal point, opening a job at each new cell."""
        for line in self.lines:
            if line.walk_done() or self.cycle <= line.accepted:
                continue
            index = line.point_cell[line.walk_point]
            if index == line.issued:
                if len(line.held) >= 2 or None not in self.slot_owner:
                    continue
                slot = self.slot_owner.index(None)
                self.slot_owner[slot] = line
                line.held[index] = slot
                job = Job(line, index, line.sequence[index][0], slot, self.cycle)
                line.issued += 1
                line.jobs.append(job)
                self.jobs.append(job)
            line.walk_point += 1

    def pending_may_step(self, active):
        if active.next_job() is not None:
            return False
        return active.walk_done() or active.frames_to_crossing(self.cycle) >= PENDING_FRAMES

    def start_step(self):
        """Start one step of a job when both decoders have finished the last (job_start)."""
        if self.step_job is not None or self.cycle <= self.step_done + self.step_gap:
            return
        job = None
        if self.lines:
            job = self.lines[0].next_job()
        if job is None and len(self.lines) > 1 and self.pending_may_step(self.lines[0]):
            job = self.lines[1].next_job()
        if job is None:
            return
        for decoder in self.decoders:
            decoder.begin_step(job.cell, job.line.context, job.steps_started)
        job.step_starts.append(self.cycle)
        job.steps_started += 1
        self.step_job = job
        self.steps.append((self.cycle, job))

    def step(self):
        self.accept()
        self.take_strobe()
        self.frame_start()
        room = [QUEUE_ENTRIES - len(q) for q in self.queues]

        # decoders, decoder 0 first on a shared queue
        job = self.step_job
        if job is not None and job.step_starts[-1] < self.cycle:
            taken = set()
            for number, decoder in enumerate(self.decoders):
                target = decoder.cycle(self.cycle, room, taken)
                if target is not None:
                    taken.add(target)
                    self.queues[target].append(job)
                    job.writes_left += 1
                    if self.pushes is not None:
                        self.pushes.append((self.cycle, number, target))
            if all(d.done() for d in self.decoders):
                job.steps_done += 1
                if job.steps_done == STEPS:
                    job.decoded = self.cycle
                self.step_job = None
                self.step_done = self.cycle

        # buffer writes from the entries present at the start of the cycle
        if self.writes_allowed():
            for q, queue in enumerate(self.queues):
                if room[q] < QUEUE_ENTRIES:
                    queue.pop(0).writes_left -= 1
        for job in self.lines[0].jobs if self.lines else ():
            if job.loaded is None and job.decoded is not None and job.writes_left == 0:
                job.loaded = self.cycle + 1 + self.flag_cycles
        for job in self.lines[1].jobs if len(self.lines) > 1 else ():
            if job.loaded is None and job.decoded is not None and job.writes_left == 0:
                job.loaded = self.cycle + 1 + self.flag_cycles

        self.walk()
        self.start_step()
        self.cycle += 1

    def run(self, until):
        while self.cycle < until:
            self.step()

    def run_until(self, condition, limit):
        while not condition():
            if self.cycle >= limit:
                raise RuntimeError(f"schedule did not settle by cycle {limit}")
            self.step()
