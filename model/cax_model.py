"""Bit-exact transaction-level reference model of the Ercolano-CAX block."""

MASK24 = (1 << 24) - 1
SETS = 64
WAYS = 2
CELLS = 64
WINDOW_TILES = 32
BROADCAST = 15

TABLE_SHOT = 0
TABLE_DIRECTORY = 1
TABLE_DENSITY = 2
TABLE_WEIGHTS = 3
TABLE_CORRECTION = 4
TABLE_SIZES = {
    TABLE_SHOT: 512,
    TABLE_DIRECTORY: 64,
    TABLE_DENSITY: 256,
    TABLE_WEIGHTS: 64,
    TABLE_CORRECTION: 64,
}

ERROR_BUSY_LOAD = 1
ERROR_OUTSIDE = 2
ERROR_BAD_TABLE = 4
ERROR_CHAIN_EARLY = 8


class ModelError(Exception):
    pass


# CRC-32C

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def crc32c_bitwise(value, width):
    # Feeds the value least significant bit first, the way the RTL does.
    crc = 0xFFFFFFFF
    for bit in range(width):
        feedback = (crc ^ (value >> bit)) & 1
        crc >>= 1
        if feedback:
            crc ^= 0x82F63B78
    return crc ^ 0xFFFFFFFF


def set_index(key):
    return crc32c(key.to_bytes(8, "little")) & (SETS - 1)


# Key

def make_key(cell, taps):
    key = (cell & 63) << 54
    for tap, density in enumerate(taps):
        key |= (density & 63) << (48 - 6 * tap)
    return key


def key_cell(key):
    return (key >> 54) & 63


def key_taps(key):
    return [(key >> (48 - 6 * tap)) & 63 for tap in range(9)]


# Field packing

def reference_beat(cell, origin_x, origin_y, pitch_x=0, pitch_y=0, columns=1, rows=1):
    if not 1 <= columns <= 256 or not 1 <= rows <= 256:
        raise ModelError("reference needs 1 to 256 columns and rows")
    beat = cell & 63
    beat |= (origin_x & MASK24) << 8
    beat |= (origin_y & MASK24) << 32
    beat |= (pitch_x & 0xFFFF) << 56
    beat |= (pitch_y & 0xFFFF) << 72
    beat |= (columns - 1) << 88
    beat |= (rows - 1) << 96
    return beat


def shot_entry(offset_x, offset_y, width, height, base_dose, weight_class, pad_copy=False):
    entry = offset_x & 0xFFFF
    entry |= (offset_y & 0xFFFF) << 16
    entry |= (width & 0x3FF) << 32
    entry |= (height & 0x3FF) << 42
    entry |= (base_dose & 0xFF) << 52
    entry |= (weight_class & 3) << 60
    entry |= int(bool(pad_copy)) << 63
    return entry


def directory_entry(base, shots):
    if not 1 <= shots <= 64:
        raise ModelError("a cell has 1 to 64 shots")
    return (base & 0x1FF) | ((shots - 1) << 16)


def header_payload(table, address):
    return ((table & 15) << 60) | (address & 0x1FF)


def chain_word(payload, stripe, header=False, last=False, valid=True):
    word = payload & ((1 << 64) - 1)
    word |= (stripe & 15) << 64
    word |= int(bool(last)) << 68
    word |= int(bool(header)) << 69
    word |= int(bool(valid)) << 70
    return word


def burst(table, address, data, stripe):
    if not data:
        return [chain_word(header_payload(table, address), stripe, header=True, last=True)]
    words = [chain_word(header_payload(table, address), stripe, header=True)]
    for index, value in enumerate(data):
        words.append(chain_word(value, stripe, last=index == len(data) - 1))
    return words


def output_shot(x, y, width, height, dose, cell, last):
    shot = x & MASK24
    shot |= (y & MASK24) << 24
    shot |= (width & 0x3FF) << 48
    shot |= (height & 0x3FF) << 58
    shot |= (dose & 0xFF) << 68
    shot |= (cell & 63) << 76
    shot |= int(bool(last)) << 82
    return shot


def unpack_shot(shot):
    return {
        "x": shot & MASK24,
        "y": (shot >> 24) & MASK24,
        "width": (shot >> 48) & 0x3FF,
        "height": (shot >> 58) & 0x3FF,
        "dose": (shot >> 68) & 0xFF,
        "cell": (shot >> 76) & 63,
        "last": (shot >> 82) & 1,
    }


def unpack_entry(entry):
    return {
        "offset_x": entry & 0xFFFF,
        "offset_y": (entry >> 16) & 0xFFFF,
        "width": (entry >> 32) & 0x3FF,
        "height": (entry >> 42) & 0x3FF,
        "base_dose": (entry >> 52) & 0xFF,
        "class": (entry >> 60) & 3,
        "pad_copy": (entry >> 63) & 1,
    }


# Dose arithmetic

def weighted_sum(weights, taps):
    return sum(weight * density for weight, density in zip(weights, taps))


