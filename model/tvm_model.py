#!/usr/bin/env python3
# ==============================================================
# tvm_model.py: bit-exact reference model of the marker
# ==============================================================

import argparse
import pathlib
import sys

# --------------------------------------------------------------
# Formats and constants
# --------------------------------------------------------------

NUM_TILES      = 12
SLOT_BITS      = 160
SLOTS_PER_BEAT = 4
WORDS_PER_BANK = 32
MAX_LEVEL      = 4

KIND_QUAD      = 0
KIND_OPEN      = 1
KIND_CLOSE     = 2
KIND_RESERVED  = 3

OP_BEAT        = 0x0000
OP_BIAS        = 0x0001
OP_PAUSE       = 0x0002
OP_END         = 0xFFFF

STIM_DIGITS    = 169
RECORD_DIGITS  = 16
COUNT_DIGITS   = 8
COUNT_WORDS    = 10
END_OF_RECORDS = 0xFFFF_FFFF_FFFF_FFFF

LOD_THRESHOLDS = (24, 49, 76, 107, 139, 175, 214)
LOD_ZERO       = -256
LEVEL_BASE     = (0, 16, 24, 28, 30)
TEXEL_HALF     = 32768

COUNTER_NAMES = (
    "QUAD_COUNT",
    "RECORD_COUNT",
    "DROP_NOT_OPEN",
    "DROP_DUP_OPEN",
    "DROP_BAD_CLOSE",
    "DROP_RESERVED",
    "DROP_NO_TILE",
    "DROP_BLOCKS",
)
REGISTER_NAMES = COUNTER_NAMES + ("FLAGS", "STATUS")
FLAG_OPEN_NO_TILE = 0x1


class ModelError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


# --------------------------------------------------------------
# Slot encoding
# --------------------------------------------------------------

def slot_kind(raw):
    return field(raw, 0, 2)


def slot_object(raw):
    return field(raw, 2, 16)


def quad_fields(raw):
    coverage = field(raw, 18, 4)
    uvs = [field(raw, 22 + 16 * index, 16) for index in range(8)]
    return coverage, uvs


def open_fields(raw):
    return field(raw, 18, 8), field(raw, 26, 8), field(raw, 34, 4), field(raw, 38, 4)


# Junk only ever goes into the bits that the slot format marks as ignored.
def encode_quad(obj, coverage, uvs, junk=0):
    raw = KIND_QUAD | (obj & 0xFFFF) << 2 | (coverage & 0xF) << 18
    for index, value in enumerate(uvs):
        raw |= (value & 0xFFFF) << (22 + 16 * index)
    return raw | (junk & 0x3FF) << 150


def encode_open(obj, ox, oy, lw, lh, junk=0):
    raw = KIND_OPEN | (obj & 0xFFFF) << 2
    raw |= (ox & 0xFF) << 18 | (oy & 0xFF) << 26 | (lw & 0xF) << 34 | (lh & 0xF) << 38
    return raw | (junk % (1 << 118)) << 42


def encode_close(obj, junk=0):
    return KIND_CLOSE | (obj & 0xFFFF) << 2 | (junk % (1 << 142)) << 18


def encode_reserved(obj, junk=0):
    return KIND_RESERVED | (obj & 0xFFFF) << 2 | (junk % (1 << 142)) << 18


# --------------------------------------------------------------
# Level of detail
# --------------------------------------------------------------

# Pixel 3 takes no part in the level, only in the footprint.
def footprint_square(uvs, lw, lh):
    u0, v0, u1, v1, u2, v2 = uvs[:6]
    a = (u1 - u0) ** 2
    b = (v1 - v0) ** 2
    c = (u2 - u0) ** 2
    d = (v2 - v0) ** 2
    square_x = (a << 2 * lw) + (b << 2 * lh)
    square_y = (c << 2 * lw) + (d << 2 * lh)
    return max(square_x, square_y)


def log2_length(square):
    if square == 0:
        return LOD_ZERO
    lead = square.bit_length() - 1
    if lead >= 8:
        mantissa = field(square, lead - 8, 8)
    else:
        mantissa = field(square << (8 - lead), 0, 8)
    step = sum(1 for threshold in LOD_THRESHOLDS if mantissa >= threshold)
    return 8 * lead + step - 256


