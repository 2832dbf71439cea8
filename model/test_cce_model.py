#!/usr/bin/env python3
# =============================================================================
# test_cce_model.py
# Unit tests of the reference model and the cases
# =============================================================================

import itertools
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cce_model as model
import make_cases

MASK = model.WORD_MASK


def sector(words):
    return model.words_sector([word & MASK for word in words])


def noise_sector(rng):
    return sector([rng.getrandbits(32) for _ in range(8)])


def difference_of_width(rng, width):
    # Smallest field that the difference fits, None for an escape
    ranges = {
        4: [(-8, 7)],
        8: [(-128, -9), (8, 127)],
        16: [(-32768, -129), (128, 32767)],
        None: [(1 << 15, (1 << 32) - (1 << 15) - 1)],
    }
    low, high = rng.choice(ranges[width])
    return rng.randint(low, high) & MASK


def structured_sector(rng, reference):
    kind = rng.randrange(5)
    if kind == 0:
        return noise_sector(rng)
    if kind == 1:
        words = model.sector_words(reference)
        return sector([word + difference_of_width(rng, rng.choice((4, 8, 16, None))) for word in words])
    if kind == 2:
        base = rng.getrandbits(32)
        return sector([base] + [base + difference_of_width(rng, rng.choice((4, 8, 16, None))) for _ in range(7)])
    if kind == 3:
        return 0
    return reference


class StreamCase(unittest.TestCase):

    def assertGroupsEqual(self, restored, groups):
        # A plain assertEqual diffs every 1024-bit value and takes minutes
        self.assertEqual(len(restored), len(groups))
        for number, (got, wanted) in enumerate(zip(restored, groups)):
            if got != wanted:
                self.fail(f"group {number} differs: {got:0256x} against {wanted:0256x}")


# =============================================================================
# Fit and sizes
# =============================================================================

class FitTests(unittest.TestCase):

    def test_field_boundaries(self):
        for bits in (4, 8, 16):
            half = 1 << (bits - 1)
            self.assertTrue(model.fits(0, bits))
            self.assertTrue(model.fits(half - 1, bits))
            self.assertFalse(model.fits(half, bits))
            self.assertTrue(model.fits(-half & MASK, bits))
            self.assertFalse(model.fits((-half - 1) & MASK, bits))
            self.assertFalse(model.fits(1 << 31, bits))

    def test_sign_extension(self):
        self.assertEqual(model.sign_extend(0xF, 4), 0xFFFFFFFF)
        self.assertEqual(model.sign_extend(0x7, 4), 0x7)
        self.assertEqual(model.sign_extend(0x80, 8), 0xFFFFFF80)
        self.assertEqual(model.sign_extend(0x8000, 16), 0xFFFF8000)


