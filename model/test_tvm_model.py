# ==============================================================
# test_tvm_model.py: unit tests of the marker model
# ==============================================================

import math
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tvm_model as tvm

ALL_SLOTS = 0xF


def beat_of(*slots):
    valid = 0
    packed = 0
    for index, raw in enumerate(slots):
        if raw is not None:
            valid |= 1 << index
            packed |= raw << (tvm.SLOT_BITS * index)
    return valid, packed


def flat_quad(obj, u, v, coverage=0xF):
    return tvm.encode_quad(obj, coverage, [u, v] * 4)


# --------------------------------------------------------------
# Level of detail
# --------------------------------------------------------------

class TestLevelOfDetail(unittest.TestCase):

    def test_section_example(self):
        # width 256 and dux = 128 is half a texel, so S = 2^30
        uvs = [0, 0, 128, 0, 0, 0, 0, 0]
        self.assertEqual(tvm.footprint_square(uvs, 8, 8), 1 << 30)
        self.assertEqual(tvm.lod_value(uvs, 8, 8), -16)
        self.assertEqual(tvm.mip_level(-16, 16), 0)
        self.assertEqual(tvm.mip_level(-16, 0), 0)

    def test_zero_length(self):
        uvs = [0x1234, 0x4321] * 3 + [0xFFFF, 0xFFFF]
        self.assertEqual(tvm.lod_value(uvs, 12, 12), -256)
        self.assertEqual(tvm.mip_level(-256, 127), 0)

    def test_threshold_reached(self):
        # S = 1 0001 1000b: p = 8, m = 24
        self.assertEqual(tvm.log2_length(0x118), 8 * 8 + 1 - 256)
        self.assertEqual(tvm.log2_length(0x117), 8 * 8 + 0 - 256)
        self.assertEqual(tvm.log2_length(0x1D6), 64 + 7 - 256)
        self.assertEqual(tvm.log2_length(0x1D5), 64 + 6 - 256)

    def test_threshold_table(self):
        # k is log2 of the nine leading bits, truncated to eighths
        for mantissa in range(256):
            step = math.floor(8 * math.log2((256 + mantissa) / 256))
            self.assertEqual(tvm.log2_length((256 + mantissa) << 20), 8 * 28 + step - 256)

    def test_short_mantissa_padding(self):
        # S = 9 = 1001b: p = 3, m = 0010 0000b = 32
        self.assertEqual(tvm.log2_length(9), 24 + 1 - 256)
        self.assertEqual(tvm.log2_length(1), -256)
        self.assertEqual(tvm.log2_length(3), 8 + 4 - 256)

    def test_largest_differences(self):
        # a = b = 0xFFFE0001, S = a x 2^31: p = 62, m = 0xFF
        uvs = [0, 0, 0xFFFF, 0xFFFF, 0, 0, 0, 0]
        self.assertEqual(tvm.footprint_square(uvs, 15, 15), 0xFFFE0001 << 31)
        self.assertEqual(tvm.lod_value(uvs, 15, 15), 247)
        self.assertEqual(tvm.mip_level(247, -128), 4)

    def test_negative_difference(self):
        forward = [0, 0, 300, 0, 0, 0, 0, 0]
        backward = [300, 0, 0, 0, 300, 0, 0, 0]
        self.assertEqual(tvm.lod_value(forward, 10, 10), tvm.lod_value(backward, 10, 10))

    def test_longer_axis(self):
        # x length 2 texels, y length 8 texels, width 256 so one texel is 256
        uvs = [0, 0, 512, 0, 0, 2048, 0, 0]
        self.assertEqual(tvm.lod_value(uvs, 8, 8), 48)
        uvs = [0, 0, 0, 2048, 512, 0, 0, 0]
        self.assertEqual(tvm.lod_value(uvs, 8, 8), 48)

    def test_size_scaling(self):
        # dvx = 1 on a height of 2^15 is 2^-1 texel, L = -16
        uvs = [0, 0, 0, 1, 0, 0, 0, 0]
        self.assertEqual(tvm.lod_value(uvs, 0, 15), -16)
        self.assertEqual(tvm.lod_value(uvs, 15, 0), -256 + 0)

    def test_level_clamp_and_floor(self):
        self.assertEqual(tvm.mip_level(-1, 0), 0)
        self.assertEqual(tvm.mip_level(15, 0), 0)
        self.assertEqual(tvm.mip_level(16, 0), 1)
        self.assertEqual(tvm.mip_level(79, 0), 4)
        self.assertEqual(tvm.mip_level(200, 0), 4)
        self.assertEqual(tvm.mip_level(20, -5), 0)
        self.assertEqual(tvm.mip_level(20, -4), 1)

    def test_signed_bias(self):
        self.assertEqual(tvm.signed8(0x7F), 127)
        self.assertEqual(tvm.signed8(0x80), -128)
        self.assertEqual(tvm.signed8(0xF0), -16)


# --------------------------------------------------------------
# Footprint
# --------------------------------------------------------------

