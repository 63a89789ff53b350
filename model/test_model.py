"""Reference model self-test"""

import random
import unittest

from . import access_wait, code, delay, refill, schedule, table


class CodeTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(1)
        for k in range(4):
            residuals = [rng.randrange(-0x8000, 0x8000) for _ in range(300)] + [-0x8000, 0x7FFF, 0, -1]
            writer = code.BitWriter()
            for r in residuals:
                writer.put(*code.codeword(r, k))
            reader = code.BitReader(writer.words() + [0], 0)
            self.assertEqual([reader.symbol(k) for _ in residuals], residuals)

    def test_lengths(self):
        for k in range(4):
            self.assertEqual(code.code_length(0, k), k + 1)
            self.assertEqual(code.code_length(-0x8000, k), 33 - k)
            lengths = {code.code_length(r, k) for r in table.extreme_residuals(k)}
            self.assertEqual(lengths, set(range(k + 1, 34 - k, 2)))

    def test_known_codewords(self):
        self.assertEqual(code.codeword(0, 0), (1, 1))
        self.assertEqual(code.codeword(-1, 0), (0b010, 3))
        self.assertEqual(code.codeword(1, 0), (0b011, 3))
        self.assertEqual(code.codeword(1, 2), (0b110, 3))
        self.assertEqual(code.codeword(2, 2), (0b01000, 5))

    def test_bit_order(self):
        writer = code.BitWriter()
        writer.put(0b011, 3)
        self.assertEqual(writer.words(), [0b011 << 61])


