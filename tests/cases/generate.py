#!/usr/bin/env python3
"""Testbench case files"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import delay, schedule, table  # noqa: E402
from model.refill import line  # noqa: E402

COMMAND = "python3 tests/cases/generate.py"
FRAME = schedule.FRAME
MARGIN = 2 * FRAME

# issue and write latency that the specification leaves open
WARM_MARGIN = 40

TABLES = {
    0: ((3, 2, 4), 10, [(1, 0, 2), (2, 1, 3)]),
    1: ((2, 2, 3), 11, [(0, 1, 1), (1, 1, 2)]),
    2: ((3, 3, 5), 21, [(1, 1, 2), (2, 1, 3)]),
    3: ((2, 2, 2), 13, [(1, 0, 1), (0, 1, 0)]),
}


class Spec:
    """One line of a run: strobe at a cycle of the run, or a delay after its acceptance."""

    def __init__(self, descriptor, offer=0, strobe=None, after_accept=True, underrun=False):
        self.descriptor = descriptor
        self.offer = offer
        self.strobe = strobe
        self.after_accept = after_accept
        self.underrun = underrun


def lead_alone(descriptor):
    """Cycles until the line's first two cells are loaded, from an idle core with no column state."""
    run = schedule.Schedule()
    run.offer(0, descriptor)
    run.run(1)
    active = run.lines[0]
    wanted = min(2, len(active.sequence))
    run.run_until(lambda: len(active.jobs) >= wanted and all(j.loaded for j in active.jobs[:wanted]), 100000)
    return max(j.loaded for j in active.jobs[:wanted])


def procedural(descriptor, early=False, exact=False):
    """A line that a run offers on an idle core and strobes after a delay from its acceptance."""
    if early:
        return Spec(descriptor, strobe=2, underrun=True)
    lead = lead_alone(descriptor)
    return Spec(descriptor, strobe=lead if exact else lead + MARGIN)


def pending(first, descriptor, offer_after):
    """A second line offered while the first is held: strobe once its cells are loaded and the first has ended."""
    run = schedule.Schedule()
    run.offer(0, first.descriptor)
    run.offer(offer_after, descriptor)
    run.strobe(first.strobe)
    run.run(offer_after + 1)
    second = run.lines[1]
    wanted = min(2, len(second.sequence))
    run.run_until(lambda: len(second.jobs) >= wanted and all(j.loaded for j in second.jobs[:wanted])
                  and run.finished, 100000)
    loaded = max(j.loaded for j in second.jobs[:wanted])
    strobe = max(loaded + MARGIN, run.finished[0].ended + 40)
    return Spec(descriptor, strobe=strobe - second.accepted)


def after_lines(specs, descriptor, margin):
    """A line offered on an idle core after the given lines, each of which ran alone, with the column state they leave."""
    run = schedule.Schedule()
    for spec in specs:
        run.offer(run.cycle, spec.descriptor)
        run.run(run.cycle + 1)
        active = run.lines[0]
        run.strobe(active.accepted + spec.strobe)
        run.run_until(lambda: active.ended is not None and run.job is None, 200000)
        run.run(run.cycle + 100)
    walked = sum(d.walk_nodes for d in run.decoders)
    run.offer(run.cycle, descriptor)
    run.run(run.cycle + 1)
    active = run.lines[0]
    wanted = min(2, len(active.sequence))
    run.run_until(lambda: len(active.jobs) >= wanted and all(j.loaded for j in active.jobs[:wanted]), 100000)
    walks = sum(d.walk_nodes for d in run.decoders) - walked
    loaded = max(j.loaded for j in active.jobs[:wanted])
    return Spec(descriptor, strobe=loaded - active.accepted + margin), walks