class TestFootprint(unittest.TestCase):

    def test_texel_centre(self):
        # u = 0 gives texel -1 and 0, both clamp to 0
        self.assertEqual(tvm.block_pair(0, 8), (0, 0))
        # u x 256 = 7.5 texels puts x0 = 7 and x1 = 8 across a block edge
        self.assertEqual(tvm.block_pair(1920, 8), (0, 1))
        self.assertEqual(tvm.block_pair(1919, 8), (0, 0))

    def test_clamp_rows_1024x32(self):
        # v = 0xFFFF: texel 31.5, x1 = 32 clamps to 31, block row 3 not 4
        self.assertEqual(tvm.block_pair(0xFFFF, 5), (3, 3))
        sets, dropped = tvm.pixel_sets(0, 0xFFFF, 0, 0, 0, 10, 5)
        self.assertEqual(sets, [(3, 0x1)])
        self.assertEqual(dropped, 0)

    def test_single_texel_level(self):
        self.assertEqual(tvm.block_pair(0x8000, 0), (0, 0))
        sets, dropped = tvm.pixel_sets(0xFFFF, 0xFFFF, 4, 0, 0, 2, 3)
        self.assertEqual(sets, [(30, 0x1)])
        self.assertEqual(dropped, 0)

    def test_window_right_edge(self):
        # texel x 127 and 128 straddle the window edge at block 16
        u = 128 * 256
        sets, dropped = tvm.pixel_sets(u, 0x100, 0, 0, 0, 8, 8)
        self.assertEqual(sets, [(0, 0x8000)])
        self.assertEqual(dropped, 1)
        sets, dropped = tvm.pixel_sets(u, 0x100, 0, 1, 0, 8, 8)
        self.assertEqual(sets, [(0, 0x1)])
        self.assertEqual(dropped, 1)

    def test_four_blocks(self):
        # block corner at texel (8, 8) on a 4096 texture, window origin (1, 1)
        u = 136 * 16
        sets, dropped = tvm.pixel_sets(u, u, 0, 1, 1, 12, 12)
        self.assertEqual(sets, [(0, 0x3), (1, 0x3)])
        self.assertEqual(dropped, 0)
        sets, dropped = tvm.pixel_sets(u - 16 * 8, u - 16 * 8, 0, 1, 1, 12, 12)
        self.assertEqual(sets, [(0, 0x1)])
        self.assertEqual(dropped, 3)

    def test_level_words(self):
        # level 2 on a 512 texture, texel row 28 of 128
        v = 14592
        sets, dropped = tvm.pixel_sets(64, v, 2, 0, 0, 9, 9)
        self.assertEqual(sets, [(27, 0x1)])
        self.assertEqual(dropped, 0)
        self.assertEqual(tvm.word_position(27), (2, 3))
        self.assertEqual(tvm.word_position(30), (4, 0))
        self.assertEqual(tvm.word_position(16), (1, 0))


# --------------------------------------------------------------
# Records
# --------------------------------------------------------------

class TestRecords(unittest.TestCase):

    def test_bit_positions(self):
        record = tvm.pack_record(0x1234, 2, 0xAB, 0xCD, 0x8001, 1, 5)
        self.assertEqual(record, 0x5C000866855A1234)
        self.assertEqual(tvm.unpack_record(record)["col"], 0xCD)

    def test_empty_window(self):
        window = tvm.Window(0x00A5, 3, 5, 12, 12, 0)
        self.assertEqual(window.records(9), [tvm.pack_record(0x00A5, 0, 80, 48, 0, 1, 9)])

    def test_word_order_and_last(self):
        window = tvm.Window(0x0042, 2, 1, 12, 12, 0)
        window.words[30] = 0x1
        window.words[17] = 0x80
        window.words[3] = 0x10
        records = [tvm.unpack_record(record) for record in window.records(0)]
        self.assertEqual([record["level"] for record in records], [0, 1, 4])
        self.assertEqual([record["row"] for record in records], [19, 9, 1])
        self.assertEqual([record["col"] for record in records], [32, 16, 2])
        self.assertEqual([record["last"] for record in records], [0, 0, 1])


# --------------------------------------------------------------
# Window lookup
# --------------------------------------------------------------

