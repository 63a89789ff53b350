#!/usr/bin/env python3
"""Testbench case files"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import delay, schedule, table  # noqa: E402
from model.refill import DEEPEST_CELL, line, two_crossings  # noqa: E402

COMMAND = "python3 tests/cases/generate.py"
FRAME = schedule.FRAME

# strobe margin over the model, which an implementation a few tens of cycles slower still meets
MARGIN_SHARE = 0.05
MARGIN_LEAST = 100

# idle cycles between steps in the slower reading of the schedule
STEP_GAP = 8

# The files were made with the store access of release 2.0, a read every cycle, and with a job counted as loaded
# in the cycle after its last write, and are kept as they are.
LOCKED_READ_INTERVAL = schedule.RELEASE_2_READ_INTERVAL
LOCKED = {"read_interval": LOCKED_READ_INTERVAL, "slot_flag": False}

TABLES = {
    0: ((3, 2, 16), 10, [(1, 0, 2), (2, 1, 7)]),
    1: ((2, 2, 3), 11, [(0, 1, 1), (1, 1, 2)]),
    2: ((3, 3, 5), 21, [(1, 1, 2), (2, 1, 3)]),
    3: ((2, 2, 2), 13, [(1, 0, 1), (0, 1, 0)]),
}


def margin(cycles):
    return max(MARGIN_LEAST, -(-cycles * int(100 * MARGIN_SHARE) // 100))


# every schedule run with the release 3.0 store access, for the summary
release_3_runs = []


def readings(lengths=None):
    """Schedules for every reading that the bench must allow: either choice of line context for a line
    accepted alone (the specification leaves it open), each with steps as the model has them and slower.

    Given a table's record lengths, the schedules have the store access of release 3.0 instead."""
    access = dict(LOCKED)
    if lengths is not None:
        access = {"read_interval": schedule.READ_INTERVAL, "record_lengths": lengths}
    runs = [schedule.Schedule(toggle=toggle, step_gap=gap, **access) for toggle in (False, True) for gap in (0, STEP_GAP)]
    if lengths is not None:
        release_3_runs.extend(runs)
    return runs


class Spec:
    """One line of a run: strobe at a cycle of the run, or a delay after its acceptance."""

    def __init__(self, descriptor, offer=0, strobe=None, after_accept=True, underrun=False, tight=False):
        self.descriptor = descriptor
        self.offer = offer
        self.strobe = strobe
        self.after_accept = after_accept
        self.underrun = underrun
        self.tight = tight


def first_cells_loaded(run, active):
    wanted = min(2, len(active.sequence))
    return len(active.jobs) >= wanted and all(j.loaded for j in active.jobs[:wanted])


def load_time(run, active):
    wanted = min(2, len(active.sequence))
    return max(j.loaded for j in active.jobs[:wanted])


def lead_alone(descriptor, run=None):
    """Cycles until the line's first two cells are loaded, from an idle core with no column state."""
    run = run or schedule.Schedule(**LOCKED)
    run.offer(0, descriptor)
    run.run(1)
    active = run.lines[0]
    run.run_until(lambda: first_cells_loaded(run, active), 100000)
    return load_time(run, active)


def procedural(descriptor, early=False, exact=False):
    """A line that a run offers on an idle core and strobes after a delay from its acceptance."""
    if early:
        return Spec(descriptor, strobe=2, underrun=True)
    if exact:
        return Spec(descriptor, strobe=lead_alone(descriptor), tight=True)
    lead = max(lead_alone(descriptor, run) for run in readings())
    return Spec(descriptor, strobe=lead + margin(lead))


def pending(first, descriptor, offer_after):
    """A second line offered while the first is held: strobe once its cells are loaded and the first has ended."""
    strobes = []
    for run in readings():
        run.offer(0, first.descriptor)
        run.offer(offer_after, descriptor)
        run.strobe(first.strobe)
        run.run(offer_after + 1)
        second = run.lines[1]
        run.run_until(lambda: first_cells_loaded(run, second) and run.finished, 100000)
        loaded = load_time(run, second)
        strobes.append(max(loaded + margin(loaded - second.accepted), run.finished[0].ended + 40) - second.accepted)
    return Spec(descriptor, strobe=max(strobes))


def run_alone(run, spec):
    """Offer a line on an idle core, strobe it as the bench does and run it to the end and an idle core."""
    run.offer(run.cycle, spec.descriptor)
    run.run(run.cycle + 1)
    active = run.lines[0]
    run.strobe(active.accepted + spec.strobe)
    run.run_until(lambda: active.ended is not None and not run.busy(), 200000)
    run.run(run.cycle + 100)
    return active


