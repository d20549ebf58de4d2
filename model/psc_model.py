import math
from collections import namedtuple

# IMAGE AND SPOKES
IMAGE_SIZE = 256
QUADRANT_SIZE = 128
RADIUS = 128
AZIMUTHS = 4096
OCTANT_SPOKES = 512
RANGE_CELLS = 1024
SPOKE_BEATS = 128
BEAT_CELLS = 8

# CONVERSION TABLE
TABLE_WORDS = 8192
INDEX_WORDS = 512
ENTRY_WORDS = TABLE_WORDS - INDEX_WORDS

# PIXELS AND DECAY
MAX_LEVEL = 15
STAMP_MASK = 15
CLEAR_AGE = 15
AGES = 16
FACTOR_ONE = 256
THRESHOLDS = 15
DEFAULT_THRESHOLDS = tuple(16 * (k + 1) for k in range(THRESHOLDS))
COUNT_MODULUS = 1 << 16

# READOUT
BEAT_PIXELS = 8
FRAME_BEATS = IMAGE_SIZE * IMAGE_SIZE // BEAT_PIXELS
ROW_BEATS = IMAGE_SIZE // BEAT_PIXELS

# BANK MAP
BANKS = 8
WORD_PIXELS = 8

Entry = namedtuple("Entry", "spoke u v cell")
Update = namedtuple("Update", "lane x y level rev")


# TABLE GENERATION

def in_circle(u, v):
    return (2 * u + 1) ** 2 + (2 * v + 1) ** 2 < (2 * RADIUS) ** 2


def range_cell(u, v):
    # Integer form of floor(8 r), so that no cell edge rounds the wrong way.
    return math.isqrt(16 * ((2 * u + 1) ** 2 + (2 * v + 1) ** 2))


def spoke_position(u, v):
    return math.atan2(2 * u + 1, 2 * v + 1) * 4 * OCTANT_SPOKES / math.pi


def owning_spoke(u, v):
    # Diagonal centres lie exactly on 45 degrees, one past the last interval, so the last spoke takes them.
    return min(int(spoke_position(u, v)), OCTANT_SPOKES - 1)


def octant_entries():
    entries = []
    for v in range(QUADRANT_SIZE):
        for u in range(v + 1):
            if in_circle(u, v):
                entries.append(Entry(owning_spoke(u, v), u, v, range_cell(u, v)))
    entries.sort(key=lambda entry: (entry.spoke, entry.cell, entry.u))
    return entries


# TABLE WORDS

def pack_entry(entry):
    return entry.spoke | entry.u << 9 | entry.v << 16 | entry.cell << 23


def unpack_entry(word):
    return Entry(word & 0x1FF, (word >> 9) & 0x7F, (word >> 16) & 0x7F, (word >> 23) & 0x3FF)


def pack_index(first, count):
    return first | count << 13


def unpack_index(word):
    return word & 0x1FFF, (word >> 13) & 0x1FFF


def build_table(segments):
    needed = INDEX_WORDS + sum(len(segment) for segment in segments)
    if needed > TABLE_WORDS:
        raise ValueError("table needs %d words, holds %d" % (needed, TABLE_WORDS))
    words = [0] * TABLE_WORDS
    address = INDEX_WORDS
    for spoke, segment in enumerate(segments):
        words[spoke] = pack_index(address, len(segment))
        for entry in segment:
            words[address] = pack_entry(entry)
            address += 1
    return words


def real_table():
    segments = [[] for _ in range(OCTANT_SPOKES)]
    for entry in octant_entries():
        segments[entry.spoke].append(entry)
    return build_table(segments)


def shared_segment_table(segment):
    words = [0] * TABLE_WORDS
    for spoke in range(OCTANT_SPOKES):
        words[spoke] = pack_index(INDEX_WORDS, len(segment))
    for offset, entry in enumerate(segment):
        words[INDEX_WORDS + offset] = pack_entry(entry)
    return words


# SPOKE INTAKE

def quantize(amplitude, thresholds):
    return sum(1 for threshold in thresholds if threshold <= amplitude)


def header_word(azimuth, count):
    return azimuth | count << 16


def data_words(amplitudes):
    words = []
    for beat in range(SPOKE_BEATS):
        word = 0
        for k in range(BEAT_CELLS):
            word |= amplitudes[BEAT_CELLS * beat + k] << (8 * k)
        words.append(word)
    return words


def spoke_words(azimuth, count, amplitudes):
    return [header_word(azimuth, count)] + data_words(amplitudes)


def buffer_words(levels):
    words = []
    for beat in range(SPOKE_BEATS):
        word = 0
        for k in range(BEAT_CELLS):
            word |= levels[BEAT_CELLS * beat + k] << (4 * k)
        words.append(word)
    return words


# WALKER

def octant_of(azimuth):
    return azimuth >> 9


def octant_spoke(azimuth):
    spoke = azimuth & (OCTANT_SPOKES - 1)
    if octant_of(azimuth) & 1:
        return OCTANT_SPOKES - 1 - spoke
    return spoke


def mirror(octant, u, v):
    swapped = octant in (1, 2, 5, 6)
    east = octant < 4
    south = 2 <= octant <= 5
    across, along = (v, u) if swapped else (u, v)
    x = QUADRANT_SIZE + across if east else QUADRANT_SIZE - 1 - across
    y = QUADRANT_SIZE + along if south else QUADRANT_SIZE - 1 - along
    return x, y