def corrected_dose(base_dose, factor):
    return min(255, (base_dose * factor + 128) >> 8)


def dose(base_dose, weights, taps, correction):
    index = min(63, weighted_sum(weights, taps) >> 8)
    return corrected_dose(base_dose, correction[index])


class Reference:
    def __init__(self, beat, base, shots, generation):
        self.cell = beat & 63
        self.origin_x = (beat >> 8) & MASK24
        self.origin_y = (beat >> 32) & MASK24
        self.pitch_x = (beat >> 56) & 0xFFFF
        self.pitch_y = (beat >> 72) & 0xFFFF
        self.columns = ((beat >> 88) & 0xFF) + 1
        self.rows = ((beat >> 96) & 0xFF) + 1
        self.base = base
        self.shots = shots
        self.generation = generation

    def placements(self):
        total = self.columns * self.rows
        index = 0
        for row in range(self.rows):
            y = (self.origin_y + row * self.pitch_y) & MASK24
            for column in range(self.columns):
                x = (self.origin_x + column * self.pitch_x) & MASK24
                index += 1
                yield Placement(self, x, y, index == total)


class Placement:
    def __init__(self, reference, x, y, last):
        self.cell = reference.cell
        self.base = reference.base
        self.shots = reference.shots
        self.generation = reference.generation
        self.x = x
        self.y = y
        self.last = last
        self.taps = None
        self.key = None
        self.set = None
        self.outside = False
        self.entry = None
        self.miss = None
        self.stale = None