def after_lines(specs, descriptor):
    """A line offered on an idle core after the given lines, each of which ran alone, with the column state
    they leave. Return its spec, its walks in each reading, and its lead from an idle core without column state."""
    strobes = []
    walks = []
    for run in readings():
        for spec in specs:
            run_alone(run, spec)
        walked = sum(d.walk_nodes for d in run.decoders)
        run.offer(run.cycle, descriptor)
        run.run(run.cycle + 1)
        active = run.lines[0]
        run.run_until(lambda: first_cells_loaded(run, active), 100000)
        walks.append(sum(d.walk_nodes for d in run.decoders) - walked)
        loaded = load_time(run, active) - active.accepted
        strobes.append(loaded + margin(loaded))
    return Spec(descriptor, strobe=max(strobes)), walks, lead_alone(descriptor)


def run_timed(specs, run):
    """Run lines with offers and strobes at cycles of the run, as the workload does, and return each line."""
    for spec in specs:
        run.offer(spec.offer, spec.descriptor)
    for spec in specs:
        run.strobe(spec.strobe)
    run.run_until(lambda: len(run.finished) == len(specs), 400000)
    return run.finished


def line_slack(spec, line, nominal=True, strict=True):
    """Least cycles between a frame start and the load of its cell, and the frames without beats.

    Only the nominal reading holds a tight line to its strobe. Unless strict, a frame that underruns where the
    line allows none is no error, and counts with its negative slack once its cell is loaded."""
    if line.strobe is None:
        raise RuntimeError("line was not strobed")
    least = None
    for k, loaded in enumerate(line.frames):
        job = next((j for j in line.jobs if j.index == line.point_cell[k]), None)
        if not loaded:
            if spec.underrun or (spec.tight and not nominal):
                continue
            if strict:
                raise RuntimeError(f"frame {k} underruns")
            if job is None or job.loaded is None:
                continue
        slack = line.strobe + FRAME * k - job.loaded
        least = slack if least is None else min(least, slack)
    return least, line.frames.count(False)


def check_timed(name, specs, lengths=None):
    """Check a timed run in every reading and report the least slack of each line, against the release 3.0
    schedule where a table's record lengths are given."""
    worst = [None] * len(specs)
    for run in readings(lengths):
        finished = run_timed(specs, run)
        for number, (spec, ended) in enumerate(zip(specs, finished)):
            if ended.descriptor is not spec.descriptor:
                raise RuntimeError(f"{name}: lines end out of order")
            if ended.strobe != spec.strobe:
                raise RuntimeError(f"{name} line {number + 1}: strobe at {spec.strobe} not taken ({ended.strobe})")
            least, empty = line_slack(spec, ended, strict=lengths is None)
            if worst[number] is None or (least is not None and least < worst[number][0]):
                worst[number] = (least, empty, ended.accepted, ended.strobe)
    return worst


def run_groups(name, run, groups):
    """Offer the groups of lines in turn on an idle core, and return every line as held by the schedule."""
    held_lines = []
    for group in groups:
        start = run.cycle
        lines = []
        for spec, offer_after in group:
            run.offer(start + offer_after, spec.descriptor)
            run.run(start + offer_after + 1)
            held = run.lines[-1]
            if held.descriptor is not spec.descriptor:
                raise RuntimeError(f"{name}: a line was not taken when offered")
            lines.append(held)
            run.strobe(held.accepted + spec.strobe)
            run.strobes.sort()
        run.run_until(lambda: all(held.ended is not None for held in lines) and not run.busy()
                      and not any(run.queues), 400000)
        run.run(run.cycle + 100)
        for (spec, _), held in zip(group, lines):
            if held.strobe != held.accepted + spec.strobe:
                raise RuntimeError(f"{name}: strobe of a line not taken")
        held_lines.extend(lines)
    return held_lines


def check_sequence(name, groups, lengths=None):
    """Check lines that a run offers in turn on an idle core: a group is a line and any line offered as
    pending after it (spec, offer cycles after the first's acceptance). Return the least slack of each line,
    against the release 3.0 schedule where a table's record lengths are given."""
    results = {}
    specs = [spec for group in groups for spec, _ in group]
    for run in readings(lengths):
        nominal = not run.toggle and not run.step_gap
        for spec, held in zip(specs, run_groups(name, run, groups)):
            least, empty = line_slack(spec, held, nominal, strict=lengths is None)
            if spec.tight and not nominal:
                continue
            key = id(spec)
            if key not in results or (least is not None and (results[key][0] is None or least < results[key][0])):
                results[key] = (least, empty, held.accepted, held.strobe)
    return [results[id(spec)] for spec in specs]


