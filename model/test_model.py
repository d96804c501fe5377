"""Reference model self-checks"""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import vfe_model  # noqa: E402


def patch_key(x_index, y_index, z_index):
    return x_index << 15 | y_index << 5 | z_index


class ConfigurationTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(3)
        config = vfe_model.Config()
        config.origin = [rng.randint(-32768, 32767) for _ in range(3)]
        config.recip = [rng.randint(0, 65535) for _ in range(3)]
        config.weight = [[rng.randint(-128, 127) for _ in range(10)] for _ in range(16)]
        config.bias = [rng.randint(-32768, 32767) for _ in range(16)]
        config.scale = [rng.randint(0, 65535) for _ in range(16)]
        config.shift = [rng.randint(0, 31) for _ in range(16)]
        word = vfe_model.pack_config(config)
        self.assertLess(word, 1 << vfe_model.RING_BITS)
        self.assertEqual(vfe_model.unpack_config(word), config)

    def test_field_positions(self):
        config = vfe_model.Config()
        config.shift[15] = 31
        self.assertEqual(vfe_model.pack_config(config), 0x1f << 1963)
        config = vfe_model.Config()
        config.weight[15][9] = -1
        self.assertEqual(vfe_model.pack_config(config), 0xff << 1368)
        config = vfe_model.Config()
        config.bias[0] = -2
        config.recip[2] = 1
        self.assertEqual(vfe_model.pack_config(config), 0xfffe << 1376 | 1 << 80)

    def test_reset_values(self):
        config = vfe_model.Config()
        inside = vfe_model.pack_point(5, 7, 9, 100, 2)
        outside = vfe_model.pack_point(5, -1, 9, 100, 2)
        self.assertEqual(vfe_model.quantize(config, inside).key, 0)
        self.assertIsNone(vfe_model.quantize(config, outside))
        beats = [(vfe_model.pack_beat([inside, inside, outside, inside]), True)]
        sector = vfe_model.run(config, beats)[0]
        self.assertEqual(len(sector.voxels), 1)
        self.assertEqual(sector.voxels[0].coord, 0x80000000)
        self.assertEqual(sector.voxels[0].features, 0)
        self.assertEqual(sector.outside, 1)


class FunctionTest(unittest.TestCase):

    def test_quantize(self):
        config = vfe_model.Config()
        config.origin = [-100, -100, -50]
        config.recip = [3277, 3277, 2621]
        quantized = vfe_model.quantize(config, vfe_model.pack_point(19, 1, -30, 77, 4))
        self.assertEqual(quantized.index, (5, 5, 0))
        self.assertEqual(quantized.offset, (243, 12, 204))
        self.assertEqual(quantized.key, 164000)
        self.assertEqual(vfe_model.coord_record(quantized.key), 0x80001405)

    def test_h3(self):
        for bit in range(25):
            self.assertEqual(vfe_model.h3_slot(1 << bit), vfe_model.H3[bit])
        slots = {vfe_model.h3_slot(patch_key(64 + x, 96 + y, 3))
                 for x in range(32) for y in range(32)}
        self.assertEqual(len(slots), 1024)

    def test_reciprocal(self):
        table = vfe_model.RECIPROCAL
        self.assertEqual((table[0], table[1], table[2], table[3], table[255]),
                         (0, 65536, 32768, 21845, 257))
        self.assertLess(max(table), 1 << 17)

    def test_round_half_even(self):
        cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (-6, 2, -2),
                 (10, 2, 2), (11, 2, 3), (-9, 2, -2), (9, 0, 9), (1 << 40, 31, 512)]
        for value, shift, expected in cases:
            self.assertEqual(vfe_model.shift_round_half_even(value, shift), expected,
                             (value, shift))

    def test_record_saturates_in_any_order(self):
        rng = random.Random(5)
        updates = [vfe_model.point_record((250, rng.randint(0, 255), rng.randint(0, 255)),
                                          255, rng.randint(0, 255)) for _ in range(300)]
        forward = vfe_model.Record()
        for update in updates:
            forward = vfe_model.merge_records(forward, update)
        rng.shuffle(updates)
        backward = vfe_model.Record()
        for update in updates:
            backward = vfe_model.merge_records(backward, update)
        self.assertEqual(forward, backward)
        self.assertEqual((forward.count, forward.sum_ox, forward.sum_int), (255, 65535, 65535))
        self.assertEqual(vfe_model.unpack_record(vfe_model.pack_record(forward)), forward)

    def test_single_point_layer(self):
        config = vfe_model.Config()
        layer = [
            ([1] + [0] * 9, 3, 1, 1, 38),
            ([1] + [0] * 9, 2, 1, 1, 37),
            ([1] + [0] * 9, 0, 1, 4, 4),
            ([1] + [0] * 9, 16, 1, 4, 6),
            ([2] + [0] * 9, 0, 1, 0, 127),
            ([0, 1] + [0] * 8, 0, 1, 0, 0),
            ([1] * 10, 1000, 3, 3, 106),
            ([0] * 10, 100, 65535, 16, 100),
        ]
        expected = 0
        for output, (weights, bias, scale, shift, result) in enumerate(layer):
            config.weight[output] = weights
            config.bias[output] = bias
            config.scale[output] = scale
            config.shift[output] = shift
            expected |= result << (8 * output)
        record = vfe_model.point_record((200, 10, 100), 50, 3)
        self.assertEqual(vfe_model.feature_values(record), [200, 10, 100, 50, 100, 100, 3, 1, 0, 0])
        self.assertEqual(vfe_model.encode(config, record), expected)