def lod_value(uvs, lw, lh):
    return log2_length(footprint_square(uvs, lw, lh))


def mip_level(lod, bias):
    return min(max((lod + bias) >> 4, 0), MAX_LEVEL)


# --------------------------------------------------------------
# Footprint
# --------------------------------------------------------------

def block_pair(coord, size_log2):
    position = (coord << size_log2) - TEXEL_HALF
    first = position >> 16
    last_texel = (1 << size_log2) - 1
    low = min(max(first, 0), last_texel)
    high = min(max(first + 1, 0), last_texel)
    return low >> 3, high >> 3


def pixel_sets(u, v, level, ox, oy, lw, lh):
    columns = block_pair(u, max(lw - level, 0))
    rows = block_pair(v, max(lh - level, 0))
    size = 16 >> level
    origin_x = ox * size
    origin_y = oy * size

    # distinct blocks, row by0 first
    sets = []
    dropped = 0
    for row in dict.fromkeys(rows):
        mask = 0
        for column in dict.fromkeys(columns):
            inside_x = 0 <= column - origin_x < size
            inside_y = 0 <= row - origin_y < size
            if inside_x and inside_y:
                mask |= 1 << (column - origin_x)
            else:
                dropped += 1
        if mask:
            sets.append((LEVEL_BASE[level] + row - origin_y, mask))
    return sets, dropped


def word_position(word):
    for level in reversed(range(MAX_LEVEL + 1)):
        if word >= LEVEL_BASE[level]:
            return level, word - LEVEL_BASE[level]
    raise ModelError(f"word {word} has no level")


# --------------------------------------------------------------
# Work records
# --------------------------------------------------------------

def pack_record(obj, level, row, column, mask, last, tile):
    record = obj & 0xFFFF
    record |= (level & 0x7) << 16
    record |= (row & 0xFFF) << 19
    record |= (column & 0xFFF) << 31
    record |= (mask & 0xFFFF) << 43
    record |= (last & 0x1) << 59
    record |= (tile & 0xF) << 60
    return record


def unpack_record(record):
    return {
        "obj":   field(record, 0, 16),
        "level": field(record, 16, 3),
        "row":   field(record, 19, 12),
        "col":   field(record, 31, 12),
        "mask":  field(record, 43, 16),
        "last":  field(record, 59, 1),
        "tile":  field(record, 60, 4),
    }


def describe_record(record):
    fields = unpack_record(record)
    text = " ".join(f"{name}={value:#x}" for name, value in fields.items())
    return f"{record:016x} ({text})"


# --------------------------------------------------------------
# Window context and bank
# --------------------------------------------------------------

class Window:

    def __init__(self, obj, ox, oy, lw, lh, bias):
        self.obj = obj
        self.ox = ox
        self.oy = oy
        self.lw = lw
        self.lh = lh
        self.bias = bias
        self.words = [0] * WORDS_PER_BANK

    def level(self, uvs):
        return mip_level(lod_value(uvs, self.lw, self.lh), self.bias)

    def mark(self, coverage, uvs):
        level = self.level(uvs)
        dropped = 0
        for pixel in range(4):
            if not coverage >> pixel & 1:
                continue
            u = uvs[2 * pixel]
            v = uvs[2 * pixel + 1]
            sets, pixel_dropped = pixel_sets(u, v, level, self.ox, self.oy, self.lw, self.lh)
            for word, mask in sets:
                self.words[word] |= mask
            dropped += pixel_dropped
        return dropped

    def records(self, tile):
        used = [word for word in range(WORDS_PER_BANK) if self.words[word]]
        if not used:
            return [pack_record(self.obj, 0, self.oy * 16, self.ox * 16, 0, 1, tile)]
        records = []
        for word in used:
            level, row = word_position(word)
            size = 16 >> level
            last = int(word == used[-1])
            records.append(pack_record(self.obj, level, self.oy * size + row,
                                       self.ox * size, self.words[word], last, tile))
        return records


