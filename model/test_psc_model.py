import copy
import math
import os
import unittest

import make_cases
import psc_model as model


def azimuth_of(x, y):
    east = x + 0.5 - model.QUADRANT_SIZE
    north = model.QUADRANT_SIZE - (y + 0.5)
    return math.atan2(east, north) % (2 * math.pi) * model.AZIMUTHS / (2 * math.pi)


class TableTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.entries = model.octant_entries()
        cls.table = model.real_table()

    def test_entry_count(self):
        self.assertEqual(len(self.entries), 6479)
        self.assertLessEqual(len(self.entries), model.ENTRY_WORDS)

    def test_fields_in_range(self):
        for entry in self.entries:
            self.assertTrue(0 <= entry.u <= entry.v <= 127)
            self.assertTrue(0 <= entry.cell < model.RANGE_CELLS)
            self.assertTrue(0 <= entry.spoke < model.OCTANT_SPOKES)

    def test_range_cell(self):
        self.assertEqual(model.range_cell(0, 0), 5)
        self.assertEqual(model.range_cell(0, 127), 1020)
        for entry in self.entries[::97]:
            radius = math.hypot(entry.u + 0.5, entry.v + 0.5)
            self.assertEqual(entry.cell, math.floor(radius * 8))

    # Only diagonal pixels may sit on a spoke edge, so a floating-point atan2 decides every other pixel safely.
    def test_spoke_edges_are_clear(self):
        for entry in self.entries:
            if entry.u != entry.v:
                position = model.spoke_position(entry.u, entry.v)
                self.assertGreater(abs(position - round(position)), 1e-6)
            else:
                self.assertEqual(entry.spoke, model.OCTANT_SPOKES - 1)

    def test_index_words(self):
        expected = model.INDEX_WORDS
        for spoke in range(model.OCTANT_SPOKES):
            first, count = model.unpack_index(self.table[spoke])
            self.assertEqual(first, expected)
            for offset in range(count):
                entry = model.unpack_entry(self.table[first + offset])
                self.assertEqual(entry.spoke, spoke)
            expected += count
        self.assertEqual(expected, model.INDEX_WORDS + 6479)
        self.assertTrue(all(word < 1 << 39 for word in self.table))

    def test_pack_round_trip(self):
        entry = model.Entry(301, 45, 99, 873)
        self.assertEqual(model.unpack_entry(model.pack_entry(entry)), entry)
        self.assertEqual(model.pack_entry(entry), 301 | 45 << 9 | 99 << 16 | 873 << 23)
        self.assertEqual(model.unpack_index(model.pack_index(700, 91)), (700, 91))

    def test_overfull_table_fails(self):
        segments = [[model.Entry(0, 0, 0, 0)] * 16 for _ in range(model.OCTANT_SPOKES)]
        with self.assertRaises(ValueError):
            model.build_table(segments)


