"""Hand-worked checks of the reference model; run as python3 model/test_model.py."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cax_model as cax  # noqa: E402

STRIPE = 5
passed = 0
failed = 0


def check(name, actual, expected):
    global passed, failed
    if actual == expected:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %r, expected %r" % (name, actual, expected))


def load(block, table, address, data, stripe=STRIPE):
    for word in cax.burst(table, address, data, stripe):
        block.chain(word)


def plain_block(tile_shift=4):
    # Weights of 1 on every tap and a correction table of 1.0, so a dose
    # equals its base dose.
    block = cax.Block()
    block.configure(STRIPE, 0x000100, 0x000200, tile_shift)
    for weight_class in range(4):
        load(block, cax.TABLE_WEIGHTS, 16 * weight_class, [1] * 9)
    load(block, cax.TABLE_CORRECTION, 0, [256] * 64)
    load(block, cax.TABLE_DENSITY, 0, [0] * 256)
    return block


def keys_in_one_set(count, cell=0):
    # Taps (n, 0, ..., 0) for n = 0, 1, ... until enough keys share a set.
    by_set = {}
    for density in range(64):
        for other in range(64):
            key = cax.make_key(cell, [density, other, 0, 0, 0, 0, 0, 0, 0])
            found = by_set.setdefault(cax.set_index(key), [])
            found.append(key)
            if len(found) == count:
                return found
    raise RuntimeError("no set with %d keys" % count)


def placement_for_key(key, generation=0):
    placement = cax.Placement.__new__(cax.Placement)
    placement.key = key
    placement.set = cax.set_index(key)
    placement.generation = generation
    return placement


# CRC and key

def test_crc():
    check("crc check value", cax.crc32c(b"123456789"), 0xE3069283)
    check("crc of 32 zero bytes", cax.crc32c(bytes(32)), 0x8A9136AA)
    check("crc of bytes 0 to 31", cax.crc32c(bytes(range(32))), 0x46DD794E)
    for key in (0, 1 << 59, 0x141083105187209, (1 << 60) - 1):
        check("bitwise crc of %#x" % key,
              cax.crc32c_bitwise(key, 64), cax.crc32c(key.to_bytes(8, "little")))


def test_key():
    # Cell 5, taps 1 to 9 in 6-bit fields:
    # 000101 000001 000010 000011 000100 000101 000110 000111 001000 001001
    key = cax.make_key(5, [1, 2, 3, 4, 5, 6, 7, 8, 9])
    check("key by hand", key, 0x141083105187209)
    check("key cell", cax.key_cell(key), 5)
    check("key taps", cax.key_taps(key), [1, 2, 3, 4, 5, 6, 7, 8, 9])
    check("tap 8 in bits 5:0", cax.make_key(0, [0] * 8 + [63]), 0x3F)
    check("tap 0 after the cell", cax.make_key(0, [63] + [0] * 8), 0x3F << 48)
    check("set index of the hand key", cax.set_index(key), 0x314BF900 & 63)


# Dose arithmetic

def test_dose_arithmetic():
    check("exact half rounds up", cax.corrected_dose(1, 128), 1)
    check("below half rounds down", cax.corrected_dose(1, 127), 0)
    check("1.5 rounds to 2", cax.corrected_dose(3, 128), 2)
    check("unity factor", cax.corrected_dose(255, 256), 255)
    check("just over 255 saturates", cax.corrected_dose(255, 257), 255)
    check("largest factor", cax.corrected_dose(200, 1023), 255)
    check("128 * 510 gives 255", cax.corrected_dose(128, 510), 255)
    check("128 * 511 rounds to 256 and saturates", cax.corrected_dose(128, 511), 255)
    check("zero factor", cax.corrected_dose(255, 0), 0)
    check("zero base dose", cax.corrected_dose(0, 1023), 0)

    correction = list(range(64))
    check("S = 255 selects entry 0", cax.dose(255, [255] + [0] * 8, [1] + [0] * 8, [256] + [0] * 63), 255)
    check("S = 256 selects entry 1", cax.dose(1, [128] + [0] * 8, [2] + [0] * 8, correction), 0)
    check("S = 256 index", min(63, cax.weighted_sum([128] + [0] * 8, [2] + [0] * 8) >> 8), 1)
    check("S = 16383 index", min(63, 16383 >> 8), 63)
    largest = cax.weighted_sum([255] * 9, [63] * 9)
    check("largest S", largest, 144585)
    check("largest S fits 18 bits", largest < (1 << 18), True)
    check("largest S selects entry 63", cax.dose(100, [255] * 9, [63] * 9, [0] * 63 + [512]), 200)


# Density window and taps

def test_window_edges():
    block = plain_block(tile_shift=4)

    # Tile (a, b) in word (b div 2) * 16 + (a div 2), byte 2 * (b mod 2) + (a mod 2).
    load(block, cax.TABLE_DENSITY, 0, [0x44332211])
    check("tile (0, 0) byte 0", block.tile_density(0, 0), 0x11)
    check("tile (1, 0) byte 1", block.tile_density(1, 0), 0x22)
    check("tile (0, 1) byte 2", block.tile_density(0, 1), 0x33)
    check("tile (1, 1) byte 3", block.tile_density(1, 1), 0x44)

    # Tile (a, b) holds 4 * (a + b) + 4, so its tap is a + b + 1.
    words = []
    for word in range(256):
        value = 0
        for byte in range(4):
            column = 2 * (word % 16) + (byte & 1)
            row = 2 * (word // 16) + (byte >> 1)
            value |= (4 * (column + row) + 4) << (8 * byte)
        words.append(value)
    load(block, cax.TABLE_DENSITY, 0, words)

    origin_x, origin_y = 0x000100, 0x000200
    check("first unit is tile 0", block.tile(origin_x, origin_y), (0, 0))
    check("unit 15 is tile 0", block.tile(origin_x + 15, origin_y + 15), (0, 0))
    check("unit 16 is tile 1", block.tile(origin_x + 16, origin_y + 16), (1, 1))
    check("last unit is tile 31", block.tile(origin_x + 511, origin_y + 511), (31, 31))
    check("one past is tile 32", block.tile(origin_x + 512, origin_y), (32, 0))
    check("one unit left is tile -1", block.tile(origin_x - 1, origin_y), (-1, 0))
    check("16 units left is tile -1", block.tile(origin_x - 16, origin_y), (-1, 0))
    check("17 units left is tile -2", block.tile(origin_x - 17, origin_y), (-2, 0))
    check("far left", block.tile(0, origin_y), (-16, 0))

    taps, outside = block.taps(origin_x, origin_y)
    check("corner (0, 0) taps", taps, [0, 0, 0, 0, 1, 2, 0, 2, 3])
    check("corner (0, 0) inside", outside, False)
    taps, outside = block.taps(origin_x + 511, origin_y + 511)
    check("corner (31, 31) taps", taps, [61, 62, 0, 62, 63, 0, 0, 0, 0])
    taps, outside = block.taps(origin_x + 16 * 31, origin_y)
    check("corner (31, 0) taps", taps, [0, 0, 0, 31, 32, 0, 32, 33, 0])
    taps, outside = block.taps(origin_x, origin_y + 16 * 31)
    check("corner (0, 31) taps", taps, [0, 31, 32, 0, 32, 33, 0, 0, 0])
    taps, outside = block.taps(origin_x + 16 * 5, origin_y)
    check("bottom edge taps", taps, [0, 0, 0, 5, 6, 7, 6, 7, 8])
    taps, outside = block.taps(origin_x - 1, origin_y + 16 * 5)
    check("one tile left taps", taps, [0, 0, 5, 0, 0, 6, 0, 0, 7])
    check("one tile left is outside", outside, True)
    taps, outside = block.taps(origin_x - 17, origin_y + 16 * 5)
    check("two tiles left taps", taps, [0] * 9)
    check("two tiles left is outside", outside, True)
    taps, outside = block.taps(origin_x + 16 * 5, origin_y + 512)
    check("one tile above taps", taps, [36, 37, 38, 0, 0, 0, 0, 0, 0])
    check("one tile above is outside", outside, True)

    # The difference does not wrap: a position past 2^24 is far left of a
    # window near the top of the range.
    block.configure(STRIPE, 0xFFFF00, 0x000200, 3)
    check("0xFFFFF8 is tile 31", block.tile(0xFFFFF8, 0x000200)[0], 31)
    check("wrapped position is far left", block.tile(0x000000, 0x000200)[0], -0xFFFF00 >> 3)
    block.configure(STRIPE, 0x000000, 0x000000, 15)
    check("largest difference with shift 15", block.tile(0xFFFFFF, 0)[0], 511)
    block.configure(STRIPE, 0xFFFFFF, 0x000000, 15)
    check("most negative difference with shift 15", block.tile(0, 0)[0], -512)
    block.configure(STRIPE, 0x000010, 0x000000, 0)
    check("shift 0 tile", block.tile(0x00002F, 0)[0], 31)


# Walker

def test_walker():
    block = plain_block()
    load(block, cax.TABLE_DIRECTORY, 7, [cax.directory_entry(10, 3)])
    beat = cax.reference_beat(7, 0xFFFFF0, 0x000010, pitch_x=0x10, pitch_y=0xFFFF, columns=2, rows=2)
    reference = block.decode(beat)
    positions = [(p.x, p.y, p.last) for p in reference.placements()]
    check("placements x fastest and wrapping", positions,
          [(0xFFFFF0, 0x000010, False), (0x000000, 0x000010, False),
           (0xFFFFF0, 0x01000F, False), (0x000000, 0x01000F, True)])
    check("base from the directory", reference.base, 10)
    check("count from the directory", reference.shots, 3)
    beat = cax.reference_beat(1, 0, 0, columns=256, rows=256)
    check("largest counts", ((beat >> 88) & 0xFF, (beat >> 96) & 0xFF), (255, 255))


# Load chain

def test_chain_decode():
    block = cax.Block()
    block.chain(cax.chain_word(0, STRIPE, header=True))
    check("word while off is chain_early", block.errors, cax.ERROR_CHAIN_EARLY)
    block.chain(cax.chain_word(0x1234, STRIPE, header=True, valid=False))
    check("idle word ignored while off", block.errors, cax.ERROR_CHAIN_EARLY)

    block = cax.Block()
    block.configure(STRIPE, 0, 0, 0)
    block.chain(cax.chain_word(0xAB, STRIPE))
    check("data before a header ignored", block.density[0], None)

    load(block, cax.TABLE_DENSITY, 4, [0x11, 0x22], stripe=cax.BROADCAST)
    check("broadcast taken", block.density[4:6], [0x11, 0x22])
    load(block, cax.TABLE_DENSITY, 4, [0x33, 0x44], stripe=3)
    check("other stripe ignored", block.density[4:6], [0x11, 0x22])
    block.chain(cax.chain_word(0x55, STRIPE))
    check("data after last ignored", block.density[6], None)

    load(block, cax.TABLE_DENSITY, 254, [1, 2, 3])
    check("density address wraps at 256", (block.density[254], block.density[255], block.density[0]), (1, 2, 3))
    load(block, cax.TABLE_DIRECTORY, 63, [cax.directory_entry(8, 2), cax.directory_entry(12, 64)])
    check("directory address wraps at 64", (block.directory[63], block.directory[0]), ((8, 2), (12, 64)))
    load(block, cax.TABLE_SHOT, 511, [0x5, 0x6])
    check("shot address wraps at 512", (block.shot_banks[1][255], block.shot_banks[0][0]), (0x5, 0x6))

    load(block, cax.TABLE_CORRECTION, 2, [])
    check("empty burst writes nothing", block.correction[2], None)
    check("no error yet", block.errors, 0)

    load(block, 7, 0, [9, 9])
    check("table 7 is bad_table", block.errors, cax.ERROR_BAD_TABLE)
    check("bad burst writes nothing", block.density[0], 3)
    load(block, cax.TABLE_CORRECTION, 0, [0x7FF])
    check("correction keeps 10 bits", block.correction[0], 0x3FF)
    load(block, cax.TABLE_WEIGHTS, 16 * 2 + 8, [0x1FF, 0x77])
    check("weights keep 8 bits", block.weights[2][8], 0xFF)
    check("tap 9 is not stored", block.weights[2], [None] * 8 + [0xFF])


# Shot tables and the pad copy

def test_pad_copy():
    block = plain_block()
    even = cax.shot_entry(1, 1, 1, 1, 10, 0)
    padded = cax.shot_entry(2, 2, 2, 2, 20, 0, pad_copy=True)
    odd = cax.shot_entry(3, 3, 3, 3, 30, 0)
    load(block, cax.TABLE_SHOT, 6, [even])
    check("even index to bank 0 only", (block.shot_banks[0][3], block.shot_banks[1][3]), (even, None))
    load(block, cax.TABLE_SHOT, 8, [padded])
    check("pad_copy to both banks", (block.shot_banks[0][4], block.shot_banks[1][4]), (padded, padded))
    load(block, cax.TABLE_SHOT, 9, [odd])
    check("odd index overwrites the copy", (block.shot_banks[0][4], block.shot_banks[1][4]), (padded, odd))

    # A 3-shot cell at base 0 loaded as specified, then its last shot
    # rewritten without pad_copy.
    shots = [cax.shot_entry(10 * i, 0, 5, 5, 100 + i, 0, pad_copy=i == 2) for i in range(3)]
    load(block, cax.TABLE_SHOT, 0, shots)
    load(block, cax.TABLE_DIRECTORY, 1, [cax.directory_entry(0, 3)])
    _, output = block.run(cax.reference_beat(1, 0x100, 0x200))
    check("odd cell as specified has no mismatch", block.pad_mismatches, [])
    check("last shot of the odd cell", cax.unpack_shot(output[2])["x"], 0x100 + 20)
    load(block, cax.TABLE_SHOT, 2, [cax.shot_entry(99, 0, 5, 5, 100, 0)])
    block.run(cax.reference_beat(1, 0x100, 0x200))
    check("stale pad copy is flagged", block.pad_mismatches, [(1, 0, 1)])


def test_single_shot_reload():
    block = plain_block()
    shots = [cax.shot_entry(i, 2 * i, 10 + i, 20 + i, 50 + i, 0) for i in range(12)]
    load(block, cax.TABLE_SHOT, 0, shots)
    load(block, cax.TABLE_DIRECTORY, 0, [cax.directory_entry(0, 12)])
    _, before = block.run(cax.reference_beat(0, 0x100, 0x200))

    replacement = cax.shot_entry(40, 41, 42, 43, 44, 0)
    load(block, cax.TABLE_SHOT, 4, [replacement])
    check("bank 0 slot 2 replaced", block.shot_banks[0][2], replacement)
    check("bank 1 slot 2 keeps shot 5", block.shot_banks[1][2], shots[5])
    _, after = block.run(cax.reference_beat(0, 0x100, 0x200))
    check("shot 4 is new", cax.unpack_shot(after[4])["x"], 0x100 + 40)
    check("shot 4 dose is new", cax.unpack_shot(after[4])["dose"], 44)
    check("shot 5 intact", after[5], before[5])
    check("other shots intact", after[:4] + after[6:], before[:4] + before[6:])
    check("reload invalidated the entry", (block.hits, block.misses), (0, 2))


def test_emitter_fields():
    block = plain_block()
    shots = [cax.shot_entry(0xFFFF, 0x10, 0x3FF, 0x155, 0xC8, 0), cax.shot_entry(0, 0, 1, 2, 3, 0)]
    load(block, cax.TABLE_SHOT, 0, shots)
    load(block, cax.TABLE_DIRECTORY, 2, [cax.directory_entry(0, 2)])
    _, output = block.run(cax.reference_beat(2, 0xFFFFF0, 0x200, pitch_x=1, columns=2))
    first = cax.unpack_shot(output[0])
    check("x wraps", first["x"], (0xFFFFF0 + 0xFFFF) & cax.MASK24)
    check("y", first["y"], 0x210)
    check("width and height", (first["width"], first["height"]), (0x3FF, 0x155))
    check("dose", first["dose"], 0xC8)
    check("cell", first["cell"], 2)
    check("last bits", [cax.unpack_shot(s)["last"] for s in output], [0, 0, 0, 1])
    check("reserved bits zero", max(output) >> 83, 0)
    check("output word by hand", output[3],
          (0xFFFFF1) | (0x200 << 24) | (1 << 48) | (2 << 58) | (3 << 68) | (2 << 76) | (1 << 82))
    check("counters", (block.hits, block.misses, block.shots), (1, 1, 4))


# Dose cache

def test_lru_sequence():
    block = cax.Block()
    k1, k2, k3 = keys_in_one_set(3)
    results = []
    for key in (k1, k2, k1, k3, k2, k3, k1):
        placement = block.lookup(placement_for_key(key))
        results.append(("miss" if placement.miss else "hit", placement.entry & 1))
    check("LRU victim sequence", results,
          [("miss", 0), ("miss", 1), ("hit", 0), ("miss", 1), ("miss", 0), ("hit", 1), ("miss", 0)])
    check("counters after the sequence", (block.hits, block.misses), (2, 5))

    cache_set = cax.set_index(k1)
    block.flush()
    check("flush clears valid", block.valid[cache_set], [False, False])
    check("flush keeps LRU", block.lru[cache_set], 1)
    placement = block.lookup(placement_for_key(k2))
    check("after flush the victim is way 0", (placement.miss, placement.entry & 1), (True, 0))
    block.reset_core()
    check("core reset clears LRU", block.lru[cache_set], 0)
    check("core reset clears counters", (block.hits, block.misses, block.shots), (0, 0, 0))


def test_r2_sequence():
    # Keys of one 4-shot cell whose taps put them in one set, looked up all
    # before any is emitted, as the pipeline does.
    block = plain_block()
    shots = [cax.shot_entry(i, 0, 1, 1, 50, 0) for i in range(4)]
    load(block, cax.TABLE_SHOT, 0, shots)
    load(block, cax.TABLE_WEIGHTS, 0, [255, 255, 0, 0, 0, 0, 0, 0, 0])
    load(block, cax.TABLE_CORRECTION, 0, list(range(0, 640, 10)))
    load(block, cax.TABLE_DIRECTORY, 0, [cax.directory_entry(0, 4)])
    a, b, c, d = keys_in_one_set(4)
    placements = []
    for key in (a, b, c, d, d):
        placement = placement_for_key(key, block.generation)
        placement.base, placement.shots, placement.cell = 0, 4, 0
        placement.x, placement.y, placement.last = 0, 0, True
        placements.append(block.lookup(placement))
    check("R2 ways", [(p.miss, p.entry & 1) for p in placements],
          [(True, 0), (True, 1), (True, 0), (True, 1), (False, 1)])
    doses = [[cax.unpack_shot(s)["dose"] for s in block.emit(p)] for p in placements]
    check("B and D doses differ", doses[1] != doses[3], True)
    check("H gets D's doses", doses[4], doses[3])


def test_stale_rule():
    block = plain_block()
    load(block, cax.TABLE_SHOT, 0, [cax.shot_entry(0, 0, 1, 1, 100, 0), cax.shot_entry(1, 0, 1, 1, 100, 0)])
    load(block, cax.TABLE_DIRECTORY, 0, [cax.directory_entry(0, 2)])
    beat = cax.reference_beat(0, 0x100, 0x200)

    block.run(beat)
    _, output = block.run(beat)
    check("second placement hits", (block.hits, block.misses), (1, 1))

    # A density write changes no table that the doses depend on.
    load(block, cax.TABLE_DENSITY, 200, [0])
    block.run(beat)
    check("density write keeps the entry", (block.hits, block.misses), (2, 1))

    # Decoded before a weight write, looked up after a fresh allocation of
    # the same key.
    old = block.decode(beat)
    load(block, cax.TABLE_WEIGHTS, 0, [1] * 9)
    check("weight write clears valid", any(any(v) for v in block.valid), False)
    block.run(beat)
    placement = next(old.placements())
    block.context(placement)
    cache_set = placement.set
    check("fresh entry in way 0", block.valid[cache_set], [True, False])
    block.lookup(placement)
    check("stale placement misses", placement.miss, True)
    check("stale placement is stale", placement.stale, True)
    check("stale victim is way 1", placement.entry & 1, 1)
    check("stale victim left invalid", block.valid[cache_set], [True, False])
    check("stale allocation moves LRU", block.lru[cache_set], 0)
    stale_shots = block.emit(placement)
    check("stale doses from current tables", stale_shots, output)

    block.run(beat)
    check("next placement hits way 0", (block.hits, block.misses), (3, 3))


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except Exception as error:  # a crash counts as a failure
            global failed
            failed += 1
            print("FAIL %s raised %r" % (test.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