class LimitTest(unittest.TestCase):

    def test_probe_limit(self):
        keys = make_cases.colliding_keys(9, 2)
        table = vfe_model.HashTable()
        outcomes = [table.lookup(key) for key in keys]
        self.assertEqual([outcome[2] for outcome in outcomes[:8]], list(range(1, 9)))
        self.assertEqual(outcomes[8][0], "probe")
        self.assertEqual(table.lookup(keys[7]), ("hit", 7, 8))

    def test_voxel_limit(self):
        table = vfe_model.HashTable()
        keys = [patch_key(32 + x, 64 + y, 1) for x in range(32) for y in range(16)]
        outcomes = [table.lookup(key) for key in keys]
        self.assertTrue(all(outcome[0] == "insert" and outcome[2] == 1 for outcome in outcomes[:511]))
        self.assertEqual(outcomes[511][0], "full")
        self.assertEqual(table.lookup(keys[0])[:2], ("hit", 0))


def key_with_slot(x_high, y_high, z_index, slot):
    """Pick the low five bits of the x and y indices that land a key on a slot."""
    for low in range(1024):
        key = patch_key(x_high << 5 | low >> 5, y_high << 5 | low & 31, z_index)
        if vfe_model.h3_slot(key) == slot:
            return key
    raise ValueError(slot)


class BankReadTest(unittest.TestCase):

    def test_sixteen_keys_read_nothing(self):
        rng = random.Random(7)
        keys = [patch_key(rng.randrange(1024), rng.randrange(1024), rng.randrange(32)) for _ in range(16)]
        stream = [rng.choice(keys) for _ in range(400)]
        self.assertEqual(vfe_model.bank_reads([keys, stream[:200], stream[200:]]), 0)

    def test_collide_steps(self):
        # The steps of the testbench's bank read sector (test=collide)
        slots = [40 * n + 8 + (2 if n == 3 else n % 4) for n in range(20)]
        keys = [key_with_slot(16, n, 14, slots[n]) for n in range(20)]
        steps = [
            [keys[:16]],
            [keys[:16]],
            [keys[16:20]],
            [[keys[0], keys[0]], [keys[5]]],
            [[keys[1], keys[1], keys[1], keys[2], keys[3], keys[2]], [keys[8]]],
        ]
        counts = []
        bursts = []
        for step in steps:
            before = vfe_model.bank_reads(bursts)
            bursts = bursts + step
            counts.append(vfe_model.bank_reads(bursts) - before)
        self.assertEqual(counts, [0, 0, 0, 1, 3])

    def test_row_fetched_last_is_reused(self):
        slots = [8, 12, 16]
        keys = [key_with_slot(17, n, 3, slots[n]) for n in range(3)]
        fillers = [key_with_slot(18, n, 3, 100 + 4 * n) for n in range(32)]
        bursts = [keys, fillers[:16], [keys[0]], fillers[16:], [keys[0]], [keys[1]]]
        self.assertEqual(vfe_model.bank_reads(bursts), 2)


class GoldenTest(unittest.TestCase):

    def test_files_are_current(self):
        files, _, results = make_cases.golden_files()
        for name, text in files.items():
            with open(os.path.join(make_cases.CASES, name)) as handle:
                self.assertEqual(handle.read(), text, name)
        self.assertTrue(all(sector.probe == 0 and sector.full == 0 for sector in results))


if __name__ == "__main__":
    unittest.main()