class SizeFormulaTests(unittest.TestCase):

    def test_delta_sizes(self):
        # Reference of random words, so the base modes stay near 66 units
        rng = random.Random(1)
        for counts in itertools.product(range(9), repeat=3):
            fours, eights, sixteens = counts
            if fours + eights + sixteens > 8:
                continue
            widths = [4] * fours + [8] * eights + [16] * sixteens
            widths += [None] * (8 - len(widths))
            rng.shuffle(widths)
            reference = noise_sector(rng)
            reference_words = model.sector_words(reference)
            value = sector([reference_words[w] + difference_of_width(rng, widths[w]) for w in range(8)])
            sizes = model.coded_sizes(value, reference)
            self.assertEqual(sizes[model.DELTA4], 2 + fours + 8 * (8 - fours))
            self.assertEqual(sizes[model.DELTA8], 2 + 2 * (fours + eights) + 8 * (8 - fours - eights))
            self.assertEqual(sizes[model.DELTA16], 2 + 4 * (8 - widths.count(None)) + 8 * widths.count(None))
            self.check_payloads(value, reference, widths, base=False)

    def test_base_sizes(self):
        rng = random.Random(2)
        for counts in itertools.product(range(8), repeat=3):
            fours, eights, sixteens = counts
            if fours + eights + sixteens > 7:
                continue
            widths = [4] * fours + [8] * eights + [16] * sixteens
            widths += [None] * (7 - len(widths))
            rng.shuffle(widths)
            base = rng.getrandbits(32)
            value = sector([base] + [base + difference_of_width(rng, width) for width in widths])
            reference = noise_sector(rng)
            sizes = model.coded_sizes(value, reference)
            self.assertEqual(sizes[model.BASE4], 10 + fours + 8 * (7 - fours))
            self.assertEqual(sizes[model.BASE8], 10 + 2 * (fours + eights) + 8 * (7 - fours - eights))
            self.assertEqual(sizes[model.BASE16], 10 + 4 * (7 - widths.count(None)) + 8 * widths.count(None))
            self.check_payloads(value, reference, [4] + widths, base=True)

    def check_payloads(self, value, reference, widths, base):
        mode, units = model.encode_sector(value, reference)
        self.assertEqual(len(units), model.coded_sizes(value, reference).get(mode, 64))
        decoded, used = model.decode_sector(mode, units, reference)
        self.assertEqual(decoded, value)
        self.assertEqual(used, len(units))
        if mode == model.RAW:
            return
        bits = model.FIELD_BITS[mode]
        mask = units[0] | units[1] << 4
        for w in range(1 if base else 0, 8):
            escaped = widths[w] is None or widths[w] > bits
            self.assertEqual((mask >> w) & 1, int(escaped))
        if base:
            self.assertEqual(mask & 1, 0)

    def test_raw_size(self):
        self.assertEqual(model.mode_size(model.RAW, 0, 0), 64)

    def test_achievable_sizes(self):
        expected = [10, 17, 18, 24, 30, 31, 34, 36, 38, 42, 45, 46,
                    48, 50, 52, 54, 58, 59, 60, 62, 64]
        self.assertEqual(model.achievable_sizes(), expected)


# =============================================================================
# Mode choice
# =============================================================================

class ExampleTableTests(unittest.TestCase):

    def test_zero_against_zero(self):
        self.assertEqual(model.choose_mode(model.coded_sizes(0, 0)), (model.DELTA4, 10))

    def test_zero_against_incompressible(self):
        rng = random.Random(3)
        for _ in range(50):
            reference = noise_sector(rng)
            self.assertEqual(model.choose_mode(model.coded_sizes(0, reference)), (model.BASE4, 17))

    def test_random_words(self):
        rng = random.Random(4)
        for _ in range(50):
            value = noise_sector(rng)
            reference = noise_sector(rng)
            self.assertEqual(model.encode_sector(value, reference)[0], model.RAW)
            self.assertEqual(len(model.encode_sector(value, reference)[1]), 64)

    def test_one_word_changed(self):
        rng = random.Random(5)
        for w in range(8):
            reference = noise_sector(rng)
            words = model.sector_words(reference)
            words[w] = (words[w] + difference_of_width(rng, None)) & MASK
            self.assertEqual(model.choose_mode(model.coded_sizes(sector(words), reference)), (model.DELTA4, 17))