def check_needs_rule(name, groups, number, rule, decoder=None):
    """Raise unless line number (from 1) underruns in the nominal reading when the decoders, or the one decoder
    given, drop a rule."""
    if decoder is None:
        run = schedule.Schedule(**LOCKED, **{rule: False})
    else:
        run = schedule.Schedule(**LOCKED)
        setattr(run.decoders[decoder], rule, False)
    frames = run_groups(name, run, groups)[number - 1].frames
    empty = [k for k, loaded in enumerate(frames) if not loaded]
    if not empty:
        raise RuntimeError(f"{name} line {number} does not need the rule {rule}")
    return empty


class WithoutPendingGaps(schedule.Schedule):
    """The schedule with a pending line that steps only once the active line's walk has reached its end."""

    def pending_may_step(self, active):
        return active.next_job() is None and active.walk_done()


def write_hex(path, comment, entries, digits):
    with open(path, "w") as out:
        out.write(f"// {comment}, from {COMMAND}\n")
        for entry in entries:
            out.write(f"{entry:0{digits}x}\n")


def write_table(k):
    shape, seed, nodes = TABLES[k]
    source = table.adversarial_table(shape, k, seed, nodes)
    banks = table.build_image(source, k)
    if table.decode_image(banks, k, shape) != source.values:
        raise RuntimeError(f"table k{k} does not read back")
    lengths = table.image_lengths(source, k)
    if not set(range(k + 1, 34 - k, 2)) <= lengths:
        raise RuntimeError(f"table k{k} misses a code length")
    writes = table.image_writes(banks)
    entries = [(w << 64) | data for w, data in writes] + [0xFFFF << 64]
    write_hex(os.path.join(HERE, f"table_k{k}.store.hex"),
              f"store words of table k{k} ({{word[15:0], data[63:0]}}, ends at word ffff)", entries, 20)

    with open(os.path.join(HERE, f"table_k{k}.nodes.hex"), "w") as out:
        out.write(f"// node delays of table k{k} (address 256 (64 z + 8 y + x) + element), from {COMMAND}\n")
        for (x, y, z) in source.nodes():
            out.write(f"@{256 * (64 * z + 8 * y + x):x}\n")
            values = source.values[(x, y, z)]
            for i in range(0, table.ELEMENTS, 16):
                out.write(" ".join(f"{v:04x}" for v in values[i:i + 16]) + "\n")
    print(f"table k{k}: grid {shape}, {len(writes)} store words, code lengths {min(lengths)} to {max(lengths)}")
    return source


def write_run(name, k, specs, values):
    header = len(specs) | k << 8
    entries = [header]
    for spec in specs:
        entries.append(spec.descriptor.pack() | (spec.offer << 96) | (spec.strobe << 128)
                       | (int(spec.underrun) << 160) | (int(spec.after_accept) << 161))
    write_hex(os.path.join(HERE, f"{name}.lines.hex"),
              f"run {name}: header {{K, lines}}, then {{flags, strobe, offer, descriptor}} a line", entries, 48)

    checks = []
    for number, spec in enumerate(specs, 1):
        descriptor = spec.descriptor
        delay.check_compiler_rule(descriptor)
        frames = sorted({0, descriptor.count - 1, *delay.crossings(descriptor)[:1]})
        points = descriptor.points()
        for k_frame in frames:
            for index, word in delay.frame_beats(values, points[k_frame]):
                checks.append(word | index << 64 | k_frame << 72 | number << 84)
    write_hex(os.path.join(HERE, f"{name}.check.hex"),
              f"run {name}: model beats {{line, focal point, dly_index, dly_delay}}", checks, 24)


def report(name, specs, slacks, release_3):
    for number, (spec, (least, empty, accepted, strobe)) in enumerate(zip(specs, slacks), 1):
        least_text = "none" if least is None else f"{least} cycles"
        print(f"  {name} line {number}: {spec.descriptor.count} points, crossings {delay.crossings(spec.descriptor)},"
              f" strobe {strobe - accepted} after acceptance, least slack {least_text}, frames without beats {empty}")
        least, empty, _, _ = release_3[number - 1]
        least_text = "none" if least is None else f"{least} cycles"
        print(f"    against the release 3.0 schedule: least slack {least_text}, frames without beats {empty}")