def scenario_slack(specs):
    """Run a whole scenario and return the least slack of a frame of each line that allows no underrun."""
    run = schedule.Schedule()
    for spec in specs:
        run.offer(spec.offer, spec.descriptor)
    slacks = []
    index = 0
    while index < len(specs):
        spec = specs[index]
        accepted = next((ln for ln in run.lines + run.finished if ln.descriptor is spec.descriptor), None)
        if accepted is None:
            run.step()
            continue
        at = accepted.accepted + spec.strobe if spec.after_accept else spec.strobe
        run.strobes.append(at)
        run.strobes.sort()
        run.run_until(lambda: accepted.ended is not None, at + FRAME * (spec.descriptor.count + 2) + 100000)
        if accepted.strobe != at:
            raise RuntimeError(f"line {index + 1} strobe at {at} was not taken ({accepted.strobe})")
        least = None
        for k, loaded in enumerate(accepted.frames):
            job = next(j for j in accepted.jobs if j.index == accepted.point_cell[k])
            slack = (accepted.strobe + FRAME * k) - job.loaded if loaded else None
            if not spec.underrun and not loaded:
                raise RuntimeError(f"line {index + 1} underruns at frame {k}")
            if slack is not None:
                least = slack if least is None else min(least, slack)
        slacks.append((least, accepted.frames.count(False), accepted.accepted, accepted.strobe))
        index += 1
    return slacks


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


def report(name, specs, slacks):
    for number, (spec, (least, empty, accepted, strobe)) in enumerate(zip(specs, slacks), 1):
        least_text = "none" if least is None else f"{least} cycles"
        print(f"  {name} line {number}: {spec.descriptor.count} points, crossings {delay.crossings(spec.descriptor)},"
              f" strobe {strobe - accepted} after acceptance, least slack {least_text}, frames without beats {empty}")


def main():
    values = {k: write_table(k).values for k in TABLES}

    # sustained workload: two lines loaded before the first strobe, a third taken while the second runs
    first = line((0, 0, 0), [("+z", 1, 64), ("+x", 33, 128), ("+y", 97, 128)], 150)
    second = line((0, 1, 2), [("+z", 1, 64)], 60)
    third = line((1, 0, 3), [("-z", 1, 64), ("+y", 33, 128), ("-x", 97, 128)], 125)
    specs = [Spec(first, 0, None, False), Spec(second, 1, None, False), Spec(third, 0, None, False)]
    probe = schedule.Schedule()
    probe.offer(0, first)
    probe.offer(1, second)
    probe.run_until(lambda: len(probe.jobs) >= 4 and all(j.loaded for j in probe.jobs), 100000)
    specs[0].strobe = max(j.loaded for j in probe.jobs) + MARGIN
    specs[1].strobe = specs[0].strobe + FRAME * first.count + 40
    specs[2].offer = specs[1].strobe + 100
    specs[2].strobe = specs[1].strobe + FRAME * second.count + 40
    slacks = scenario_slack(specs)
    write_run("workload", 2, specs, values[2])
    report("workload", specs, slacks)

    # least lead time, an early strobe, then a cell whose columns the decoders already hold
    specs = [procedural(line((0, 0, 2), [("+x", 1, 128)], 24), exact=True),
             procedural(line((1, 0, 1), [], 32), early=True)]
    held, walks = after_lines(specs, line((1, 0, 1), [], 8), WARM_MARGIN)
    report("lead", specs, [scenario_slack([s])[0] for s in specs])
    specs.append(held)
    write_run("lead", 0, specs, values[0])
    print(f"  lead line 3: strobe {held.strobe} after acceptance, {WARM_MARGIN} cycles after the model has loaded its"
          f" cell from the column state that lines 1 and 2 leave, with {walks} node walks")

    # second lines offered while the first is held
    regs_first = procedural(line((0, 0, 0), [], 3))
    strobe_first = procedural(line((0, 0, 0), [], 12))
    runs = {
        "reset_core": (1, [procedural(line((0, 0, 1), [], 40)),
                           procedural(line((0, 0, 0), [], 30), early=True),
                           procedural(line((0, 0, 0), [], 8))]),
        "reset_fab": (1, [procedural(line((0, 0, 0), [("+z", 10, 128)], 60))]),
        "busy": (3, [procedural(line((0, 0, 0), [], 40)), procedural(line((0, 0, 0), [], 4))]),
        "regs": (3, [regs_first, pending(regs_first, line((0, 0, 0), [], 3), 25),
                     procedural(line((0, 0, 0), [], 20), early=True)]),
        "stale_idle": (3, [procedural(line((0, 0, 0), [], 2))]),
        "strobe": (3, [strobe_first, pending(strobe_first, line((0, 0, 0), [], 6), strobe_first.strobe + 280)]),
    }
    for name, (k, specs) in runs.items():
        write_run(name, k, specs, values[k])
        report(name, specs, [scenario_slack([s])[0] for s in specs])


if __name__ == "__main__":
    main()