class ImageTest(unittest.TestCase):
    def test_smooth_round_trip(self):
        source = table.smooth_table((2, 3, 3), 5)
        for k in range(4):
            banks = table.build_image(source, k)
            self.assertEqual(table.decode_image(banks, k, source.shape), source.values)

    def test_every_length(self):
        for k in range(4):
            source = table.adversarial_table((2, 2, 2), k, 7, [(1, 0, 1)])
            banks = table.build_image(source, k)
            self.assertEqual(table.decode_image(banks, k, source.shape), source.values)
            self.assertTrue(set(range(k + 1, 34 - k, 2)) <= table.image_lengths(source, k))

    def test_layout(self):
        source = table.smooth_table((3, 2, 2), 3)
        banks = table.build_image(source, 1)
        for node in source.nodes():
            entry = table.index_entry(banks, node)
            self.assertGreaterEqual(entry, table.INDEX_WORDS)
        self.assertTrue(all(w is None for w in banks[0][table.INDEX_WORDS // 4:table.INDEX_WORDS]))
        self.assertEqual(table.node_index(7, 7, 15), 511)
        self.assertEqual(table.bank_of(1, 0), 1)

    def test_full_table_refused(self):
        source = table.smooth_table((8, 8, 16), 2)
        with self.assertRaises(table.TableFull):
            table.build_image(source, 0)

    def test_wrong_k_fails(self):
        source = table.smooth_table((2, 2, 2), 4)
        banks = table.build_image(source, 2)
        try:
            values = table.decode_image(banks, 0, source.shape)
        except ValueError:
            return
        self.assertNotEqual(values, source.values)


class DelayTest(unittest.TestCase):
    def test_lerp(self):
        self.assertEqual(delay.lerp(0, 256, 128), 128)
        self.assertEqual(delay.lerp(0, 1, 127), 0)
        self.assertEqual(delay.lerp(0, 1, 128), 1)
        self.assertEqual(delay.lerp(1, 0, 128), 1)
        self.assertEqual(delay.lerp(1, 0, 129), 0)
        self.assertEqual(delay.lerp(0xFFFF, 0, 255), 0x100)
        rng = random.Random(2)
        for _ in range(2000):
            a, b, w = rng.randrange(0x10000), rng.randrange(0x10000), rng.randrange(256)
            self.assertTrue(min(a, b) <= delay.lerp(a, b, w) <= max(a, b))

    def test_descriptor(self):
        d = delay.Descriptor(0x1234, 0xFEDC, 0x8001, -5, 2047, -2048, 4096)
        word = d.pack()
        self.assertEqual(word >> 84, 0)
        self.assertEqual(delay.Descriptor.unpack(word), d)
        points = d.points()
        self.assertEqual(points[1], (0x122F, 0x06DB, 0x7801))

    def test_cells_and_weights(self):
        point = (0x9ABC, 0x1FFF, 0xF123)
        self.assertEqual(delay.cell_of(point), (1, 1, 15))
        self.assertEqual(delay.weights_of(point), (0xAB, 0xFF, 0x12))

    def test_beats(self):
        source = table.smooth_table((2, 2, 2), 9)
        point = (0x0000, 0x0000, 0x0000)
        beats = delay.frame_beats(source.values, point)
        self.assertEqual(len(beats), 64)
        self.assertEqual(beats[1][0], 4)
        self.assertEqual(beats[1][1] & 0xFFFF, source.values[(0, 0, 0)][4])
        point = (0x0800, 0x0000, 0x0000)
        a, b = source.values[(0, 0, 0)][7], source.values[(1, 0, 0)][7]
        self.assertEqual(delay.frame_delays(source.values, point)[7], a + (((b - a) * 128 + 128) >> 8))

    def test_compiler_rule(self):
        good = refill.line((0, 0, 0), [("+z", 1, 32)], 70)
        self.assertEqual(delay.crossings(good), [1, 33, 65])
        with self.assertRaises(ValueError):
            delay.check_compiler_rule(delay.Descriptor(0, 0, 0, 0, 0, 256, 40))


RELEASE_2 = schedule.RELEASE_2_READ_INTERVAL
RELEASE_3 = schedule.READ_INTERVAL


class ScheduleTest(unittest.TestCase):
    def run_line(self, descriptor, strobe=None, until=None, read_interval=RELEASE_3):
        run = schedule.Schedule(read_interval=read_interval)
        run.offer(0, descriptor)
        if strobe is not None:
            run.strobe(strobe)
        run.run(until or 1)
        return run

    def test_walks_at_line_start(self):
        descriptor = refill.line((2, 2, 3), [("+x", 100, 128)], 10)
        run = self.run_line(descriptor)
        line = run.lines[0]
        run.run_until(lambda: line.jobs and line.jobs[0].loaded, 20000)
        # decoder 0 starts each column on node 3 and walks nodes 0 to 2
        self.assertEqual(run.decoders[0].walk_nodes, 6)
        # decoder 1 starts each column on node 4 and walks nodes 0 to 3
        self.assertEqual(run.decoders[1].walk_nodes, 8)

    def test_depth_crossing_needs_no_walk(self):
        descriptor = refill.line((1, 1, 0), [("+z", 20, 32)], 80)
        run = self.run_line(descriptor, strobe=3000, until=3000)
        walks = [d.walk_nodes for d in run.decoders]
        run.run(3000 + 80 * 80 + 1)
        line = run.finished[0]
        self.assertEqual([d.walk_nodes for d in run.decoders], walks)
        self.assertTrue(all(line.frames))
        self.assertEqual(len(line.frames), 80)

    def test_step_times(self):
        # every codeword 33 bits: one stall on words in the heads of each record of release 3.0
        descriptor = refill.line((0, 0, 0), [("+x", 100, 128)], 90)
        for read_interval, walked, decoded in ((RELEASE_2, 24, 280), (RELEASE_3, 25, 281)):
            run = self.run_line(descriptor, read_interval=read_interval)
            line = run.lines[0]
            run.run_until(lambda: line.jobs and line.jobs[0].loaded, 20000)
            starts = line.jobs[0].step_starts

            # decoder 1 walks node 0 before its far node in steps 0 and 2
            self.assertEqual(starts[1] - starts[0], 1 + walked + decoded)
            self.assertEqual(starts[2] - starts[1], 1 + decoded)
            self.assertEqual(starts[3] - starts[2], 1 + walked + decoded)
            self.assertLess(line.jobs[0].loaded - starts[3], 1 + decoded + 4)

    def test_barrier_and_faces(self):
        # a lateral crossing: one decoder walks a new column while the other has none
        descriptor = refill.line((1, 1, 4), [("+x", 1, 64)], 10)
        run = self.run_line(descriptor)
        run.pushes = []
        line = run.lines[0]
        run.run_until(lambda: len(line.jobs) == 2 and line.jobs[1].loaded, 20000)
        faces = {}
        for cycle, number, target in run.pushes:
            faces.setdefault(cycle, {})[number] = target // 4
        self.assertTrue(any(len(f) == 2 for f in faces.values()))
        for cycle, by_decoder in faces.items():
            if len(by_decoder) == 2:
                self.assertNotEqual(by_decoder[0], by_decoder[1], f"both decoders write one face in cycle {cycle}")

        # every push of a step lies between its start and the next step's start
        starts = sorted(start for start, _ in run.steps)
        for (first, _), (second, _) in zip(run.steps, run.steps[1:]):
            inside = [c for c, _, _ in run.pushes if first < c < second]
            self.assertTrue(inside)
            self.assertLess(max(inside), second)
        self.assertEqual(len(starts), 8)

    def test_held_back_heads(self):
        self.assertEqual(schedule.WRITE_LANES, [0, 1, 2, 3] * 64)
        descriptor = refill.line((0, 0, 0), [("+x", 100, 128)], 90)
        for read_interval, stalls in ((RELEASE_2, 0), (RELEASE_3, 1)):
            run = self.run_line(descriptor, read_interval=read_interval)
            run.pushes = []
            line = run.lines[0]
            run.run_until(lambda: line.jobs and line.jobs[0].loaded, 20000)
            start = line.jobs[0].step_starts[0]
            first = [(c, t) for c, number, t in run.pushes if number == 0]

            # decoder 0 decodes near node 0 without a walk: record start, the 16 heads, then the first head write
            self.assertEqual(first[0][0], start + schedule.RECORD_START + schedule.HEADS + stalls + 1)
            self.assertEqual([t for _, t in first[:256]], [lane for lane in schedule.WRITE_LANES])
            self.assertEqual(first[255][0], start + 280 + stalls)

    def test_contexts(self):
        run = schedule.Schedule()
        active = refill.line((0, 0, 5), [("+z", 40, 40)], 160)
        pending = refill.line((0, 0, 1), [], 30)
        run.offer(0, active)
        run.offer(1, pending)
        run.strobe(6000)
        run.run(2)
        first, second = run.lines
        self.assertEqual((first.context, second.context), (0, 1))
        run.run_until(lambda: second.jobs and second.jobs[0].loaded and all(j.loaded for j in first.jobs[:2]), 40000)

        # the pending line walks the active line's columns in entries of its own
        walks = [d.walk_nodes for d in run.decoders]
        run.run_until(lambda: len(first.jobs) >= 4 and first.jobs[3].loaded, 40000)
        self.assertEqual([d.walk_nodes for d in run.decoders], walks)

        # the pending line keeps its context when it becomes active, and a new line takes the other
        run.run_until(lambda: first.ended is not None, 40000)
        self.assertIs(run.lines[0], second)
        run.offer(run.cycle, refill.line((1, 1, 1), [], 4))
        run.run(run.cycle + 2)
        self.assertEqual(run.lines[1].context, 0)

    def test_context_of_a_line_alone(self):
        lines = [refill.line((0, 0, 1), [], 2) for _ in range(3)]
        for toggle, expected in ((False, [0, 0, 0]), (True, [0, 1, 0])):
            run = schedule.Schedule(toggle=toggle)
            contexts = []
            for descriptor in lines:
                run.offer(run.cycle, descriptor)
                run.run(run.cycle + 2)
                line = run.lines[0]
                contexts.append(line.context)
                run.strobe(run.cycle + 3000)
                run.run_until(lambda: line.ended is not None, 20000)
            self.assertEqual(contexts, expected)

    def test_pending_rule(self):
        # an active line crossing every 32 points, and a pending line waiting from the start
        active = refill.line((0, 0, 1), [("+z", 32, 32)], 300)
        pending = refill.line((4, 4, 3), [("+x", 1, 32)], 40)
        lead = refill.lead_time(active)
        run = schedule.Schedule()
        run.offer(0, active)
        run.offer(1, pending)
        run.strobe(lead)
        run.run(2)
        first, second = run.lines
        seen = 0
        while first.ended is None:
            run.step()
            if run.steps and run.steps[-1][0] == run.cycle - 1 and run.steps[-1][1].line is second:
                cycle = run.cycle - 1
                self.assertIsNone(first.next_job())
                self.assertTrue(first.walk_done() or first.frames_to_crossing(cycle) >= schedule.PENDING_FRAMES,
                                f"pending step at cycle {cycle}, {first.frames_to_crossing(cycle)} frames from a crossing")
                if first.running(cycle) and not first.walk_done():
                    seen += 1
        self.assertTrue(all(first.frames))
        self.assertGreater(seen, 0, "no pending step in the gaps of the active line")
        self.assertTrue(all(j.loaded for j in second.jobs[:2]))

    def test_pending_waits_near_a_crossing(self):
        # the active line crosses 5 points after its first: the pending line must wait for its strobe and crossing
        active = refill.line((0, 0, 1), [("+z", 5, 32)], 40)
        pending = refill.line((4, 4, 3), [], 4)
        run = schedule.Schedule()
        run.offer(0, active)
        run.offer(1, pending)
        run.run(2)
        first, second = run.lines
        run.run_until(lambda: all(j.loaded for j in first.jobs[:2]), 20000)
        run.run(run.cycle + 2000)
        self.assertEqual(second.jobs[0].steps_started, 0)
        self.assertEqual(first.frames_to_crossing(run.cycle), 5)

    def test_early_strobe_underruns(self):
        descriptor = refill.line((0, 0, 1), [("+x", 1, 128)], 60)
        run = self.run_line(descriptor, strobe=2, until=2 + 80 * 61)
        frames = run.finished[0].frames
        self.assertFalse(frames[0])
        self.assertTrue(frames[-1])

    def test_muted_line(self):
        # strobe early, so that the line has frames without beats as well as with
        descriptor = refill.line((0, 0, 1), [("+x", 1, 128)], 60)
        lines = []
        steps = []
        for mute in (False, True):
            run = schedule.Schedule(mute=mute)
            run.offer(0, descriptor)
            run.strobe(2)
            run.run(2 + 80 * 61)
            lines.append(run.finished[0])
            steps.append([cycle for cycle, _ in run.steps])
        unmuted, muted = lines
        self.assertEqual(steps[1], steps[0])
        self.assertEqual(muted.frames, unmuted.frames)
        self.assertEqual(muted.ended, unmuted.ended)
        self.assertIn(False, unmuted.frames)
        self.assertEqual(unmuted.beats, unmuted.frames)
        self.assertFalse(any(muted.beats))

    def test_writes_only_in_refill(self):
        descriptor = refill.line((0, 0, 0), [("+z", 1, 32)], 40)
        run = self.run_line(descriptor, strobe=3000, until=3000)
        line = run.lines[0]
        while run.cycle < 3000 + 80 * 20:
            before = [len(q) for q in run.queues]
            offset = (run.cycle - 3000) % 80
            run.step()
            if offset < schedule.READ_CYCLES:
                for q, queue in enumerate(run.queues):
                    self.assertGreaterEqual(len(queue), before[q])
        self.assertTrue(line.frames[0])

    def step_records(self, descriptor, job_number, read_interval=RELEASE_3):
        """Run a line alone until a job is loaded, and return each decoder's walks and step backs by step of it."""
        run = self.run_line(descriptor, read_interval=read_interval)
        line = run.lines[0]
        records = []
        seen = 0
        while not (len(line.jobs) > job_number and line.jobs[job_number].loaded):
            run.step()
            if len(run.steps) > seen:
                seen = len(run.steps)
                records.append([(d.walk_nodes, d.back_nodes) for d in run.decoders])
            if run.cycle > 40000:
                self.fail("job not loaded")
        records.append([(d.walk_nodes, d.back_nodes) for d in run.decoders])
        first = 4 * job_number
        counts = []
        for step in range(first, first + 4):
            counts.append([tuple(b - a for a, b in zip(records[step][n], records[step + 1][n])) for n in range(2)])
        return run, counts

    def test_entry_updates(self):
        entry = schedule.ColumnEntry()
        entry.take((1, 1))
        entry.found(5)
        self.assertEqual((entry.depth, entry.previous_valid), (5, False))
        entry.found(6)
        self.assertEqual((entry.depth, entry.previous_valid), (6, True))
        entry.found(5)
        self.assertEqual((entry.depth, entry.previous_valid), (6, True))

        # a step back from the current heads keeps them and fills the older heads
        entry.found(3)
        entry.found(2, back=True)
        self.assertEqual((entry.depth, entry.previous_valid), (3, True))
        self.assertTrue(entry.knows(2) and entry.knows(3))

        # a step back from the older heads leaves only the new heads
        entry.found(1, back=True)
        self.assertEqual((entry.depth, entry.previous_valid), (1, False))

        # heads found otherwise than by a step back replace the entry
        entry.found(4)
        entry.found(3)
        self.assertEqual((entry.depth, entry.previous_valid), (3, False))

    def test_step_back(self):
        # a -z crossing: every decoder steps back once in each column instead of walking from node 0
        descriptor = refill.line((1, 1, 6), [("-z", 1, 64)], 10)
        run, counts = self.step_records(descriptor, 1, RELEASE_2)
        self.assertEqual(counts, [[(0, 1), (0, 0)], [(0, 0), (0, 1)], [(0, 1), (0, 0)], [(0, 0), (0, 1)]])
        line = run.lines[0]
        starts = line.jobs[1].step_starts
        self.assertEqual(starts[1] - starts[0], 1 + 24 + 280)
        # node 5 steps back from the older heads of node 6, which drops node 7, and decoder 0 then decodes node 6
        entries = [[(e.depth, e.previous_valid) for e in decoder.entries[0]] for decoder in run.decoders]
        self.assertEqual(entries, [[(6, True), (6, True)], [(5, False), (5, False)]])

        # without the step back each step walks nodes 0 to 4, four nodes more than the step back
        run = schedule.Schedule(step_back=False, read_interval=RELEASE_2)
        run.offer(0, descriptor)
        run.run_until(lambda: run.lines and len(run.lines[0].jobs) > 1 and run.lines[0].jobs[1].loaded, 40000)
        self.assertEqual([d.back_nodes for d in run.decoders], [0, 0])
        self.assertEqual(run.lines[0].jobs[1].loaded - line.jobs[1].loaded, 4 * 4 * 24)

    def test_column_order(self):
        # cell (1, 1) to (2, 1): decoder 0 holds (2, 2) of fields 1 and 3, decoder 1 holds (2, 1) of fields 0 and 2
        descriptor = refill.line((1, 1, 5), [("+x", 1, 64)], 10)
        run, counts = self.step_records(descriptor, 1)
        self.assertEqual(run.decoders[0].order[0], [(3, 1), (2, 2)])
        self.assertEqual(run.decoders[1].order[0], [(3, 2), (2, 1)])

        # so both decoders walk the new column in the job's first two steps
        self.assertEqual(counts, [[(5, 0), (6, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)]])

        # a depth crossing holds both columns, which keep field order
        run, counts = self.step_records(refill.line((1, 1, 5), [("+z", 1, 64)], 10), 1)
        self.assertEqual(run.decoders[0].order[0], [(1, 1), (2, 2)])
        self.assertEqual(run.decoders[1].order[0], [(2, 1), (1, 2)])

        # a line start holds no column, and columns are then taken in field order
        run = self.run_line(refill.line((2, 2, 5), [], 10))
        run.run_until(lambda: run.lines[0].jobs and run.lines[0].jobs[0].loaded, 20000)
        self.assertEqual(run.decoders[0].order[0], [(2, 2), (3, 3)])
        self.assertEqual(run.decoders[1].order[0], [(3, 2), (2, 3)])

    def test_column_order_only_for_a_new_first(self):
        # cell (2, 1) to (3, 1): decoder 1's new column (4, 1) has the lower field index and keeps its place
        descriptor = refill.line((2, 1, 5), [("+x", 1, 64)], 10)
        run, counts = self.step_records(descriptor, 1)
        self.assertEqual(run.decoders[0].order[0], [(4, 2), (3, 1)])
        self.assertEqual(run.decoders[1].order[0], [(4, 1), (3, 2)])
        self.assertEqual(counts[2:], [[(0, 0), (0, 0)], [(0, 0), (0, 0)]])

        # without the rule decoder 1 walks its new column two steps after decoder 0
        run = self.run_line(refill.line((1, 1, 5), [("+x", 1, 64)], 10))
        run.decoders[0].column_order = run.decoders[1].column_order = False
        run.run_until(lambda: len(run.lines[0].jobs) > 1 and run.lines[0].jobs[1].loaded, 40000)
        self.assertEqual(run.decoders[1].order[0], [(2, 1), (3, 2)])

    def test_lead_time(self):
        lead = refill.lead_time(refill.two_crossings((3, 3, 14), "+x", "+x", 1))
        self.assertGreater(lead, 2 * 4 * 281)


def record_times(kind, read_interval, lengths, open_cycle=None):
    """Run one decoder through one record, with queue room in every cycle or only where open_cycle says.

    Return the cycle of each symbol or head write from the plan cycle, every store read edge and the cycles in
    which a symbol waited for a word."""
    decoder = schedule.Decoder(0, read_interval=read_interval, record_lengths=lambda node: lengths)
    entry = schedule.ColumnEntry()
    entry.take((0, 0))
    decoder.plan = [(kind, entry, 3, 0)]
    times = []
    edges = []
    cycle = 0
    while not decoder.done():
        room = [1 if open_cycle is None or open_cycle(cycle) else 0] * schedule.BUFFERS
        position = decoder.position
        decoder.cycle(cycle, room, set())
        window = decoder.window
        if not edges or edges[-1] != window.last_read:
            edges.append(window.last_read)
        if window.words + len(window.reads) > schedule.READ_CREDIT:
            raise AssertionError(f"more than {schedule.READ_CREDIT} words held or in flight in cycle {cycle}")
        if decoder.position > position:
            times.append(cycle)
        cycle += 1
    return times, edges, decoder.word_waits


def refill_window(cycle):
    return cycle % schedule.FRAME >= schedule.READ_CYCLES


class StoreAccessTest(unittest.TestCase):
    def test_long_codewords_stall_in_release_3(self):
        longest = [33] * table.ELEMENTS
        times, _, waits = record_times("walk", RELEASE_2, longest)
        self.assertEqual(times, list(range(8, 24)))
        self.assertEqual(waits, 0)

        # word 1 is usable two cycles after word 0, and 33 bits of it are needed by the second symbol
        times, _, waits = record_times("walk", RELEASE_3, longest)
        self.assertEqual(times, [8] + list(range(10, 25)))
        self.assertEqual(waits, 1)

        for read_interval, cycles in ((RELEASE_2, 280), (RELEASE_3, 281)):
            times, _, _ = record_times("decode", read_interval, longest)
            self.assertEqual(len(times), 16 + 256)
            self.assertEqual(times[-1] + 1, cycles)

    def test_short_codewords_never_stall(self):
        for length in (1, 17, 31):
            for read_interval in (RELEASE_2, RELEASE_3):
                times, _, _ = record_times("walk", read_interval, [length] * table.ELEMENTS)
                self.assertEqual(times, list(range(8, 24)))
                times, _, _ = record_times("decode", read_interval, [length] * table.ELEMENTS)
                self.assertEqual(times, list(range(8, 280)))

    def test_read_edges(self):
        longest = [33] * table.ELEMENTS
        for read_interval in (RELEASE_2, RELEASE_3):
            for open_cycle in (None, refill_window):
                _, edges, _ = record_times("decode", read_interval, longest, open_cycle)
                self.assertEqual(edges[0], schedule.FIRST_READ)
                self.assertGreaterEqual(min(b - a for a, b in zip(edges, edges[1:])), read_interval)
        _, edges, _ = record_times("decode", RELEASE_2, longest)
        self.assertEqual(edges[:4], [5, 6, 7, 8])
        _, edges, _ = record_times("decode", RELEASE_3, longest)
        self.assertEqual(edges[:4], [5, 7, 9, 11])

    def test_longest_codewords_are_the_worst(self):
        # a record of mixed lengths finishes no later than one of the longest, whatever the queue room
        rng = random.Random(5)
        lengths = sorted({code.code_length(r, 0) for r in table.extreme_residuals(0)})
        for phase in range(0, schedule.FRAME, 9):
            def open_cycle(cycle):
                return refill_window(cycle + phase)
            longest, _, _ = record_times("decode", RELEASE_3, [33] * table.ELEMENTS, open_cycle)
            for _ in range(5):
                mixed = [rng.choice(lengths) for _ in range(table.ELEMENTS)]
                times, _, _ = record_times("decode", RELEASE_3, mixed, open_cycle)
                self.assertLessEqual(times[-1], longest[-1])

    def test_table_lengths(self):
        source = table.adversarial_table((2, 2, 2), 0, 7, [(1, 0, 1)])
        lengths = table.record_lengths(source, 0)
        record = lengths((1, 0, 1))
        self.assertEqual(record, [code.code_length(r, 0) for r in table.record_residuals(source, (1, 0, 1))])
        self.assertIn(33, record)
        with self.assertRaises(KeyError):
            lengths((2, 0, 0))

        # a decoded node takes its own record, with no bits for the held-back head writes
        decoder = schedule.Decoder(1, record_lengths=lengths)
        entry = schedule.ColumnEntry()
        entry.take((1, 0))
        decoder.plan = [("decode", entry, 1, 0)]
        decoder.next_node(0)
        self.assertEqual(decoder.lengths[:16], record[:16])
        self.assertEqual(decoder.lengths[16:32], [0] + record[16:31])
        self.assertEqual(sum(decoder.lengths), sum(record))

    def test_release_2_figures(self):
        lateral = refill.two_crossings((3, 3, refill.DEEPEST_CELL), "+x", "+x", 32)
        depth = refill.two_crossings((3, 3, refill.DEEPEST_CELL - 1), "+x", "-z", 32)
        self.assertEqual(round(refill.crossing_figure(lateral, 32, read_interval=RELEASE_2), 2), 21.95)
        self.assertEqual(round(refill.crossing_figure(depth, 32, read_interval=RELEASE_2), 2), 18.85)
        lead = refill.lead_time(refill.line((3, 3, refill.DEEPEST_CELL), [("+x", 1, 32)], 40), read_interval=RELEASE_2)
        self.assertEqual(lead, 3332)
        self.assertGreater(refill.crossing_figure(depth, 32, read_interval=RELEASE_3), 18.85)

    def test_short_codewords_keep_release_2_figures(self):
        def short(node):
            return [31] * table.ELEMENTS
        depth = refill.two_crossings((3, 3, refill.DEEPEST_CELL - 1), "+x", "-z", 32)
        figure = refill.crossing_figure(depth, 32, read_interval=RELEASE_3, record_lengths=short)
        self.assertEqual(round(figure, 2), 18.85)
        lead = refill.lead_time(refill.line((3, 3, refill.DEEPEST_CELL), [("+x", 1, 32)], 40),
                                read_interval=RELEASE_3, record_lengths=short)
        self.assertEqual(lead, 3332)


class SlotFlagTest(unittest.TestCase):
    def test_line_start_figure(self):
        # the worst line start: the third cell's job is loaded at the edge at which frame 23 begins
        descriptor = refill.two_crossings((3, 3, refill.DEEPEST_CELL), "+x", "+x", 1)
        schedule_run, event = refill.crossing_schedule(descriptor, 1, {})
        self.assertEqual(refill.third_cell_frames(schedule_run, event) * schedule.FRAME, 1760)

    def test_flag_after_the_last_write(self):
        descriptor = refill.two_crossings((3, 3, refill.DEEPEST_CELL), "+x", "+x", 1)
        figures = {}
        for flag in (True, False):
            schedule_run, event = refill.crossing_schedule(descriptor, 1, {"slot_flag": flag})
            figures[flag] = refill.third_cell_frames(schedule_run, event) * schedule.FRAME
        self.assertEqual(figures[True] - figures[False], schedule.SLOT_FLAG_CYCLES)

    def test_frame_at_the_flag_edge_underruns(self):
        # a strobe at the edge at which the first cell's flag is set is one cycle early
        descriptor = refill.line((0, 0, 1), [], 4)
        for flag, offset, underrun in ((True, 0, True), (True, 1, False), (False, 0, False)):
            run = schedule.Schedule(slot_flag=flag)
            run.offer(0, descriptor)
            run.run_until(lambda: run.jobs and run.jobs[0].loaded, 20000)
            run.strobe(run.jobs[0].loaded + offset)
            run.run(run.jobs[0].loaded + offset + 1)
            self.assertEqual(run.lines[0].frames[0], not underrun, (flag, offset))


class AccessWaitTest(unittest.TestCase):
    def test_most_wait_states(self):
        for core_ps, most, alone in ((8333, 11, 8), (11111, 12, 9)):
            worst = access_wait.worst_waits(core_ps, 97)
            self.assertEqual(max(worst.values()), most)
            self.assertEqual(max(v for k, v in worst.items() if k[0] == "alone"), alone)
            self.assertLess(max(access_wait.worst_waits(core_ps, 97, late_levels=False).values()), most)

    def test_synchronizer(self):
        # a level that changes at an edge is taken at the next edge and shown one edge later
        self.assertEqual(access_wait.synchronized(0, 10, 0, False), 20)
        self.assertEqual(access_wait.synchronized(1, 10, 0, True), 30)


class RunningLineTest(unittest.TestCase):
    def test_lead_while_a_line_runs(self):
        # two cells of writes at 128 a frame take 32 frames of refill cycles, whatever LANES is
        descriptor = refill.lead_lines()["+x"]
        for lanes in (4, 2):
            frame = schedule.Schedule(lanes=lanes).frame
            self.assertEqual(frame, 256 // lanes + 16)
            cycles, _ = refill.lead_while_running(descriptor, [1, frame // 2, frame], lanes=lanes)
            self.assertGreater(cycles, 32 * frame)
            self.assertGreater(cycles, refill.lead_time(descriptor, lanes=lanes))

    def test_lanes_refused(self):
        with self.assertRaises(ValueError):
            schedule.Schedule(lanes=3)


if __name__ == "__main__":
    unittest.main()
