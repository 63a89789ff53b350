"""Refill and lead-time figures"""

import argparse
import concurrent.futures
import copy
import functools
import sys

from .delay import Descriptor, check_compiler_rule, cells
from .schedule import FRAME, LONGEST_CODEWORD, PENDING_FRAMES, READ_INTERVAL, RELEASE_2_READ_INTERVAL, Schedule

GUARANTEE_FRAMES = 32
LIMIT_FRAMES = 0.75 * GUARANTEE_FRAMES
DEEPEST_CELL = 14
STEP = 4096
AXES = {"x": 0, "y": 1, "z": 2}
MOVES = ["+x", "-x", "+y", "-y", "+z", "-z"]
WORKERS = 3

# store read interval, core clock period in ns and store access of each release
RELEASES = {
    "3.0": (READ_INTERVAL, 8.333, "a store read every other cycle at most"),
    "2.0": (RELEASE_2_READ_INTERVAL, 11.111, "a store read every cycle"),
}


def line(cell, moves, count):
    """Build a descriptor from a start cell and (move, first crossing point, period) for each axis."""
    start = [c * STEP + STEP // 2 for c in cell]
    step = [0, 0, 0]
    for move, first, period in moves:
        axis = AXES[move[1]]
        size = STEP // period
        if move[0] == "+":
            step[axis] = size
            start[axis] = (cell[axis] + 1) * STEP - first * size
        else:
            step[axis] = -size
            start[axis] = cell[axis] * STEP - 1 + first * size
    descriptor = Descriptor(start[0], start[1], start[2], step[0], step[1], step[2], count)
    check_compiler_rule(descriptor)
    return descriptor


def moved(cell, move):
    axis = AXES[move[1]]
    result = list(cell)
    result[axis] += 1 if move[0] == "+" else -1
    return tuple(result)


def two_crossings(last_cell, first_move, second_move, first_point):
    """A line whose third cell is last_cell, entered by second_move 32 points after first_move."""
    second_point = first_point + 32
    middle = moved(last_cell, "-+"[second_move[0] == "-"] + second_move[1])
    start = moved(middle, "-+"[first_move[0] == "-"] + first_move[1])
    if first_move[1] == second_move[1]:
        moves = [(first_move, first_point, 32)]
    else:
        moves = [(first_move, first_point, 64), (second_move, second_point, 64)]
    descriptor = line(start, moves, second_point + 32)
    sequence = []
    for cell in cells(descriptor):
        if not sequence or sequence[-1] != cell:
            sequence.append(cell)
    assert sequence[:3] == [start, middle, last_cell], (sequence, start, middle, last_cell)
    return descriptor


def pending_line():
    """A line at the deepest node, in columns of its own, crossing at its first point."""
    return line((0, 6, DEEPEST_CELL), [("+x", 1, 32)], 100)


def lead_time(descriptor, **options):
    """Cycles from acceptance on an idle core until the line's first two cells are loaded."""
    schedule = Schedule(**options)
    schedule.offer(0, descriptor)
    schedule.run_until(lambda: len(schedule.jobs) >= 2 and all(j.loaded for j in schedule.jobs[:2]), 200000)
    return max(j.loaded for j in schedule.jobs[:2])


def crossing_schedule(descriptor, event_point, options):
    """A schedule of the line alone, strobed when its first two cells are loaded, and its event cycle."""
    strobe = lead_time(descriptor, **options)
    schedule = Schedule(**options)
    schedule.offer(0, descriptor)
    schedule.strobe(strobe)
    schedule.run(1)
    return schedule, strobe + FRAME * event_point


def third_cell_frames(schedule, event):
    """Run on until the job that the event opens is loaded, and return its frames from the event."""
    active = schedule.lines[0]
    schedule.run_until(lambda: len(active.jobs) >= 3 and active.jobs[2].loaded, 400000)
    job = active.jobs[2]
    if job.issued < event:
        raise RuntimeError("third cell issued before its event")
    return (job.loaded - event) / FRAME


def crossing_figure(descriptor, event_point, **options):
    """Frames from the start of frame event_point until the job it opens is loaded, with no other line."""
    schedule, event = crossing_schedule(descriptor, event_point, options)
    return third_cell_frames(schedule, event)


def pending_offsets():
    """Acceptance times of the pending line, densest in the last frame in which it may start a step."""
    last = -PENDING_FRAMES * FRAME
    offsets = set(range(-32 * FRAME, 1, 4 * FRAME))
    offsets.update(range(last - FRAME // 2, last + FRAME + 1, 4))
    offsets.update(range(last + FRAME - 8, last + FRAME + 1))
    offsets.update([-FRAME, -8, -4, -2])
    return sorted(offsets)


def worst_with_pending(descriptor, event_point, **options):
    """The worst figure over the pending line's acceptance times, and the earliest time that gives it.

    Each trial is a copy of one run of the line alone, taken at the acceptance cycle."""
    schedule, event = crossing_schedule(descriptor, event_point, options)
    worst = None
    for offset in pending_offsets():
        schedule.run(max(1, event + offset))
        trial = copy.deepcopy(schedule)
        trial.offer(trial.cycle, pending_line())
        figure = third_cell_frames(trial, event)
        if worst is None or figure > worst[0]:
            worst = (figure, offset)
    return worst


def cases():
    """Yield (case, descriptor, event point): the job's cell is at the deepest node."""
    lateral = ["+x", "-x", "+y", "-y"]
    for second in lateral + ["-z"]:
        for first in MOVES:
            if first == "-" + second[1] or first == "+" + second[1] and first != second:
                continue
            if first == "-z" or (first == "+z" and second == "-z"):
                continue
            last = (3, 3, DEEPEST_CELL if second != "-z" else DEEPEST_CELL - 1)
            yield "line start", f"{first} at 1, {second} at 33", two_crossings(last, first, second, 1), 1
    for second in ["+z", "-z"] + lateral:
        for first in MOVES:
            if first[1] == second[1] and first != second:
                continue
            if first == "-z" or (first == "+z" and second == "-z"):
                continue
            if second == "-z":
                last = (3, 3, DEEPEST_CELL - 1)
            else:
                last = (3, 3, DEEPEST_CELL)
            kind = f"depth crossing {second}" if second[1] == "z" else "lateral crossing"
            yield kind, f"{first} at 32, {second} at 64", two_crossings(last, first, second, 32), 32


def case_figures(case, options):
    kind, name, descriptor, event_point = case
    alone = crossing_figure(descriptor, event_point, **options)
    contended, offset = worst_with_pending(descriptor, event_point, **options)
    return kind, name, alone, contended, offset


def running_line():
    """A line in one cell, away from the deepest node, that runs while a second line loads."""
    return line((5, 5, 3), [], 400)


def lead_while_running(descriptor, offsets, **options):
    """The worst lead time of a line accepted while another line runs its frames, and the acceptance that gives it.

    The running line has one cell, loaded before its strobe, so it has no job left. The line is accepted the given
    cycles after the running line's strobe, takes the other line context, whose column entries are empty, and is
    timed from its acceptance until its first two cells are loaded."""
    first = running_line()
    schedule = Schedule(**options)
    schedule.offer(0, first)
    schedule.run_until(lambda: schedule.jobs and schedule.jobs[0].loaded, 200000)
    strobe = schedule.jobs[0].loaded + 1
    schedule.strobe(strobe)
    worst = None
    for offset in sorted(offsets):
        schedule.run(strobe + offset)
        trial = copy.deepcopy(schedule)
        trial.offer(trial.cycle, descriptor)
        trial.run(trial.cycle + 1)
        second = trial.lines[-1]
        if second.descriptor is not descriptor or not trial.lines[0].running(trial.cycle):
            raise RuntimeError("line not accepted while the other line runs")
        trial.run_until(lambda: len(second.jobs) >= 2 and all(j.loaded for j in second.jobs[:2]), 400000)
        if not trial.lines[0].running(max(j.loaded for j in second.jobs[:2])):
            raise RuntimeError("the running line ended before the line was loaded")
        lead = max(j.loaded for j in second.jobs[:2]) - second.accepted
        if worst is None or lead > worst[0]:
            worst = (lead, offset)
    return worst


def running_offsets(frame):
    """Acceptance cycles after the running line's strobe: every cycle of two frames, then one a frame."""
    return sorted(set(range(1, 2 * frame + 1)) | set(range(2 * frame, 12 * frame, frame - 1)))


def lead_lines():
    """Lines from the deepest cell whose second cell is entered at focal point 1, by each move."""
    start = (3, 3, DEEPEST_CELL)
    return {move: line(start, [(move, 1, 32)], 40) for move in ("+x", "-x", "+y", "-y", "-z")}


def main():
    parser = argparse.ArgumentParser(description="Refill and lead-time figures of the decode schedule")
    parser.add_argument("--release", choices=sorted(RELEASES), default="3.0", help="store access and clock")
    parser.add_argument("--without", choices=["column_order", "step_back"], help="drop one decoder rule")
    arguments = parser.parse_args()
    read_interval, period, access = RELEASES[arguments.release]
    options = {"read_interval": read_interval}
    if arguments.without:
        options[arguments.without] = False

    print(f"Release {arguments.release}: {access}, clock period {period} ns, every codeword {LONGEST_CODEWORD} bits long")
    if arguments.without:
        print(f"Without the rule {arguments.without}")
    print("Refill at the deepest node, in frames of 80 cycles, from the event to the next cell loaded")
    print(f"The guarantee is {GUARANTEE_FRAMES} frames between crossings and the limit is {LIMIT_FRAMES:g}.")
    worst = {}
    figures = functools.partial(case_figures, options=options)
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
        for kind, name, alone, contended, offset in pool.map(figures, list(cases())):
            print(f"  {kind:18s} {name:22s} alone {alone:6.2f}  with a pending line {contended:6.2f}"
                  f" (worst when accepted {offset:+d} cycles from the event)", flush=True)
            for key, value in ((kind + ", alone", alone), (kind + ", with a pending line", contended)):
                worst[key] = max(worst.get(key, 0), value)

    leads = {move: lead_time(descriptor, **options) for move, descriptor in lead_lines().items()}
    print()
    print(f"{'case':40s} {'frames':>7s} {'limit':>6s}")
    failed = False
    for key, value in worst.items():
        verdict = "over" if value > LIMIT_FRAMES else "ok"
        failed |= value > LIMIT_FRAMES
        print(f"{key:40s} {value:7.2f} {LIMIT_FRAMES:6g}  {verdict}")
    print("lead time from an idle core, first cell at the deepest node, second cell by "
          + ", ".join(f"{move} {cycles}" for move, cycles in leads.items()) + " cycles")
    lead = max(leads.values())
    print(f"least lead time from an idle core: {lead} cycles, {lead / FRAME:.2f} frames, {lead * period / 1000:.2f} us")
    worst_line = lead_lines()["+x"]
    for lanes in (4, 2):
        frame = Schedule(lanes=lanes).frame
        cycles, offset = lead_while_running(worst_line, running_offsets(frame), lanes=lanes, **options)
        print(f"lead time of a line accepted while another line runs its frames, LANES = {lanes} (frames of {frame}"
              f" cycles): {cycles} cycles, {cycles * period / 1000:.2f} us (worst when accepted {offset} cycles"
              f" after the running line's strobe)")
    if failed:
        print("REFILL FAIL: a case is over the limit")
        return 1
    print("REFILL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