class Block:
    def __init__(self):
        self.shot_banks = [[None] * 256, [None] * 256]
        self.directory = [None] * CELLS
        self.density = [None] * 256
        self.weights = [[None] * 9 for _ in range(4)]
        self.correction = [None] * 64
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.lru = [0] * SETS
        self.entry_doses = {}
        self.errors = 0
        self.pad_mismatches = []
        self._reset_core_state()

    def _reset_core_state(self):
        self.enable = False
        self.stripe = 0
        self.window_x = 0
        self.window_y = 0
        self.tile_shift = 0
        self.configured = False
        self.decoder = "off"
        self.table = None
        self.address = 0
        self.generation = 0
        self.hits = 0
        self.misses = 0
        self.shots = 0

    # Control

    def reset_core(self):
        for cache_set in range(SETS):
            self.valid[cache_set] = [False] * WAYS
            self.lru[cache_set] = 0
        self._reset_core_state()

    def configure(self, stripe, window_x, window_y, tile_shift, enable=True):
        self.stripe = stripe & 15
        self.window_x = window_x & MASK24
        self.window_y = window_y & MASK24
        self.tile_shift = tile_shift & 15
        self.enable = bool(enable)
        self.configured = True
        if self.decoder == "off":
            self.decoder = "header"

    def flush(self):
        self._clear_valid()

    def _clear_valid(self):
        for cache_set in range(SETS):
            self.valid[cache_set] = [False] * WAYS

    def _tables_changed(self):
        self.generation += 1
        self._clear_valid()

    # Load chain

    def chain(self, word, busy=False):
        if not (word >> 70) & 1:
            return
        if self.decoder == "off":
            self.errors |= ERROR_CHAIN_EARLY
            return
        stripe = (word >> 64) & 15
        if stripe != self.stripe and stripe != BROADCAST:
            return
        header = (word >> 69) & 1
        last = (word >> 68) & 1
        payload = word & ((1 << 64) - 1)

        # A header starts a new burst in any state.
        if header:
            table = (payload >> 60) & 15
            if table not in TABLE_SIZES:
                self.errors |= ERROR_BAD_TABLE
                self.decoder = "header" if last else "skip"
                return
            self.table = table
            self.address = (payload & 0x1FF) % TABLE_SIZES[table]
            self.decoder = "header" if last else "data"
            return

        if self.decoder == "header":
            return
        if self.decoder == "data":
            self._write(self.table, self.address, payload)
            self.address = (self.address + 1) % TABLE_SIZES[self.table]
            if busy:
                self.errors |= ERROR_BUSY_LOAD
        if last:
            self.decoder = "header"

    def _write(self, table, address, payload):
        if table == TABLE_SHOT:
            bank = address & 1
            slot = address >> 1
            self.shot_banks[bank][slot] = payload
            if bank == 0 and (payload >> 63) & 1:
                self.shot_banks[1][slot] = payload
            self._tables_changed()
        elif table == TABLE_DIRECTORY:
            self.directory[address] = (payload & 0x1FF, ((payload >> 16) & 63) + 1)
            self._tables_changed()
        elif table == TABLE_DENSITY:
            self.density[address] = payload & 0xFFFFFFFF
        elif table == TABLE_WEIGHTS:
            weight_class = address >> 4
            tap = address & 15
            if tap < 9:
                self.weights[weight_class][tap] = payload & 0xFF
            self._tables_changed()
        elif table == TABLE_CORRECTION:
            self.correction[address] = payload & 0x3FF
            self._tables_changed()

    # Walker

    def decode(self, beat):
        cell = beat & 63
        entry = self.directory[cell]
        if entry is None:
            raise ModelError("directory entry of cell %d was never loaded" % cell)
        base, shots = entry
        return Reference(beat, base, shots, self.generation)

    # Context

    def tile(self, x, y):
        # The 25-bit difference of two 24-bit positions never overflows, so
        # plain integers and Python's floor shift give the hardware's result.
        column = (x - self.window_x) >> self.tile_shift
        row = (y - self.window_y) >> self.tile_shift
        return column, row

    def tile_density(self, column, row):
        if not (0 <= column < WINDOW_TILES and 0 <= row < WINDOW_TILES):
            return 0
        word = self.density[(row >> 1) * 16 + (column >> 1)]
        if word is None:
            raise ModelError("density word of tile (%d, %d) was never loaded" % (column, row))
        byte = 2 * (row & 1) + (column & 1)
        return (word >> (8 * byte)) & 0xFF

    def taps(self, x, y):
        column, row = self.tile(x, y)
        taps = []
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                taps.append(self.tile_density(column + dx, row + dy) >> 2)
        outside = not (0 <= column < WINDOW_TILES and 0 <= row < WINDOW_TILES)
        return taps, outside

    def context(self, placement):
        placement.taps, placement.outside = self.taps(placement.x, placement.y)
        if placement.outside:
            self.errors |= ERROR_OUTSIDE
        placement.key = make_key(placement.cell, placement.taps)
        placement.set = set_index(placement.key)
        return placement

    # Lookup

    def lookup(self, placement):
        cache_set = placement.set
        placement.stale = placement.generation != self.generation

        if not placement.stale:
            for way in range(WAYS):
                if self.valid[cache_set][way] and self.tags[cache_set][way] == placement.key:
                    self.lru[cache_set] = 1 - way
                    self.hits = (self.hits + 1) & 0xFFFFFFFF
                    placement.entry = 2 * cache_set + way
                    placement.miss = False
                    return placement

        if not self.valid[cache_set][0]:
            victim = 0
        elif not self.valid[cache_set][1]:
            victim = 1
        else:
            victim = self.lru[cache_set]
        self.tags[cache_set][victim] = placement.key
        self.valid[cache_set][victim] = not placement.stale
        self.lru[cache_set] = 1 - victim
        self.misses = (self.misses + 1) & 0xFFFFFFFF
        placement.entry = 2 * cache_set + victim
        placement.miss = True
        return placement

    # Lanes and emitter

    def _shot_word(self, bank, slot):
        word = self.shot_banks[bank][slot & 255]
        if word is None:
            raise ModelError("shot-table bank %d slot %d was never loaded" % (bank, slot & 255))
        return word

    def lane_doses(self, placement):
        taps = key_taps(placement.key)
        slots = (placement.shots + 1) // 2
        first = placement.base >> 1
        doses = [[], []]
        for bank in range(2):
            for slot in range(slots):
                fields = unpack_entry(self._shot_word(bank, first + slot))
                weights = self.weights[fields["class"]]
                if None in weights:
                    raise ModelError("weights of class %d were never loaded" % fields["class"])
                index = min(63, weighted_sum(weights, taps) >> 8)
                factor = self.correction[index]
                if factor is None:
                    raise ModelError("correction entry %d was never loaded" % index)
                doses[bank].append(corrected_dose(fields["base_dose"], factor))
        return doses

    def emit(self, placement):
        if placement.miss:
            self.entry_doses[placement.entry] = self.lane_doses(placement)
        doses = self.entry_doses[placement.entry]
        first = placement.base >> 1
        count = placement.shots
        shots = []
        for index in range(count):
            bank = index & 1
            slot = index >> 1
            word = self._shot_word(bank, first + slot)
            shot_dose = doses[bank][slot]

            # The last shot of an odd cell may come from either bank, so both
            # copies must agree or the output depends on timing.
            if count & 1 and index == count - 1:
                pad_word = self._shot_word(1, first + slot)
                pad_dose = doses[1][slot]
                if pad_word != word or pad_dose != shot_dose:
                    self.pad_mismatches.append((placement.cell, placement.base, (first + slot) & 255))

            fields = unpack_entry(word)
            last = placement.last and index == count - 1
            shots.append(output_shot(
                placement.x + fields["offset_x"],
                placement.y + fields["offset_y"],
                fields["width"],
                fields["height"],
                shot_dose,
                placement.cell,
                last,
            ))
        self.shots = (self.shots + count) & 0xFFFFFFFF
        return shots

    # Whole reference

    def run(self, beat):
        if not self.enable or not self.configured:
            raise ModelError("references need an enabled, configured core")
        reference = self.decode(beat)
        placements = []
        shots = []
        for placement in reference.placements():
            self.context(placement)
            self.lookup(placement)
            shots.extend(self.emit(placement))
            placements.append(placement)
        return placements, shots