class WalkerTest(unittest.TestCase):
    def test_octant_spoke(self):
        self.assertEqual(model.octant_spoke(0), 0)
        self.assertEqual(model.octant_spoke(511), 511)
        self.assertEqual(model.octant_spoke(512), 511)
        self.assertEqual(model.octant_spoke(1023), 0)
        self.assertEqual(model.octant_spoke(1024), 0)
        self.assertEqual(model.octant_spoke(4095), 0)

    def test_mirroring_each_octant(self):
        expected = {0: (131, 117), 1: (138, 124), 2: (138, 131), 3: (131, 138),
                    4: (124, 138), 5: (117, 131), 6: (117, 124), 7: (124, 117)}
        for octant, position in expected.items():
            self.assertEqual(model.mirror(octant, 3, 10), position)

    # Every mirrored pixel's centre must lie in the azimuth interval of the spoke that the walker reads it for.
    def test_mirrored_pixels_lie_on_their_spoke(self):
        for entry in model.octant_entries():
            for octant in range(8):
                base = octant * model.OCTANT_SPOKES
                if octant & 1:
                    azimuth = base + model.OCTANT_SPOKES - 1 - entry.spoke
                else:
                    azimuth = base + entry.spoke
                x, y = model.mirror(octant, entry.u, entry.v)
                position = azimuth_of(x, y)
                distance = (position - azimuth) % model.AZIMUTHS
                self.assertLessEqual(distance, 1 + 1e-9)

    def test_image_covered_once(self):
        owners = {}
        for entry in model.octant_entries():
            for octant in range(8):
                owners.setdefault(model.mirror(octant, entry.u, entry.v), set()).add(octant)
        inside = sum(1 for y in range(256) for x in range(256)
                     if (2 * x + 1 - 256) ** 2 + (2 * y + 1 - 256) ** 2 < 256 ** 2)
        self.assertEqual(len(owners), inside)
        shared = [pixel for pixel, octants in owners.items() if len(octants) > 1]
        self.assertTrue(all(abs(2 * x + 1 - 256) == abs(2 * y + 1 - 256) for x, y in shared))

    def test_walk_updates(self):
        table = model.real_table()
        buffer = model.buffer_words(list(range(16)) * 64)
        self.assertEqual(buffer[1], 0xFEDCBA98)
        updates = model.walk(table, 2800, buffer, 9)
        first, count = model.unpack_index(table[model.octant_spoke(2800)])
        self.assertEqual(len(updates), count)
        for offset, update in enumerate(updates):
            entry = model.unpack_entry(table[first + offset])
            self.assertEqual(update.lane, offset & 1)
            self.assertEqual((update.x, update.y), model.mirror(5, entry.u, entry.v))
            self.assertEqual(update.level, entry.cell & 15)
            self.assertEqual(update.rev, 9)
            self.assertEqual(model.quadrant_of(update.x, update.y), 2)