# --------------------------------------------------------------
# Marker: intake, tiles and drain
# --------------------------------------------------------------

class Marker:

    def __init__(self, num_tiles=NUM_TILES):
        if not 1 <= num_tiles <= 16:
            raise ModelError(f"NUM_TILES {num_tiles} out of range")
        self.num_tiles = num_tiles
        self.bound = [None] * num_tiles
        self.pointer = 0
        self.bias = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.flags = 0
        self.records = [[] for _ in range(num_tiles)]

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF_FFFF

    def tile_of(self, obj):
        for tile, window in enumerate(self.bound):
            if window is not None and window.obj == obj:
                return tile
        return None

    def status(self):
        return sum(1 << tile for tile, window in enumerate(self.bound) if window is not None)

    def write_bias(self, value):
        self.bias = signed8(value)

    # A tile freed by a close in this beat is not offered to a later open of
    # the same beat, so such an open either finds another tile or is dropped.
    def free_tile(self, closed_in_beat):
        for step in range(self.num_tiles):
            tile = (self.pointer + step) % self.num_tiles
            if self.bound[tile] is None and tile not in closed_in_beat:
                return tile
        return None

    def beat(self, valid, slots):
        if not valid & 0xF:
            raise ModelError("beat without a valid slot is never transferred")
        outcomes = []
        closed_in_beat = set()
        for index in range(SLOTS_PER_BEAT):
            if not valid >> index & 1:
                outcomes.append(None)
                continue
            raw = field(slots, SLOT_BITS * index, SLOT_BITS)
            outcomes.append(self.slot(raw, closed_in_beat))
        return outcomes

    def slot(self, raw, closed_in_beat):
        kind = slot_kind(raw)
        obj = slot_object(raw)
        tile = self.tile_of(obj)

        # quad
        if kind == KIND_QUAD:
            self.count("QUAD_COUNT")
            if tile is None:
                self.count("DROP_NOT_OPEN")
                return "drop_not_open"
            coverage, uvs = quad_fields(raw)
            self.count("DROP_BLOCKS", self.bound[tile].mark(coverage, uvs))
            return tile

        # open, checked for a duplicate before looking for a tile
        if kind == KIND_OPEN:
            if tile is not None:
                self.count("DROP_DUP_OPEN")
                return "drop_dup_open"
            tile = self.free_tile(closed_in_beat)
            if tile is None:
                self.count("DROP_NO_TILE")
                self.flags |= FLAG_OPEN_NO_TILE
                return "drop_no_tile"
            ox, oy, lw, lh = open_fields(raw)
            self.bound[tile] = Window(obj, ox, oy, lw, lh, self.bias)
            self.pointer = (tile + 1) % self.num_tiles
            return tile

        # close
        if kind == KIND_CLOSE:
            if tile is None:
                self.count("DROP_BAD_CLOSE")
                return "drop_bad_close"
            records = self.bound[tile].records(tile)
            self.records[tile].extend(records)
            self.count("RECORD_COUNT", len(records))
            self.bound[tile] = None
            closed_in_beat.add(tile)
            return tile

        self.count("DROP_RESERVED")
        return "drop_reserved"

    def registers(self):
        values = [self.counters[name] for name in COUNTER_NAMES]
        return values + [self.flags, self.status()]

    def step(self, op, arg, valid, slots):
        if op == OP_BEAT:
            return self.beat(valid, slots)
        if op == OP_BIAS:
            self.write_bias(arg)
            return None
        if op in (OP_PAUSE, OP_END):
            return None
        raise ModelError(f"unknown stimulus op {op:#06x}")


# --------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------

def pack_step(op, arg=0, valid=0, slots=0):
    return (op & 0xFFFF) << 660 | (arg & 0xFFFF) << 644 | (valid & 0xF) << 640 | slots


def unpack_step(word):
    return field(word, 660, 16), field(word, 644, 16), field(word, 640, 4), field(word, 0, 640)