class TieTests(unittest.TestCase):

    def test_lowest_code_wins(self):
        for size in (10, 24, 42, 62):
            for tied in itertools.chain.from_iterable(
                    itertools.combinations(model.CODED_MODES, n) for n in range(2, 7)):
                sizes = {mode: 66 for mode in model.CODED_MODES}
                for mode in tied:
                    sizes[mode] = size
                self.assertEqual(model.choose_mode(sizes), (min(tied), size))

    def test_raw_at_or_above_64(self):
        for size in (64, 65, 66):
            sizes = {mode: size for mode in model.CODED_MODES}
            self.assertEqual(model.choose_mode(sizes), (model.RAW, 64))
        sizes = {mode: 66 for mode in model.CODED_MODES}
        sizes[model.BASE16] = 63
        self.assertEqual(model.choose_mode(sizes), (model.BASE16, 63))

    def test_delta4_base4_at_17(self):
        # An all-equal sector whose reference matches it in words 1 to 7 only
        rng = random.Random(6)
        word = rng.getrandbits(32)
        reference = sector([word + 0x01000000] + [word] * 7)
        value = sector([word] * 8)
        sizes = model.coded_sizes(value, reference)
        self.assertEqual(sizes[model.DELTA4], 17)
        self.assertEqual(sizes[model.BASE4], 17)
        self.assertEqual(model.encode_sector(value, reference)[0], model.DELTA4)

    def test_zero_against_one_wide_word(self):
        # The reference codes RAW after random words, yet a zero sector after
        # it ties at 17 units.
        reference = sector([0x12345678, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(model.encode_sector(reference, noise_sector(random.Random(16)))[0], model.RAW)
        sizes = model.coded_sizes(0, reference)
        self.assertEqual((sizes[model.DELTA4], sizes[model.BASE4]), (17, 17))
        self.assertEqual(model.choose_mode(sizes), (model.DELTA4, 17))

    def test_delta_ties(self):
        rng = random.Random(7)
        cases = (
            ((6, 1, 0), model.DELTA4, 24, (model.DELTA4, model.DELTA8)),
            ((4, 0, 3), model.DELTA4, 38, (model.DELTA4, model.DELTA16)),
            ((0, 4, 2), model.DELTA8, 42, (model.DELTA8, model.DELTA16)),
            ((0, 2, 1), model.DELTA8, 54, (model.DELTA8, model.DELTA16)),
        )
        for counts, mode, size, tied in cases:
            widths = [4] * counts[0] + [8] * counts[1] + [16] * counts[2]
            widths += [None] * (8 - len(widths))
            reference = noise_sector(rng)
            reference_words = model.sector_words(reference)
            value = sector([reference_words[w] + difference_of_width(rng, widths[w]) for w in range(8)])
            sizes = model.coded_sizes(value, reference)
            for other in tied:
                self.assertEqual(sizes[other], size)
            self.assertEqual(model.choose_mode(sizes), (mode, size))

    def test_base_ties(self):
        rng = random.Random(8)
        cases = (
            ((6, 1, 0), model.BASE4, 24, (model.BASE4, model.BASE8)),
            ((0, 4, 2), model.BASE8, 42, (model.BASE8, model.BASE16)),
            ((0, 2, 1), model.BASE8, 54, (model.BASE8, model.BASE16)),
        )
        for counts, mode, size, tied in cases:
            widths = [4] * counts[0] + [8] * counts[1] + [16] * counts[2]
            widths += [None] * (7 - len(widths))
            base = rng.getrandbits(32)
            value = sector([base] + [base + difference_of_width(rng, width) for width in widths])
            sizes = model.coded_sizes(value, noise_sector(rng))
            for other in tied:
                self.assertEqual(sizes[other], size)
            self.assertEqual(model.choose_mode(sizes), (mode, size))

    def test_delta8_base4_at_24(self):
        rng = random.Random(9)
        base = rng.getrandbits(32)
        offsets = [0, 1, -2, 3, -4, 5, -6, 0x00800000]
        value = sector([base + offset for offset in offsets])
        differences = [0x10, -0x20, 0x30, -0x40, 0x50, -0x60, 0x70, 0x01000000]
        reference = sector([base + offset - difference for offset, difference in zip(offsets, differences)])
        sizes = model.coded_sizes(value, reference)
        self.assertEqual((sizes[model.DELTA8], sizes[model.BASE4]), (24, 24))
        self.assertEqual(model.choose_mode(sizes), (model.DELTA8, 24))


class FallbackTests(unittest.TestCase):

    def test_reset_value_matches_base(self):
        groups = make_cases.build_mixed()
        base = model.save_stream(groups)
        for fallback in (0, 1, 2):
            self.assertTrue(model.save_stream(groups, fallback).units == base.units)

    def test_largest_field(self):
        # N = 7 stores every best size of 58 or more RAW
        sizes = {mode: 66 for mode in model.CODED_MODES}
        for size, mode in ((62, model.RAW), (58, model.RAW), (54, model.DELTA16)):
            sizes[model.DELTA16] = size
            self.assertEqual(model.choose_mode(sizes, 7)[0], mode)


# =============================================================================
# Payload, record and line layout
# =============================================================================

class LayoutTests(unittest.TestCase):

    def test_delta4_units(self):
        value = sector([3, -2, 0, 0, 0, 0, 0, 0x12345678])
        mode, units = model.encode_sector(value, 0)
        self.assertEqual(mode, model.DELTA4)
        self.assertEqual(units, [0, 8, 3, 0xE, 0, 0, 0, 0, 0, 8, 7, 6, 5, 4, 3, 2, 1])

    def test_base4_units(self):
        base = 0xCAFE0000
        value = sector([base + offset for offset in (0, 1, 7, -8, 0, 0, 0, 0x100)])
        mode, units = model.encode_sector(value, 0)
        self.assertEqual(mode, model.BASE4)
        self.assertEqual(units, [0, 8,
                                 0, 0, 0, 0, 0xE, 0xF, 0xA, 0xC,
                                 1, 7, 8, 0, 0, 0,
                                 0, 0, 1, 0, 0xE, 0xF, 0xA, 0xC])

    def test_raw_units(self):
        rng = random.Random(10)
        value = noise_sector(rng)
        mode, units = model.encode_sector(value, 0)
        self.assertEqual(mode, model.RAW)
        self.assertEqual(units, [(value >> (4 * u)) & 0xF for u in range(64)])

    def test_group_layout(self):
        sectors = [0x11, 0x22 << 224, 0x33, 0x44 << 248]
        group = model.sectors_group(sectors)
        self.assertEqual(group, 0x11 | 0x22 << 480 | 0x33 << 512 | 0x44 << 1016)
        self.assertEqual(model.group_sectors(group), sectors)

    def test_record_layout(self):
        modes = [model.DELTA4, model.BASE4, model.RAW, model.BASE16]
        sizes = [17, 24, 64, 38]
        record = model.make_record(0x1ABCD, modes, sizes)
        expected = (0x1ABCD
                    | modes[0] << 17 | sizes[0] << 20
                    | modes[1] << 27 | sizes[1] << 30
                    | modes[2] << 37 | sizes[2] << 40
                    | modes[3] << 47 | sizes[3] << 50)
        self.assertEqual(record, expected)
        self.assertEqual(record >> 57, 0)
        self.assertEqual(model.split_record(record), (0x1ABCD, modes, sizes))

    def test_record_limits(self):
        with self.assertRaises(ValueError):
            model.make_record(1 << 17, [0] * 4, [64] * 4)
        with self.assertRaises(ValueError):
            model.make_record(0, [7, 0, 0, 0], [64] * 4)

    def test_lines(self):
        units = [u % 16 for u in range(300)]
        lines = model.pack_lines(units)
        self.assertEqual(len(lines), 4)
        self.assertEqual(model.line_count(300), 4)
        self.assertEqual(lines[0], sum((u % 16) << (4 * u) for u in range(128)))
        self.assertEqual(lines[1], sum((u % 16) << (4 * (u - 128)) for u in range(128, 256)))
        self.assertEqual(lines[2], sum((u % 16) << (4 * (u - 256)) for u in range(256, 300)))
        self.assertEqual(lines[3], 0)
        self.assertEqual(model.lines_units(lines)[:300], units)

    def test_line_count(self):
        self.assertEqual(model.line_count(10), 2)
        self.assertEqual(model.line_count(256), 2)
        self.assertEqual(model.line_count(257), 4)
        self.assertEqual(model.line_count(512 * 256), 1024)


# =============================================================================
# Streams
# =============================================================================

class RoundTripTests(StreamCase):

    def test_sectors(self):
        rng = random.Random(11)
        reference = 0
        for _ in range(3000):
            value = structured_sector(rng, reference)
            mode, units = model.encode_sector(value, reference)
            decoded, used = model.decode_sector(mode, units, reference)
            self.assertEqual(decoded, value)
            self.assertEqual(used, len(units))
            reference = value

    def test_streams(self):
        rng = random.Random(12)
        for _ in range(40):
            references = [0] * 4
            groups = []
            for _ in range(rng.randint(1, 90)):
                references = [structured_sector(rng, reference) for reference in references]
                groups.append(model.sectors_group(references))
            saved = model.save_stream(groups)
            self.assertFalse(saved.overflow)
            self.assertEqual(saved.groups, len(groups))
            self.assertEqual(saved.unit_count, sum(map(sum, saved.sizes)))
            self.assertEqual(len(saved.lines), saved.line_count)
            start = 0
            for record, sizes in zip(saved.records, saved.sizes):
                self.assertEqual(model.split_record(record)[0], start)
                start += sum(sizes)
            self.assertGroupsEqual(model.restore_stream(saved.lines, saved.records), groups)

    def test_one_group(self):
        saved = model.save_stream([0])
        self.assertEqual(saved.unit_count, 40)
        self.assertEqual(saved.line_count, 2)
        self.assertEqual(saved.lines[0], 0)
        self.assertEqual(model.restore_stream(saved.lines, saved.records), [0])

    def test_wrong_record_is_silent(self):
        rng = random.Random(13)
        groups = [model.sectors_group([noise_sector(rng) for _ in range(4)]) for _ in range(3)]
        saved = model.save_stream(groups)
        start, modes, sizes = model.split_record(saved.records[1])
        records = list(saved.records)
        records[1] = model.make_record(start + 1, modes, sizes)
        restored = model.restore_stream(saved.lines, records)
        self.assertEqual(restored[0], groups[0])
        self.assertNotEqual(restored[1], groups[1])


class R1Tests(unittest.TestCase):

    def test_block_sizes(self):
        rng = random.Random(14)
        raw = [model.sectors_group([noise_sector(rng) for _ in range(4)]) for _ in range(5)]
        saved = model.save_stream((raw + [0] * 8) * 2)
        expected_sizes = [(64,) * 4] * 5 + [(17,) * 4] + [(10,) * 4] * 7
        expected_modes = [(model.RAW,) * 4] * 5 + [(model.BASE4,) * 4] + [(model.DELTA4,) * 4] * 7
        self.assertEqual(saved.sizes, expected_sizes * 2)
        self.assertEqual(saved.modes, expected_modes * 2)
        self.assertEqual(saved.unit_count, 2 * (5 * 256 + 68 + 7 * 40))


class OverflowTests(StreamCase):

    def raw_groups(self, count):
        rng = random.Random(15)
        return [rng.getrandbits(1024) for _ in range(count)]

    def test_512_groups(self):
        saved = model.save_stream(self.raw_groups(512))
        self.assertFalse(saved.overflow)
        self.assertEqual(saved.groups, 512)

    def test_513_groups(self):
        groups = self.raw_groups(513)
        saved = model.save_stream(groups)
        self.assertTrue(saved.overflow)
        self.assertEqual(saved.groups, 512)
        self.assertEqual(saved.unit_count, 131072)
        self.assertEqual(saved.line_count, 1024)
        self.assertEqual(saved.unit_count.bit_length(), model.OFFSET_BITS)
        self.assertEqual(model.split_record(saved.records[-1])[0], 511 * 256)
        self.assertTrue(saved.units == model.save_stream(groups[:512]).units)
        self.assertGroupsEqual(model.restore_stream(saved.lines, saved.records), groups[:512])


# =============================================================================
# Committed cases
# =============================================================================

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != make_cases.HEADER:
        raise AssertionError(f"{path.name}: header line missing")
    values = []
    for line in lines[1:]:
        if len(line) != digits:
            raise AssertionError(f"{path.name}: line of {len(line)} digits, expected {digits}")
        values.append(int(line, 16))
    return values


class CaseFileTests(StreamCase):

    @classmethod
    def setUpClass(cls):
        cls.rendered = make_cases.render_all()

    def test_files_current(self):
        for name, text in self.rendered.items():
            path = make_cases.CASES_DIR / name
            self.assertTrue(path.is_file(), f"{name} is missing")
            committed = path.read_text().splitlines()
            generated = text.splitlines()
            for number, (old, new) in enumerate(zip(committed, generated), 1):
                self.assertEqual(old, new, f"{name} line {number} differs from make_cases.py")
            self.assertEqual(len(committed), len(generated), f"{name} length differs from make_cases.py")
            self.assertEqual(path.read_text(), text)

    def test_files_restore(self):
        for case in make_cases.CASES:
            directory = make_cases.CASES_DIR
            groups = read_hex(directory / f"{case}_in.hex", 256)
            lines = read_hex(directory / f"{case}_packed.hex", 128)
            records = read_hex(directory / f"{case}_index.hex", 16)
            meta = read_hex(directory / f"{case}_meta.hex", 5)
            self.assertEqual(meta, [len(records), meta[1], len(lines)])
            self.assertEqual(len(records), len(groups))
            self.assertEqual(len(lines), model.line_count(meta[1]))
            self.assertGroupsEqual(model.restore_stream(lines, records), groups)

    def test_files_small(self):
        total = sum(len(text) for text in self.rendered.values())
        self.assertLess(total, 1 << 20)

    def test_mixed_coverage(self):
        groups = make_cases.build_mixed()
        saved = model.save_stream(groups)
        self.assertEqual(saved.groups, 64)
        chosen = set()
        escaped = set()
        ties = set()
        crossings = 0
        references = [0] * 4
        offset = 0
        for group in groups:
            for k, value in enumerate(model.group_sectors(group)):
                sizes = model.coded_sizes(value, references[k])
                mode, units = model.encode_sector(value, references[k])
                chosen.add((mode, len(units)))
                if mode != model.RAW and (units[0] or units[1]):
                    escaped.add(mode)
                tied = [other for other in model.CODED_MODES if sizes[other] == len(units)]
                if mode != model.RAW and len(tied) > 1:
                    ties.add(tuple(tied))
                if offset // 128 != (offset + len(units) - 1) // 128:
                    crossings += 1
                offset += len(units)
                references[k] = value
        self.assertEqual({mode for mode, _ in chosen}, set(range(7)))
        self.assertEqual(escaped, set(model.CODED_MODES))
        self.assertEqual(sorted({size for _, size in chosen}), model.achievable_sizes())
        self.assertIn((model.DELTA4, model.BASE4), ties)
        self.assertIn((model.DELTA8, model.BASE4), ties)
        self.assertIn((model.DELTA8, model.DELTA16), ties)
        self.assertIn((model.BASE8, model.BASE16), ties)
        self.assertGreater(crossings, 10)

    def test_r1_case(self):
        saved = model.save_stream(make_cases.build_r1())
        self.assertGreaterEqual(saved.groups, 104)
        self.assertEqual(saved.groups % 13, 0)
        self.assertEqual(saved.unit_count, saved.groups // 13 * 1628)
        self.assertGreater(saved.groups * 256 / saved.unit_count, 2.0)

    def test_long_case(self):
        saved = model.save_stream(make_cases.build_long())
        self.assertEqual(saved.groups, 512)
        self.assertFalse(saved.overflow)
        self.assertEqual({mode for modes in saved.modes for mode in modes}, set(range(7)))


if __name__ == "__main__":
    unittest.main()
