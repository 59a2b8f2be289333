#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pfe_model as model
from pfe_model import Memory, SurfacePicture, TileChoice


CASES_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

ALL_LABELS = (
    ["solid", "raw", "mode3"]
    + [f"delta{width}" for width in range(1, 10)]
    + [f"sat{width}" for width in range(1, 10)]
    + [f"width{width}" for width in [0] + list(range(10, 16))]
)


def random_surface(rng, cols, rows, region=0x155):
    luma_plan = [[rng.choice(ALL_LABELS) for _ in range(cols)] for _ in range(rows)]
    chroma_plan = [[rng.choice(ALL_LABELS) for _ in range(cols)] for _ in range(rows)]
    picture, luma_choices, chroma_choices = gen_cases.planned_surface(rng, cols, rows, luma_plan, chroma_plan)
    cfg = gen_cases.place_surface(region, cols, rows, 0x9A0)
    memory = Memory()
    model.encode_surface(memory, cfg, picture, luma_choices, chroma_choices, random.Random(rng.random()), junk_fields=True)
    return cfg, memory, picture, luma_plan, chroma_plan


def all_settings():
    return [(rot, flip_h, flip_v) for rot in range(4) for flip_h in range(2) for flip_v in range(2)]


def turn_clockwise(lines):
    return [list(line) for line in zip(*lines[::-1])]


class EncoderDecoder(unittest.TestCase):

    def test_every_tile_decodes_to_the_picture(self):
        rng = random.Random(1)
        for _ in range(6):
            cols, rows = rng.randint(1, 9), rng.randint(1, 6)
            cfg, memory, picture, luma_plan, chroma_plan = random_surface(rng, cols, rows)
            for row in range(rows):
                for col in range(cols):
                    samples, reserved = model.decode_tile(memory, cfg.luma(), row, col)
                    self.assertEqual(samples, picture.luma_tile(row, col))
                    self.assertEqual(reserved, luma_plan[row][col] in ("mode3",) or luma_plan[row][col].startswith("width"))
                    samples, reserved = model.decode_tile(memory, cfg.chroma(), row, col)
                    self.assertEqual(samples, picture.chroma_tile(row, col))

    def test_fitted_classes_round_trip(self):
        rng = random.Random(2)
        for chroma in (False, True):
            count = model.CHROMA_SAMPLES if chroma else model.LUMA_SAMPLES
            for spread in [0, 1, 2, 3, 100, 511, 512, 1023]:
                samples = [rng.randrange(1024 - spread) + rng.randrange(spread + 1) for _ in range(count)]
                choice = model.fit_choice(samples, chroma)
                header, payload, beats = model.encode_tile(samples, choice, chroma)
                descriptor = model.classify(header, chroma)
                self.assertEqual(descriptor.beats, beats)
                self.assertEqual(model.decode_samples(descriptor, payload, chroma), samples)

    def test_saturation(self):
        descriptor = model.classify(model.make_header(model.MODE_DELTA, 3, 1020, 0), False)
        all_sevens = int("111" * 64, 2)
        self.assertEqual(model.decode_samples(descriptor, all_sevens, False), [1023] * 64)
        descriptor = model.classify(model.make_header(model.MODE_DELTA, 9, 1000, 5), True)
        payload = 0
        for index in range(32):
            payload |= (511 if index % 2 == 0 else index) << (9 * index)
        samples = model.decode_samples(descriptor, payload, True)
        self.assertEqual(samples[0::2], [1023] * 16)
        self.assertEqual(samples[1::2], [5 + index for index in range(1, 32, 2)])

    def test_beat_counts(self):
        luma = [model.classify(model.make_header(model.MODE_DELTA, width, 0, 0), False).beats for width in range(1, 10)]
        chroma = [model.classify(model.make_header(model.MODE_DELTA, width, 0, 0), True).beats for width in range(1, 10)]
        self.assertEqual(luma, [1, 1, 1, 1, 2, 2, 2, 2, 3])
        self.assertEqual(chroma, [1, 1, 1, 1, 1, 1, 1, 1, 2])
        self.assertEqual(model.classify(model.make_header(model.MODE_RAW, 0, 0, 0), False).beats, 3)
        self.assertEqual(model.classify(model.make_header(model.MODE_RAW, 0, 0, 0), True).beats, 2)

    def test_reserved_headers(self):
        for width in range(16):
            header = model.make_header(model.MODE_DELTA, width, 700, 300)
            self.assertEqual(model.classify(header, False).reserved, not 1 <= width <= 9)
            self.assertFalse(model.classify(model.make_header(model.MODE_SOLID, width, 700, 300), False).reserved)
            self.assertFalse(model.classify(model.make_header(model.MODE_RAW, width, 700, 300), True).reserved)
            descriptor = model.classify(model.make_header(model.MODE_RESERVED, width, 700, 300), True)
            self.assertEqual(model.decode_samples(descriptor, 0, True), [0] * 32)
            self.assertEqual(descriptor.beats, 0)

    def test_registers_round_trip(self):
        for case in gen_cases.all_cases():
            writes = model.config_to_writes(case.cfg)
            self.assertEqual(len(writes), 15)
            self.assertEqual(model.config_from_writes(writes), case.cfg)
        largest = model.Config(
            3, 1, 1, 1023, 1023, 1023, 1023,
            (1 << 40) - 32, (1 << 20) - 32, (1 << 40) - 128, (1 << 20) - 128,
            (1 << 40) - 32, (1 << 20) - 32, (1 << 40) - 64, (1 << 20) - 64,
        )
        self.assertEqual(model.config_from_writes(model.config_to_writes(largest)), largest)
        with self.assertRaises(ValueError):
            model.config_to_writes(largest.with_window(0, 0, 1024, 1))
        self.assertEqual(model.config_from_writes([(model.REG_Y_PAY_BASE_LO, 0xFFFFFFFF), (model.REG_C_PAY_PITCH, 0xFFFFFFFF)]).y_pay_base, 0xFFFFFF80)
        self.assertEqual(model.config_from_writes([(model.REG_C_PAY_PITCH, 0xFFFFFFFF)]).c_pay_pitch, 0xFFFC0)