def run(words, num_tiles=NUM_TILES):
    marker = Marker(num_tiles)
    steps = [unpack_step(word) for word in words]
    ends = [position for position, step in enumerate(steps) if step[0] == OP_END]
    if ends != [len(steps) - 1]:
        raise ModelError("stimulus must hold exactly one end op, on its last line")
    for step in steps:
        marker.step(*step)
    return marker


# --------------------------------------------------------------
# Hex files
# --------------------------------------------------------------

def read_hex(path, digits):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ModelError(f"{path}: missing")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("//") and not words:
            continue
        if len(text) != digits or any(char not in "0123456789abcdefABCDEF" for char in text):
            raise ModelError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        words.append(int(text, 16))
    if not words:
        raise ModelError(f"{path}: no data")
    return words


def write_hex(path, words, digits, header):
    lines = [f"// {header}"]
    lines += [f"{word:0{digits}x}" for word in words]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def record_words(marker):
    words = [record for tile_records in marker.records for record in tile_records]
    return words + [END_OF_RECORDS]


def split_records(words, path):
    if words.count(END_OF_RECORDS) != 1 or words[-1] != END_OF_RECORDS:
        raise ModelError(f"{path}: record list must end with exactly one terminator")
    return words[:-1]


def write_case(marker, directory, name, header):
    directory = pathlib.Path(directory)
    write_hex(directory / f"{name}.rec.hex", record_words(marker), RECORD_DIGITS, header)
    write_hex(directory / f"{name}.cnt.hex", marker.registers(), COUNT_DIGITS, header)


# --------------------------------------------------------------
# Case check
# --------------------------------------------------------------

def compare_case(marker, directory, name):
    directory = pathlib.Path(directory)
    problems = []

    # records, tile by tile
    expected_path = directory / f"{name}.rec.hex"
    expected = split_records(read_hex(expected_path, RECORD_DIGITS), expected_path)
    by_tile = [[] for _ in range(marker.num_tiles)]
    for record in expected:
        tile = field(record, 60, 4)
        if tile >= marker.num_tiles:
            problems.append(f"record for tile {tile}: {describe_record(record)}")
            continue
        by_tile[tile].append(record)
    for tile in range(marker.num_tiles):
        model_records = marker.records[tile]
        file_records = by_tile[tile]
        for index, (want, got) in enumerate(zip(file_records, model_records)):
            if want != got:
                problems.append(f"tile {tile} record {index}: file {describe_record(want)}, "
                                f"model {describe_record(got)}")
                break
        if len(file_records) != len(model_records):
            problems.append(f"tile {tile}: file has {len(file_records)} records, "
                            f"model {len(model_records)}")
    if expected != record_words(marker)[:-1] and not problems:
        problems.append("records are not grouped by tile")

    # registers
    counts = read_hex(directory / f"{name}.cnt.hex", COUNT_DIGITS)
    if len(counts) != COUNT_WORDS:
        problems.append(f"count file has {len(counts)} words, not {COUNT_WORDS}")
    for register, want, got in zip(REGISTER_NAMES, counts, marker.registers()):
        if want != got:
            problems.append(f"{register}: file {want:#x}, model {got:#x}")
    return problems


# --------------------------------------------------------------
# Command line
# --------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Run the marker model on test cases.")
    parser.add_argument("names", nargs="*", help="case names, every case when omitted")
    parser.add_argument("--cases", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--tiles", type=int, default=NUM_TILES)
    parser.add_argument("--write", action="store_true", help="write the expected files instead of checking them")
    options = parser.parse_args(arguments)

    directory = pathlib.Path(options.cases)
    names = options.names or sorted(path.name[:-len(".stim.hex")] for path in directory.glob("*.stim.hex"))
    if not names:
        print(f"no cases in {directory}")
        return 1

    passed = 0
    failed = 0
    for name in names:
        records = 0
        try:
            marker = run(read_hex(directory / f"{name}.stim.hex", STIM_DIGITS), options.tiles)
            records = marker.counters["RECORD_COUNT"]
            if options.write:
                write_case(marker, directory, name, "generated by model/tvm_model.py")
                problems = []
            else:
                problems = compare_case(marker, directory, name)
        except ModelError as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name}: {records} records")
    print(f"model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