class IntakeTest(unittest.TestCase):
    def test_default_thresholds(self):
        for amplitude in range(256):
            self.assertEqual(model.quantize(amplitude, model.DEFAULT_THRESHOLDS), amplitude // 16)

    def test_threshold_counts_equal(self):
        thresholds = (5, 12, 20, 33, 47, 60, 80, 100, 120, 140, 160, 185, 210, 230, 250)
        self.assertEqual(model.quantize(4, thresholds), 0)
        self.assertEqual(model.quantize(5, thresholds), 1)
        self.assertEqual(model.quantize(249, thresholds), 14)
        self.assertEqual(model.quantize(250, thresholds), 15)

    def test_beat_packing(self):
        amplitudes = [cell & 0xFF for cell in range(model.RANGE_CELLS)]
        words = model.spoke_words(0x5A3, 40000, amplitudes)
        self.assertEqual(len(words), 129)
        self.assertEqual(words[0], 0x9C4005A3)
        self.assertEqual(words[1], 0x0706050403020100)


class BankMapTest(unittest.TestCase):
    def test_one_to_one(self):
        seen = set()
        for y in range(model.QUADRANT_SIZE):
            for x in range(0, model.QUADRANT_SIZE, model.WORD_PIXELS):
                seen.add((model.bank_of(x, y), model.bank_address(x, y)))
        self.assertEqual(len(seen), model.BANKS * 256)

    def test_pixel_location(self):
        self.assertEqual(model.pixel_location(128 + 75, 130), (3, (9 + 2) % 8, 2 << 1 | 1, 24))


class DecayTest(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(model.scale(15, 128), 8)
        self.assertEqual(model.scale(1, 128), 1)
        self.assertEqual(model.scale(6, 64), 2)
        self.assertEqual(model.scale(3, 43), 1)
        self.assertEqual(model.scale(3, 42), 0)
        self.assertEqual(model.scale(9, 256), 9)
        self.assertEqual(model.scale(12, 511), 15)

    def test_fixed_points_at_230(self):
        self.assertEqual([model.scale(level, 230) for level in range(6)], [0, 1, 2, 3, 4, 4])

    def setUp(self):
        self.engine = model.Engine()
        self.engine.factors = [model.FACTOR_ONE] + [128] * 15

    def hit(self, level, rev):
        self.engine.cur_rev = rev
        self.engine.update(10, 20, level, rev)

    def test_age_15_clear(self):
        self.hit(9, 3)
        self.engine.factors = [model.FACTOR_ONE] * model.AGES
        self.engine.cur_rev = 2
        self.engine.sweep(clear_only=True)
        self.assertEqual(self.engine.pixel_level(10, 20), 0)
        self.assertEqual(self.engine.stamp[20 * 256 + 10], 3)

    def test_age_14_kept_by_clear_pass(self):
        self.hit(9, 3)
        self.engine.cur_rev = 1
        self.engine.sweep(clear_only=True)
        self.assertEqual(self.engine.pixel_level(10, 20), 9)

    def test_full_pass_scales_by_age(self):
        self.hit(15, 4)
        self.engine.factors[2] = 64
        self.engine.cur_rev = 6
        self.engine.sweep()
        self.assertEqual(self.engine.pixel_level(10, 20), 4)

    def test_touched_pixel_not_aged(self):
        self.hit(15, 4)
        self.engine.sweep()
        self.assertEqual(self.engine.pixel_level(10, 20), 15)

    # The pass started at 5 sees the pixel stamped 7 at age 14, and the one stamped 6 is newer than the pass.
    def test_advance_during_pass(self):
        self.engine.update(10, 20, 9, 5)
        self.engine.update(30, 40, 7, 7)
        self.engine.update(50, 60, 12, 6)
        self.engine.cur_rev = 6
        self.engine.sweep(started_rev=5)
        self.assertEqual(self.engine.pixel_level(10, 20), 9)
        self.assertEqual(self.engine.pixel_level(30, 40), 4)
        self.assertEqual(self.engine.pixel_level(50, 60), 12)

    def test_max_hold_and_zero_echo(self):
        self.hit(9, 3)
        self.engine.update(10, 20, 5, 4)
        self.assertEqual(self.engine.pixel_level(10, 20), 9)
        self.assertEqual(self.engine.stamp[20 * 256 + 10], 4)
        self.engine.update(10, 20, 0, 5)
        self.assertEqual(self.engine.stamp[20 * 256 + 10], 4)
        self.engine.update(10, 20, 12, 5)
        self.assertEqual(self.engine.pixel_level(10, 20), 12)


class RevolutionTest(unittest.TestCase):
    def run_counts(self, counts, engine=None):
        engine = engine or model.Engine()
        return engine, [(engine.accept_count(count), engine.cur_rev) for count in counts]

    def test_late_count_ignored(self):
        _, steps = self.run_counts([8, 7, 8])
        self.assertEqual(steps, [(False, 0), (False, 0), (False, 0)])
        _, steps = self.run_counts([7, 6, 7])
        self.assertEqual(steps, [(False, 0), (False, 0), (False, 0)])

    def test_jump_advances_once(self):
        engine, steps = self.run_counts([5, 9])
        self.assertEqual(steps, [(False, 0), (True, 1)])
        self.assertEqual(engine.revolution_register(), 9 << 16 | 1)
        self.assertTrue(engine.pending_clear)

    def test_restart_advances(self):
        _, steps = self.run_counts([40000, 0, 1, 20000, 0])
        self.assertEqual([rev for _, rev in steps], [0, 1, 2, 3, 4])

    def test_wrap(self):
        _, steps = self.run_counts([65535, 0, 65535])
        self.assertEqual([rev for _, rev in steps], [0, 1, 1])

    def test_first_count_after_reset_loads(self):
        engine, _ = self.run_counts([39999, 40000])
        self.assertEqual(engine.cur_rev, 1)
        engine.reset()
        self.assertEqual(engine.revolution_register(), 0)
        _, steps = self.run_counts([40000, 40001], engine)
        self.assertEqual(steps, [(False, 0), (True, 1)])


class SweepControlTest(unittest.TestCase):
    def test_full_pass_serves_clear(self):
        engine = model.Engine()
        engine.accept_count(1)
        engine.accept_count(2)
        engine.interval_elapsed()
        self.assertEqual(engine.run_pending_pass(), "full")
        self.assertIsNone(engine.run_pending_pass())

    def test_clear_pass_ages_nothing(self):
        engine = model.Engine()
        engine.factors = [128] * model.AGES
        engine.accept_count(10)
        engine.update(3, 3, 8, engine.cur_rev)
        engine.accept_count(11)
        self.assertEqual(engine.run_pending_pass(), "clear")
        self.assertEqual(engine.pixel_level(3, 3), 8)
        engine.interval_elapsed()
        engine.run_pending_pass()
        self.assertEqual(engine.pixel_level(3, 3), 4)

    def test_overrun(self):
        engine = model.Engine()
        engine.interval_elapsed()
        engine.interval_elapsed()
        self.assertEqual(engine.overruns, 1)


class ReadoutTest(unittest.TestCase):
    def test_beat_layout(self):
        engine = model.Engine()
        engine.update(9, 2, 5, 0)
        engine.update(255, 255, 15, 0)
        frame = engine.frame()
        self.assertEqual(len(frame), 8192)
        self.assertEqual(frame[2 * 32 + 1], 5 << 4)
        self.assertEqual(frame[8191], 15 << 28)
        self.assertEqual(sum(1 for beat in frame if beat), 2)

    def test_quadrant_words(self):
        engine = model.Engine()
        engine.update(130, 1, 7, 0)
        words = engine.quadrant_words(1)
        self.assertEqual(len(words), 2048)
        self.assertEqual(words[16], 7 << 8)


class SpokeTest(unittest.TestCase):
    def test_spoke_through_engine(self):
        engine = model.Engine(model.real_table())
        amplitudes = [200] * model.RANGE_CELLS
        advanced, updates = engine.spoke(100, 5, amplitudes)
        self.assertFalse(advanced)
        self.assertTrue(updates)
        self.assertEqual(engine.updates_issued, len(updates))
        for update in updates:
            self.assertEqual(engine.pixel_level(update.x, update.y), 12)
        self.assertEqual(sum(1 for level in engine.level if level), len(updates))


class CaseGeneratorTest(unittest.TestCase):
    def test_bank_rule(self):
        rotating = make_cases.rotating_segment()
        self.assertEqual(len(rotating), 1024)
        self.assertTrue(all(make_cases.keeps_bank_rule(rotating, octant) for octant in range(8)))
        self.assertFalse(make_cases.keeps_bank_rule(make_cases.banked_segment(range(0, 128, 8), 1024), 0))

    # A pixel at age 15 that a weaker echo hits in the advancing spoke ends at 12 or 5, depending on the order.
    def test_order_dependent_case_fails(self):
        case = make_cases.Case("order", model.real_table())
        case.spoke(100, 1, make_cases.constant_amplitudes(192))
        for count in range(2, 16):
            case.spoke(900, count, make_cases.constant_amplitudes(0))
        with self.assertRaises(ValueError):
            case.spoke(100, 16, make_cases.constant_amplitudes(80))

    # Two steps that share one clearing pass leave the pixels of the first revolution in place at age 0, so the
    # rev_595 case expects none of them in its last image.
    def test_steps_sharing_a_clear(self):
        engine = model.Engine()
        engine.accept_count(65527)
        engine.update(200, 127, 12, engine.cur_rev)
        for count in list(range(65528, 65536)) + list(range(6)):
            engine.accept_count(count)
            engine.run_pending_pass()
        engine.interval_elapsed()
        engine.run_pending_pass()
        shared = copy.deepcopy(engine)
        for count in (9, 5):
            shared.accept_count(count)
        shared.run_pending_pass()
        self.assertEqual(shared.pixel_level(200, 127), 12)
        for count in (9, 5):
            engine.accept_count(count)
            engine.run_pending_pass()
        self.assertEqual(engine.pixel_level(200, 127), 0)
        case = make_cases.hold_case(model.real_table())
        last = [check & 15 for check in case.checks if check >> 24 == case.checkpoints - 1]
        self.assertEqual(sorted(set(last)), [5, 9])

    # The bound of the specification's Sweep timing rests on the largest load of one bank in one revolution.
    def test_bound_bank_load(self):
        entries = model.octant_entries()
        loads = make_cases.quadrant_bank_loads(entries)
        self.assertEqual(sum(loads.values()), 8 * len(entries))
        self.assertEqual(max(loads.values()), 1629)
        self.assertEqual(make_cases.bound_bank(entries), (1, 6, 1629))

    def test_bound_table(self):
        entries = model.octant_entries()
        table, azimuths, bank, load = make_cases.bound_table(entries)
        owned = []
        for spoke in range(model.OCTANT_SPOKES):
            first, count = model.unpack_index(table[spoke])
            owned.extend(model.unpack_entry(table[first + offset]) for offset in range(count))
        self.assertEqual(sorted((entry.u, entry.v) for entry in owned), sorted((entry.u, entry.v) for entry in entries))
        self.assertEqual([model.octant_spoke(azimuth) for azimuth in azimuths], [511, 511])
        buffer = model.buffer_words([15] * model.RANGE_CELLS)
        runs = []
        for azimuth in azimuths:
            hits = [model.pixel_location(update.x, update.y)[:2] == (3, bank)
                    for update in model.walk(table, azimuth, buffer, 0)]
            runs.append(hits)
        self.assertEqual(sum(map(sum, runs)), load)
        self.assertTrue(all(runs[0][-sum(runs[0]):]))
        self.assertTrue(all(runs[1][:sum(runs[1])]))


def read_hex(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)
    with open(path) as lines:
        return [int(line, 16) for line in lines if not line.startswith("//")]


# The real-table frames are checked here against geometry alone, without the table, the walker or the mirroring.
class CaseDataTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.owners = {}
        for y in range(model.IMAGE_SIZE):
            for x in range(model.IMAGE_SIZE):
                east = 2 * x + 1 - model.IMAGE_SIZE
                south = 2 * y + 1 - model.IMAGE_SIZE
                if east * east + south * south >= model.IMAGE_SIZE ** 2:
                    continue
                cell = math.isqrt(16 * (east * east + south * south))
                position = math.atan2(east, -south) % (2 * math.pi) * model.AZIMUTHS / (2 * math.pi)
                if abs(east) == abs(south):
                    azimuths = (round(position) - 1, round(position) % model.AZIMUTHS)
                else:
                    azimuths = (math.floor(position),)
                for azimuth in azimuths:
                    cls.owners.setdefault(azimuth, []).append((x, y, cell))

    def check_frame(self, case):
        thresholds = read_hex(case + "_registers.hex")[:model.THRESHOLDS]
        stream = read_hex(case + "_spokes.hex")
        level = [[0] * model.IMAGE_SIZE for _ in range(model.IMAGE_SIZE)]
        for start in range(0, len(stream), 1 + model.SPOKE_BEATS):
            azimuth = stream[start] & 0xFFF
            for x, y, cell in self.owners.get(azimuth, []):
                amplitude = (stream[start + 1 + cell // 8] >> (8 * (cell % 8))) & 0xFF
                level[y][x] = max(level[y][x], model.quantize(amplitude, thresholds))
        frame = read_hex(case + "_frame.hex")
        self.assertEqual(len(frame), model.FRAME_BEATS)
        for beat, word in enumerate(frame):
            y, column = divmod(beat, model.ROW_BEATS)
            expected = [level[y][8 * column + k] for k in range(8)]
            self.assertEqual([(word >> (4 * k)) & 15 for k in range(8)], expected, "%s beat %d" % (case, beat))
        self.assertGreater(sum(1 for word in frame if word), 200)

    def test_image_frame(self):
        self.check_frame("img")

    def test_virus_frame(self):
        self.check_frame("virus")


if __name__ == "__main__":
    unittest.main()
