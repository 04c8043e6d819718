import unittest

import mrc_model as model
from mrc_model import Settings, rgb


def grey(value):
    return rgb(value, value, value)


def two_level_tile():
    # Block 0 has luma 50 in columns 0 to 3 and 200 elsewhere, the rest of the tile is flat 200.
    tile = [grey(200)] * model.TILE_PIXELS
    for r in range(8):
        for c in range(4):
            tile[r * model.TILE_COLUMNS + c] = grey(50)
    return tile


def background_with(values):
    background = [None] * model.BACKGROUND_PIXELS
    for (line, column), value in values.items():
        background[line * model.BACKGROUND_COLUMNS + column] = value
    return background


class LumaTest(unittest.TestCase):
    def test_pure_colours(self):
        self.assertEqual(model.luma(0x000000), 0)
        self.assertEqual(model.luma(0xFF0000), 77)
        self.assertEqual(model.luma(0x00FF00), 149)
        self.assertEqual(model.luma(0x0000FF), 29)
        self.assertEqual(model.luma(0xFFFFFF), 255)

    def test_grey_keeps_its_value(self):
        for value in (0, 1, 127, 128, 254, 255):
            self.assertEqual(model.luma(grey(value)), value)


class BlockTest(unittest.TestCase):
    def test_two_level_block_is_text(self):
        result = model.process_tile(two_level_tile(), Settings(pass_count=0))
        block = result.blocks[0]
        self.assertEqual((block.minimum, block.maximum), (50, 200))
        self.assertEqual(block.edges, 8)
        self.assertEqual(block.threshold, 125)
        self.assertEqual(block.code, model.TEXT)
        self.assertEqual(result.mask_words, [0x0F0F] * 4)
        self.assertEqual(result.foreground_words, [0x3232, 0x3200])
        self.assertEqual(result.class_words, [0x0001, 0x0000])

    def test_one_edge_short_is_picture(self):
        result = model.process_tile(two_level_tile(), Settings(edge_count=9))
        self.assertEqual(result.blocks[0].code, model.PICTURE)
        self.assertEqual(result.mask_words, [])
        self.assertEqual(result.foreground_words, [])

    def test_smooth_is_decided_before_text(self):
        settings = Settings(range_smooth=151, range_text=96, edge_count=8)
        result = model.process_tile(two_level_tile(), settings)
        self.assertEqual(result.blocks[0].code, model.SMOOTH)

    def test_range_text_of_zero_is_stored_as_one(self):
        settings = Settings.written(0, 0, 0, 0, 0)
        self.assertEqual(settings.range_text, 1)
        result = model.process_tile([grey(90)] * model.TILE_PIXELS, settings)
        self.assertEqual(result.class_words, [0xAAAA, 0xAAAA])


class BackgroundTest(unittest.TestCase):
    def test_masked_pixels_leave_holes(self):
        result = model.process_tile(two_level_tile(), Settings(pass_count=0))
        self.assertEqual(model.holes(result.background), 8)
        self.assertIsNone(result.background[3 * model.BACKGROUND_COLUMNS + 1])
        self.assertEqual(result.background[2], grey(200))
        self.assertEqual(result.background_words[:3], [0xFFFF, 0xFFFF, 0xFFFF])

    def test_one_pass_reads_only_the_previous_pass(self):
        background = background_with({(0, 0): rgb(10, 20, 30), (0, 2): rgb(20, 40, 61)})
        first = model.fill_pass(background)
        self.assertEqual(first[1], rgb(15, 30, 46))
        self.assertEqual(first[32], rgb(10, 20, 30))
        self.assertEqual(first[33], rgb(15, 30, 46))
        self.assertEqual(first[35], rgb(20, 40, 61))
        self.assertIsNone(first[64])
        second = model.fill_pass(first)
        self.assertEqual(second[64], rgb(13, 25, 38))

    def test_hole_with_no_neighbour_is_white(self):
        background = background_with({(0, 0): rgb(1, 2, 3)})
        unloaded = model.unload_stream(model.fill(background, 1))
        self.assertEqual(unloaded[31], model.WHITE)
        self.assertEqual(unloaded[1], rgb(1, 2, 3))
        self.assertEqual(model.unload_stream(model.fill([None] * 256, 5)), [model.WHITE] * 256)


class WordTest(unittest.TestCase):
    def test_background_pair_packing(self):
        words = model.background_words([0x112233, 0x445566])
        self.assertEqual(words, [0x1122, 0x3344, 0x5566])

    def test_load_order(self):
        self.assertEqual(model.load_index(0), 0)
        self.assertEqual(model.load_index(5), 33)
        self.assertEqual(model.load_index(17), 5)
        self.assertEqual(model.load_index(128), 128)
        self.assertEqual(model.load_index(255), 255)
        self.assertEqual(sorted(model.load_index(i) for i in range(256)), list(range(256)))


class PageTest(unittest.TestCase):
    def test_change_holds_from_its_tile_on(self):
        first = Settings()
        second = Settings(edge_count=9, pass_count=1)
        settings = model.settings_by_tile(4, {0: first, 2: second})
        self.assertEqual(settings, [first, first, second, second])

    def test_tile_zero_needs_settings(self):
        with self.assertRaises(ValueError):
            model.settings_by_tile(2, {1: Settings()})

    def test_each_tile_uses_its_own_settings(self):
        tile = two_level_tile()
        results = model.process_tiles([tile, tile], {0: Settings(pass_count=0), 1: Settings(edge_count=9)})
        self.assertEqual(results[0].class_words, [0x0001, 0x0000])
        self.assertEqual(results[0].background_words[:3], [0xFFFF, 0xFFFF, 0xFFFF])
        self.assertEqual(results[1].class_words, [0x0002, 0x0000])
        self.assertEqual(results[1].background_words, model.process_tile(tile, Settings(edge_count=9)).background_words)

    def test_partition_fills_each_tile_with_its_count(self):
        background = background_with({(0, 0): rgb(1, 2, 3)})
        stream = model.load_stream(background)
        unloads = model.fill_partition_tiles([stream, stream], [0, 1])
        self.assertEqual(unloads[0][1], model.WHITE)
        self.assertEqual(unloads[1][1], rgb(1, 2, 3))
        with self.assertRaises(ValueError):
            model.fill_partition_tiles([stream], [0, 1])


if __name__ == "__main__":
    unittest.main()
