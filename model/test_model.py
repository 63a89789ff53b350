"""Reference model self-test"""

import random
import unittest

from . import code, delay, refill, schedule, table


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


class ScheduleTest(unittest.TestCase):
    def run_line(self, descriptor, strobe=None, until=None):
        run = schedule.Schedule()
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
        # decoder 0 walks nodes 0 to 2 of both columns, decoder 1 walks 0 to 3 of its first
        self.assertEqual(run.decoders[0].walk_nodes, 6)
        # decoder 1 starts on far nodes, so it walks 0 to 3 of both its columns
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

    def test_idle_cell_time(self):
        descriptor = refill.line((0, 0, 0), [("+x", 100, 128)], 90)
        run = self.run_line(descriptor)
        line = run.lines[0]
        run.run_until(lambda: line.jobs and line.jobs[0].loaded, 20000)
        # decoder 1 starts each column on its far node, so it walks node 0 twice
        self.assertGreaterEqual(line.jobs[0].loaded, 4 * (8 + 256) + 2 * (8 + 16))
        self.assertLess(line.jobs[0].loaded, 4 * (8 + 256) + 2 * (8 + 16) + 60)

    def test_early_strobe_underruns(self):
        descriptor = refill.line((0, 0, 1), [("+x", 1, 128)], 60)
        run = self.run_line(descriptor, strobe=2, until=2 + 80 * 61)
        frames = run.finished[0].frames
        self.assertFalse(frames[0])
        self.assertTrue(frames[-1])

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

    def test_lead_time(self):
        lead = refill.lead_time(refill.two_crossings((3, 3, 14), "+x", "+x", 1))
        self.assertGreater(lead, 2 * 4 * (8 + 256))


if __name__ == "__main__":
    unittest.main()