def workload(values, lengths):
    """Three lines back to back, each strobed at the first cycle that the line before it allows. Line 1
    crosses every 32 points. Line 2 waits as the pending line from the start and is loaded in the gaps
    between line 1's jobs, in columns that line 1 decodes at other depths. Line 3 is taken while line 2 runs."""
    first = line((0, 0, 0), [("+z", 1, 64), ("+x", 33, 128), ("+y", 97, 128)], 150)
    second = line((1, 1, 0), [("+z", 1, 64)], 60)
    third = line((1, 0, 3), [("-z", 1, 64), ("+y", 33, 128), ("-x", 97, 128)], 125)
    specs = [Spec(first, 0, None, False), Spec(second, 1, None, False), Spec(third, 0, None, False)]
    lead = max(lead_alone(first, run) for run in readings())
    specs[0].strobe = lead + margin(lead)
    specs[1].strobe = specs[0].strobe + FRAME * first.count + 1
    specs[2].offer = specs[1].strobe + 100
    specs[2].strobe = specs[1].strobe + FRAME * second.count + 1

    # every later strobe must leave the margin after the model's load in every reading
    for run in readings():
        finished = run_timed(specs, run)
        for number in (1, 2):
            line_held = finished[number]
            loaded = load_time(run, line_held)
            if loaded + margin(loaded - line_held.accepted) > line_held.strobe:
                raise RuntimeError(f"workload line {number + 1} is loaded at {loaded}, too late for its strobe")
    slacks = check_timed("workload", specs)
    write_run("workload", 2, specs, values[2])
    report("workload", specs, slacks, check_timed("workload", specs, lengths[2]))


def pending_lines(values, lengths):
    """Two lines that each wait as the pending line while the line before them runs, and load only in the gaps
    that the 10-frame rule opens. Each line before them crosses at points 1, 60 and 92 and ends 12 points after
    its last crossing, so its walk ends too late for the pending line's first two cells."""
    first = line((0, 0, 1), [("+z", 1, 58), ("+x", 92, 128)], 104)
    second = line((0, 0, 12), [("+z", 1, 58), ("+x", 92, 128)], 104)
    third = line((0, 0, 14), [("+x", 1, 128)], 24)
    specs = [Spec(first, 0, None, False), Spec(second, 1, None, False), Spec(third, 0, None, False)]
    lead = max(lead_alone(first, run) for run in readings())
    specs[0].strobe = lead + margin(lead)
    specs[1].strobe = specs[0].strobe + FRAME * first.count + 1
    specs[2].offer = specs[1].strobe + 100
    specs[2].strobe = specs[1].strobe + FRAME * second.count + 1

    # every later strobe must leave the margin after the model's load in every reading
    for run in readings():
        finished = run_timed(specs, run)
        for number in (1, 2):
            line_held = finished[number]
            loaded = load_time(run, line_held)
            if loaded + margin(loaded - line_held.accepted) > line_held.strobe:
                raise RuntimeError(f"pending line {number + 1} is loaded at {loaded}, too late for its strobe")
    slacks = check_timed("pending", specs)

    # both pending lines must need the gaps: without them their first frames have no beats
    without_gaps = WithoutPendingGaps(**LOCKED)
    without = [ended.frames.count(False) for ended in run_timed(specs, without_gaps)]
    if not without[1] or not without[2]:
        raise RuntimeError(f"pending lines do not need the 10-frame rule: frames without beats {without}")
    write_run("pending", 0, specs, values[0])
    report("pending", specs, slacks, check_timed("pending", specs, lengths[0]))
    print(f"  pending lines 2 and 3 have {without[1]} and {without[2]} frames without beats when a pending line"
          " steps only after the active line's walk has ended")