class Orientation(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        rng = random.Random(3)
        cfg, memory, picture, _, _ = random_surface(rng, 7, 6)
        cls.memory = memory
        cls.picture = picture
        cls.cfg = cfg.with_window(2, 1, 4, 3)
        cls.images = {setting: model.output_image(memory, cls.cfg.with_orientation(*setting)) for setting in all_settings()}

    def test_upright_image_is_the_window_of_the_picture(self):
        left, top = self.cfg.win_x * model.TILE, self.cfg.win_y * model.TILE
        expected = []
        for y in range(top, top + self.cfg.win_h * model.TILE):
            line = []
            for x in range(left, left + self.cfg.win_w * model.TILE):
                line.append(model.make_pixel(self.picture.luma[y][x], self.picture.cb[y // 2][x // 2], self.picture.cr[y // 2][x // 2]))
            expected.append(line)
        self.assertEqual(self.images[(0, 0, 0)], expected)

    def test_rot0_with_both_flips_is_rot180(self):
        self.assertEqual(self.images[(0, 1, 1)], self.images[(2, 0, 0)])

    def test_rot90_with_both_flips_is_rot270(self):
        self.assertEqual(self.images[(1, 1, 1)], self.images[(3, 0, 0)])

    def test_sixteen_settings_make_eight_images(self):
        for rot, flip_h, flip_v in all_settings():
            self.assertEqual(self.images[(rot, flip_h, flip_v)], self.images[((rot + 2) % 4, 1 - flip_h, 1 - flip_v)])
        distinct = {tuple(map(tuple, image)) for image in self.images.values()}
        self.assertEqual(len(distinct), 8)

    def test_rotation_is_clockwise_and_flips_mirror(self):
        upright = self.images[(0, 0, 0)]
        turned = upright
        for rot in range(1, 4):
            turned = turn_clockwise(turned)
            self.assertEqual(self.images[(rot, 0, 0)], turned)
        for rot in range(4):
            image = self.images[(rot, 0, 0)]
            self.assertEqual(self.images[(rot, 1, 0)], [line[::-1] for line in image])
            self.assertEqual(self.images[(rot, 0, 1)], image[::-1])

    def test_chroma_covers_aligned_2x2_blocks(self):
        for image in self.images.values():
            for oy in range(0, len(image), 2):
                for ox in range(0, len(image[0]), 2):
                    block = {pixel & 0xFFFFF for pixel in (image[oy][ox], image[oy][ox + 1], image[oy + 1][ox], image[oy + 1][ox + 1])}
                    self.assertEqual(len(block), 1)

    def test_tile_and_sample_formulas_agree_with_pixels(self):
        for rot, flip_h, flip_v in all_settings():
            for tiles_wide, tiles_high in [(3, 2), (1, 4), (5, 5)]:
                for size in (model.TILE, model.CHROMA_TILE):
                    width, height = tiles_wide * size, tiles_high * size
                    for row in range(height):
                        for col in range(width):
                            tile_row, tile_col = divmod(row, size)[0], divmod(col, size)[0]
                            inside_x, inside_y = model.in_tile_position(rot, flip_h, flip_v, row % size, col % size, size)
                            found = None
                            out_tiles_wide = tiles_wide if rot in (0, 2) else tiles_high
                            for tile_number in range(tiles_wide * tiles_high):
                                out_tile_y, out_tile_x = divmod(tile_number, out_tiles_wide)
                                source = model.source_position(rot, flip_h, flip_v, tiles_wide, tiles_high, out_tile_x, out_tile_y)
                                if source == (tile_col, tile_row):
                                    found = (out_tile_x * size + inside_x, out_tile_y * size + inside_y)
                            ox, oy = found
                            self.assertEqual(model.source_position(rot, flip_h, flip_v, width, height, ox, oy), (col, row))


class PairStream(unittest.TestCase):

    def test_marks_and_pixel_order(self):
        lines = [[model.make_pixel(line, 2 * line + 1, x) for x in range(6)] for line in range(3)]
        pairs = model.image_pairs(lines)
        self.assertEqual(len(pairs), 9)
        self.assertEqual([pair.sof for pair in pairs], [1] + [0] * 8)
        self.assertEqual([pair.eol for pair in pairs], [0, 0, 1] * 3)
        self.assertEqual(pairs[4].data & (1 << 30) - 1, model.make_pixel(1, 3, 2))
        self.assertEqual(pairs[4].data >> 30, model.make_pixel(1, 3, 3))
        self.assertEqual(model.make_pixel(0x3FF, 2, 1), 0x3FF00801)
        self.assertEqual(model.split_pixel(0x3FF00801), (0x3FF, 2, 1))


class Windows(unittest.TestCase):

    def joined(self, left, right):
        return [first + second for first, second in zip(left, right)]

    def test_generated_halves_join_without_seam(self):
        cfg, memory, _ = gen_cases.windows_config()
        for window, rot in [(gen_cases.WINDOW_ROT0, 0), (gen_cases.WINDOW_ROT90, 1)]:
            left, right = gen_cases.window_halves(cfg, window, rot)
            whole = cfg.with_window(*window).with_orientation(rot, 0, 0)
            self.assertEqual(self.joined(model.output_image(memory, left), model.output_image(memory, right)), model.output_image(memory, whole))

    def test_halves_join_in_every_orientation(self):
        rng = random.Random(4)
        cfg, memory, _, _, _ = random_surface(rng, 8, 8)
        win_x, win_y, win_w, win_h = 1, 2, 4, 4
        source_halves = {
            "west": cfg.with_window(win_x, win_y, win_w // 2, win_h),
            "east": cfg.with_window(win_x + win_w // 2, win_y, win_w // 2, win_h),
            "north": cfg.with_window(win_x, win_y, win_w, win_h // 2),
            "south": cfg.with_window(win_x, win_y + win_h // 2, win_w, win_h // 2),
        }
        first_half = {0: "west", 1: "south", 2: "east", 3: "north"}
        second_half = {"west": "east", "east": "west", "north": "south", "south": "north"}
        for rot, flip_h, flip_v in all_settings():
            left = first_half[rot] if not flip_h else second_half[first_half[rot]]
            right = second_half[left]
            whole = model.output_image(memory, cfg.with_window(win_x, win_y, win_w, win_h).with_orientation(rot, flip_h, flip_v))
            halves = [model.output_image(memory, source_halves[name].with_orientation(rot, flip_h, flip_v)) for name in (left, right)]
            self.assertEqual(self.joined(*halves), whole)

    def test_window_rules(self):
        cfg = model.Config()
        for rot in range(4):
            self.assertFalse(model.window_valid(cfg.with_window(0, 0, 0, 5).with_orientation(rot, 0, 0)))
            self.assertFalse(model.window_valid(cfg.with_window(0, 0, 5, 0).with_orientation(rot, 0, 0)))
        self.assertTrue(model.window_valid(cfg.with_window(0, 0, 256, 300)))
        self.assertFalse(model.window_valid(cfg.with_window(0, 0, 257, 1)))
        self.assertTrue(model.window_valid(cfg.with_window(0, 0, 1000, 270).with_orientation(1, 0, 0)))
        self.assertFalse(model.window_valid(cfg.with_window(0, 0, 1, 271).with_orientation(3, 0, 0)))
        self.assertEqual(model.frame_pairs(Memory(), cfg.with_window(0, 0, 257, 1)), [])


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], lines[1:]


class CaseFiles(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.temporary = tempfile.TemporaryDirectory()
        cls.summary = gen_cases.write_cases(cls.temporary.name)

    @classmethod
    def tearDownClass(cls):
        cls.temporary.cleanup()

    def test_cases_recompute_from_their_files(self):
        for name, info, _ in self.summary:
            directory = os.path.join(self.temporary.name, name)
            contents = {}
            for file_name in ("regs.hex", "mem.hex", "info.hex", "expect.hex"):
                first, contents[file_name] = read_hex(os.path.join(directory, file_name))
                self.assertEqual(first, gen_cases.GENERATED)

            self.assertEqual(contents["regs.hex"][-1], gen_cases.REGS_END)
            writes = [(int(line[:3], 16), int(line[3:], 16)) for line in contents["regs.hex"][:-1]]
            cfg = model.config_from_writes(writes)

            region = int(contents["info.hex"][0], 16)
            memory = Memory()
            index = 0
            for line in contents["mem.hex"]:
                if line.startswith("@"):
                    index = int(line[1:], 16)
                    continue
                address = (region << gen_cases.REGION_SHIFT) + index * model.BEAT_BYTES
                memory.write_bits(address, int(line, 16), 1)
                index += 1

            self.assertEqual(contents["expect.hex"][-1], gen_cases.EXPECT_END)
            expect = [int(line, 16) for line in contents["expect.hex"][:-1]]
            pairs = model.frame_pairs(memory, cfg)
            self.assertEqual(expect, [pair.sof << 61 | pair.eol << 60 | pair.data for pair in pairs])

            words = [int(line, 16) for line in contents["info.hex"]]
            self.assertEqual(len(words), 6)
            self.assertEqual(words[1], len(pairs))
            self.assertEqual(words[1], words[2] * words[3])
            for index, value in enumerate(expect):
                self.assertEqual(value >> 61 & 1, int(index == 0))
                self.assertEqual(value >> 60 & 1, int(index % words[3] == words[3] - 1))
                self.assertEqual(value >> 62, 0)

    def test_generation_is_repeatable(self):
        with tempfile.TemporaryDirectory() as second:
            gen_cases.write_cases(second)
            for name, _, _ in self.summary:
                for file_name in ("regs.hex", "mem.hex", "info.hex", "expect.hex"):
                    with open(os.path.join(self.temporary.name, name, file_name)) as first_file:
                        with open(os.path.join(second, name, file_name)) as second_file:
                            self.assertEqual(first_file.read(), second_file.read())

    def test_checked_in_cases_are_current(self):
        if not os.path.isdir(CASES_ROOT):
            self.skipTest("tests/cases not generated")
        for name, _, _ in self.summary:
            for file_name in ("regs.hex", "mem.hex", "info.hex", "expect.hex"):
                with open(os.path.join(self.temporary.name, name, file_name)) as fresh:
                    with open(os.path.join(CASES_ROOT, name, file_name)) as stored:
                        self.assertEqual(fresh.read(), stored.read(), f"{name}/{file_name}")

    def test_case_sizes_and_contents(self):
        info = {name: words for name, words, _ in self.summary}
        self.assertTrue(1500 <= info["workload"][1] <= 3000)
        self.assertEqual(info["modes"][4], 60)
        self.assertEqual(info["window_bad"][1], 0)
        self.assertTrue(any(words[0] >> 11 for words in info.values()))
        self.assertTrue(info["tiles"][5] & gen_cases.FLAG_BAD_HEADER)

        cases = {case.name: case for case in gen_cases.all_cases()}
        tiles = cases["tiles"]
        self.assertEqual(model.bad_headers(tiles.memory, tiles.cfg), 18)
        for case in cases.values():
            self.assertTrue(case.cfg.win_x and case.cfg.win_y, case.name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