class TestLookup(unittest.TestCase):

    def open_slot(self, obj):
        return tvm.encode_open(obj, 0, 0, 8, 8)

    def test_quads_after_open_in_beat(self):
        marker = tvm.Marker()
        quad = flat_quad(7, 0x100, 0x100)
        outcome = marker.beat(*beat_of(self.open_slot(7), quad, quad, quad))
        self.assertEqual(outcome, [0, 0, 0, 0])
        self.assertEqual(marker.counters["QUAD_COUNT"], 3)
        self.assertEqual(marker.counters["DROP_NOT_OPEN"], 0)

    def test_close_then_open_in_beat(self):
        marker = tvm.Marker()
        marker.beat(*beat_of(self.open_slot(7)))
        outcome = marker.beat(*beat_of(tvm.encode_close(7), self.open_slot(7), flat_quad(7, 0, 0)))
        self.assertEqual(outcome, [0, 1, 1, None])
        self.assertEqual(marker.records[0], [tvm.pack_record(7, 0, 0, 0, 0, 1, 0)])

    def test_quad_before_open_dropped(self):
        marker = tvm.Marker()
        outcome = marker.beat(*beat_of(flat_quad(3, 0, 0), self.open_slot(3)))
        self.assertEqual(outcome, ["drop_not_open", 0, None, None])

    def test_round_robin(self):
        marker = tvm.Marker(4)
        marker.beat(*beat_of(self.open_slot(1), self.open_slot(2)))
        marker.beat(*beat_of(tvm.encode_close(1)))
        outcome = marker.beat(*beat_of(self.open_slot(3), self.open_slot(4), self.open_slot(5)))
        self.assertEqual(outcome, [2, 3, 0, None])

    def test_freed_tile_waits_for_next_beat(self):
        marker = tvm.Marker(2)
        marker.beat(*beat_of(self.open_slot(1), self.open_slot(2)))
        outcome = marker.beat(*beat_of(tvm.encode_close(1), self.open_slot(3)))
        self.assertEqual(outcome, [0, "drop_no_tile", None, None])
        self.assertEqual(marker.flags, tvm.FLAG_OPEN_NO_TILE)
        outcome = marker.beat(*beat_of(self.open_slot(3)))
        self.assertEqual(outcome, [0, None, None, None])

    def test_drops(self):
        marker = tvm.Marker()
        marker.beat(*beat_of(self.open_slot(9), self.open_slot(9), tvm.encode_close(8),
                             tvm.encode_reserved(9)))
        registers = dict(zip(tvm.REGISTER_NAMES, marker.registers()))
        self.assertEqual(registers["DROP_DUP_OPEN"], 1)
        self.assertEqual(registers["DROP_BAD_CLOSE"], 1)
        self.assertEqual(registers["DROP_RESERVED"], 1)
        self.assertEqual(registers["STATUS"], 0x1)

    def test_invalid_slot_ignored(self):
        marker = tvm.Marker()
        valid, slots = beat_of(self.open_slot(1), tvm.encode_reserved(2), self.open_slot(3))
        marker.beat(valid & 0b1010, slots)
        self.assertEqual(marker.registers(), [0, 0, 0, 0, 0, 1, 0, 0, 0, 0])

    def test_bias_taken_at_open(self):
        marker = tvm.Marker()
        marker.write_bias(0x10)
        marker.beat(*beat_of(self.open_slot(1)))
        marker.write_bias(0x80)
        marker.beat(*beat_of(self.open_slot(2)))
        self.assertEqual([marker.bound[0].bias, marker.bound[1].bias], [16, -128])

    def test_drop_blocks_counted_per_pixel(self):
        marker = tvm.Marker()
        marker.beat(*beat_of(tvm.encode_open(4, 1, 0, 8, 8), flat_quad(4, 0, 0)))
        self.assertEqual(marker.counters["DROP_BLOCKS"], 4)


# --------------------------------------------------------------
# Files
# --------------------------------------------------------------

class TestFiles(unittest.TestCase):

    def write_stim(self, directory, steps):
        words = [tvm.pack_step(*step) for step in steps]
        tvm.write_hex(directory / "case.stim.hex", words, tvm.STIM_DIGITS, "unit test")

    def test_round_trip_and_mismatch(self):
        with tempfile.TemporaryDirectory() as name:
            directory = pathlib.Path(name)
            valid, slots = beat_of(tvm.encode_open(5, 0, 0, 8, 8), flat_quad(5, 0x80, 0x80),
                                   tvm.encode_close(5))
            self.write_stim(directory, [(tvm.OP_BEAT, 0, valid, slots), (tvm.OP_END,)])
            self.assertEqual(tvm.main(["--cases", name, "--write", "case"]), 0)
            self.assertEqual(tvm.main(["--cases", name, "case"]), 0)

            # corrupt one mask bit of the expected record
            path = directory / "case.rec.hex"
            lines = path.read_text().splitlines()
            lines[1] = f"{int(lines[1], 16) ^ (1 << 44):016x}"
            path.write_text("\n".join(lines) + "\n")
            self.assertEqual(tvm.main(["--cases", name, "case"]), 1)

    def test_bad_line_rejected(self):
        with tempfile.TemporaryDirectory() as name:
            path = pathlib.Path(name) / "bad.cnt.hex"
            path.write_text("// header\n00000001\n0000002\n")
            with self.assertRaises(tvm.ModelError):
                tvm.read_hex(path, tvm.COUNT_DIGITS)
            path.write_text("00000001\n// late comment\n")
            with self.assertRaises(tvm.ModelError):
                tvm.read_hex(path, tvm.COUNT_DIGITS)

    def test_missing_file_fails(self):
        with tempfile.TemporaryDirectory() as name:
            self.assertEqual(tvm.main(["--cases", name, "absent"]), 1)

    def test_missing_end_rejected(self):
        words = [tvm.pack_step(tvm.OP_PAUSE, 10)]
        with self.assertRaises(tvm.ModelError):
            tvm.run(words)


if __name__ == "__main__":
    unittest.main()