def lead(values, lengths):
    """The least lead time, an early strobe, a cell whose columns the decoders hold in either context, and three
    lines at the deepest cell that a design without the step back from the older heads, the column order or the
    step back would underrun."""
    # Strobe line 1 exactly at the model's load of its second cell, the one tight strobe. The cell is needed at
    # frame 1, but the writes left after the strobe go only into refill cycles, so little slowness is allowed.
    specs = [procedural(line((0, 0, 6), [("+x", 1, 128)], 24), exact=True),
             procedural(line((1, 0, 6), [], 32), early=True)]
    tight = specs[0]
    slower = 0
    while slower < 40:
        run = schedule.Schedule(step_gap=slower + 1, **LOCKED)
        if not all(run_alone(run, tight).frames):
            break
        slower += 1
    held, walks, idle_lead = after_lines(specs, line((1, 0, 6), [], 8))
    if any(walks):
        raise RuntimeError(f"lead line 3 walks {walks} nodes in the readings")
    if idle_lead <= held.strobe:
        raise RuntimeError("lead line 3 would not underrun with walks from an idle core")
    specs.append(held)

    # Line 4 crosses towards the surface at its first point, where each decoder steps back from its older heads.
    # No column that the lines before it leave serves it, so it loads alike in either context, and its strobe
    # counts from that load. A walk of 13 nodes in two steps of one decoder then underruns.
    specs.append(after_lines(specs, line((0, 0, DEEPEST_CELL), [("-z", 1, 32)], 24))[0])

    # line 5 crosses in x at its first point, line 6 crosses in depth 32 points after its crossing in x
    specs.append(procedural(line((0, 0, DEEPEST_CELL), [("+x", 1, 128)], 24)))
    specs.append(procedural(two_crossings((1, 0, DEEPEST_CELL - 1), "+x", "-z", 32)))
    groups = [[(spec, 0)] for spec in specs]
    without_back_one = [check_needs_rule("lead", groups, 4, "step_back", decoder) for decoder in (0, 1)]
    without_order = check_needs_rule("lead", groups, 5, "column_order")
    without_back = check_needs_rule("lead", groups, 6, "step_back")

    slacks = check_sequence("lead", groups)
    write_run("lead", 0, specs, values[0])
    report("lead", specs, slacks, check_sequence("lead", groups, lengths[0]))
    print(f"  lead line 1 has no underrun with up to {slower} idle cycles between steps ({8 * slower} in all)")
    print(f"  lead line 3: strobe {held.strobe} after acceptance, against {idle_lead} with every column walked")
    for decoder, frames in enumerate(without_back_one):
        print(f"  lead line 4 underruns frames {frames} when decoder {decoder} alone walks instead of stepping back")
    print(f"  lead line 5 underruns frames {without_order} with the columns in field order")
    print(f"  lead line 6 underruns frames {without_back} with a walk from node 0 for the depth crossing")


def main():
    sources = {k: write_table(k) for k in TABLES}
    values = {k: source.values for k, source in sources.items()}
    lengths = {k: table.record_lengths(source, k) for k, source in sources.items()}
    workload(values, lengths)
    lead(values, lengths)
    pending_lines(values, lengths)

    # lines offered on an idle core, and second lines offered while the first is held
    regs_first = procedural(line((0, 0, 0), [], 3))
    strobe_first = procedural(line((0, 0, 0), [], 12))
    runs = {
        "reset_core": (1, [[procedural(line((0, 0, 1), [], 40))],
                           [procedural(line((0, 0, 0), [], 30), early=True)],
                           [procedural(line((0, 0, 0), [], 8))]]),
        "reset_fab": (1, [[procedural(line((0, 0, 0), [("+z", 10, 128)], 60))]]),
        "busy": (3, [[procedural(line((0, 0, 0), [], 40))], [procedural(line((0, 0, 0), [], 4))]]),
        "regs": (3, [[regs_first, (pending(regs_first, line((0, 0, 0), [], 3), 25), 25)],
                     [procedural(line((0, 0, 0), [], 20), early=True)]]),
        "stale_idle": (3, [[procedural(line((0, 0, 0), [], 2))]]),
        "strobe": (3, [[strobe_first, (pending(strobe_first, line((0, 0, 0), [], 6), strobe_first.strobe + 280),
                                       strobe_first.strobe + 280)]]),
    }
    for name, (k, groups) in runs.items():
        groups = [[item if isinstance(item, tuple) else (item, 0) for item in group] for group in groups]
        specs = [spec for group in groups for spec, _ in group]
        slacks = check_sequence(name, groups)
        write_run(name, k, specs, values[k])
        report(name, specs, slacks, check_sequence(name, groups, lengths[k]))

    waits = sum(decoder.word_waits for run in release_3_runs for decoder in run.decoders)
    print(f"release 3.0 schedule: symbols waited {waits} cycles for store words over {len(release_3_runs)} runs")


if __name__ == "__main__":
    main()