def walk(table, azimuth, buffer, rev):
    octant = octant_of(azimuth)
    first, count = unpack_index(table[octant_spoke(azimuth)])
    updates = []
    for offset in range(count):
        entry = unpack_entry(table[first + offset])
        x, y = mirror(octant, entry.u, entry.v)
        level = (buffer[entry.cell >> 3] >> (4 * (entry.cell & 7))) & MAX_LEVEL
        updates.append(Update(offset & 1, x, y, level, rev))
    return updates


def quadrant_of(x, y):
    return (y >> 7) << 1 | (x >> 7)


# BANK MAP

def local_position(x, y):
    return x & (QUADRANT_SIZE - 1), y & (QUADRANT_SIZE - 1)


def bank_of(local_x, local_y):
    column = local_x >> 3
    return (column + local_y) % BANKS


def bank_address(local_x, local_y):
    return local_y << 1 | local_x >> 6


def pixel_location(x, y):
    local_x, local_y = local_position(x, y)
    return quadrant_of(x, y), bank_of(local_x, local_y), bank_address(local_x, local_y), 8 * (local_x & 7)


# DECAY

def scale(level, factor):
    return min(MAX_LEVEL, (level * factor + 128) >> 8)


# ENGINE

# TIMING AGAINST THE RTL
# The model applies whole spokes and whole passes in the order it is given them. In the RTL a header advances
# cur_rev at once, but the clear-only pass it requests runs while that spoke is walked, and an interval's full pass
# can run during any walk. A pixel that is updated and swept in the same span can end either way. A bench therefore
# compares an image only after the walk and every pass have finished and the bank pipelines have drained, taking the
# first whole frame that starts after that point, and runs full passes only where its case script places them.

class Engine:
    def __init__(self, table=None):
        self.table = list(table) if table is not None else [0] * TABLE_WORDS
        self.reset()

    # Core reset. The table macros keep their contents, and the initialization pass zeroes every pixel.
    def reset(self):
        self.level = [0] * (IMAGE_SIZE * IMAGE_SIZE)
        self.stamp = [0] * (IMAGE_SIZE * IMAGE_SIZE)
        self.cur_rev = 0
        self.saved_count = 0
        self.count_loaded = False
        self.thresholds = list(DEFAULT_THRESHOLDS)
        self.factors = [FACTOR_ONE] * AGES
        self.pending_full = False
        self.pending_clear = False
        self.overruns = 0
        self.updates_issued = 0

    def revolution_register(self):
        return self.cur_rev | self.saved_count << 16

    # REVOLUTION RULE
    def accept_count(self, count):
        if not self.count_loaded:
            self.saved_count = count
            self.count_loaded = True
            return False
        if count in (self.saved_count, (self.saved_count - 1) % COUNT_MODULUS):
            return False
        self.saved_count = count
        self.cur_rev = (self.cur_rev + 1) & STAMP_MASK
        self.pending_clear = True
        return True

    # SPOKE
    def spoke_updates(self, azimuth, amplitudes):
        levels = [quantize(amplitude, self.thresholds) for amplitude in amplitudes]
        return walk(self.table, azimuth, buffer_words(levels), self.cur_rev)

    def spoke(self, azimuth, count, amplitudes):
        advanced = self.accept_count(count)
        updates = self.spoke_updates(azimuth, amplitudes)
        self.apply(updates)
        return advanced, updates

    def apply(self, updates):
        for update in updates:
            self.update(update.x, update.y, update.level, update.rev)
        self.updates_issued += len(updates)

    def update(self, x, y, level, rev):
        if level == 0:
            return
        pixel = y * IMAGE_SIZE + x
        self.level[pixel] = max(self.level[pixel], level)
        self.stamp[pixel] = rev

    # SWEEP
    # A pass ages by the cur_rev of its start but never touches a pixel stamped with the present cur_rev, so an
    # advance during a pass cannot make a fresh echo look 15 revolutions old.
    def sweep(self, clear_only=False, started_rev=None):
        rev = self.cur_rev if started_rev is None else started_rev
        for pixel in range(IMAGE_SIZE * IMAGE_SIZE):
            if self.stamp[pixel] == self.cur_rev:
                continue
            age = (rev - self.stamp[pixel]) & STAMP_MASK
            if age == CLEAR_AGE:
                self.level[pixel] = 0
            elif age and not clear_only:
                self.level[pixel] = scale(self.level[pixel], self.factors[age])

    def interval_elapsed(self):
        if self.pending_full:
            self.overruns += 1
        self.pending_full = True

    # A full pass also clears age-15 pixels, so it serves a pending clear request too.
    def run_pending_pass(self):
        if self.pending_full:
            self.sweep(clear_only=False)
            self.pending_full = False
            self.pending_clear = False
            return "full"
        if self.pending_clear:
            self.sweep(clear_only=True)
            self.pending_clear = False
            return "clear"
        return None

    # READOUT
    def pixel_level(self, x, y):
        return self.level[y * IMAGE_SIZE + x]

    def frame(self):
        beats = []
        for beat in range(FRAME_BEATS):
            y = beat // ROW_BEATS
            x = BEAT_PIXELS * (beat % ROW_BEATS)
            word = 0
            for k in range(BEAT_PIXELS):
                word |= self.level[y * IMAGE_SIZE + x + k] << (4 * k)
            beats.append(word)
        return beats

    def quadrant_words(self, quadrant):
        frame = self.frame()
        row_first = (quadrant >> 1) * QUADRANT_SIZE
        column_first = (quadrant & 1) * (QUADRANT_SIZE // BEAT_PIXELS)
        words = []
        for row in range(row_first, row_first + QUADRANT_SIZE):
            start = row * ROW_BEATS + column_first
            words.extend(frame[start:start + QUADRANT_SIZE // BEAT_PIXELS])
        return words
