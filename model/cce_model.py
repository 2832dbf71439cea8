# =============================================================================
# cce_model.py
# Reference model of the save and restore format
# =============================================================================

from dataclasses import dataclass

# =============================================================================
# Format constants
# =============================================================================

SECTORS      = 4
WORDS        = 8
WORD_BITS    = 32
SECTOR_BITS  = 256
GROUP_BITS   = 1024
UNIT_BITS    = 4
WORD_UNITS   = 8
MASK_UNITS   = 2
RAW_UNITS    = 64
ROW_UNITS    = 256
LINE_BITS    = 512
LINES_PER_ROW = 2
MAX_GROUPS   = 512
START_BITS   = 17
OFFSET_BITS  = 18
MODE_BITS    = 3
SIZE_BITS    = 7
RECORD_BITS  = 64

WORD_MASK    = (1 << WORD_BITS) - 1
SECTOR_MASK  = (1 << SECTOR_BITS) - 1
LINE_MASK    = (1 << LINE_BITS) - 1
UNIT_MASK    = (1 << UNIT_BITS) - 1

RAW     = 0
DELTA4  = 1
DELTA8  = 2
DELTA16 = 3
BASE4   = 4
BASE8   = 5
BASE16  = 6

MODE_NAMES  = ("RAW", "DELTA4", "DELTA8", "DELTA16", "BASE4", "BASE8", "BASE16")
CODED_MODES = (DELTA4, DELTA8, DELTA16, BASE4, BASE8, BASE16)
FIELD_BITS  = {DELTA4: 4, DELTA8: 8, DELTA16: 16, BASE4: 4, BASE8: 8, BASE16: 16}


def is_base(mode):
    return mode in (BASE4, BASE8, BASE16)


# =============================================================================
# Sectors, words and units
# =============================================================================

def group_sectors(group):
    return [(group >> (SECTOR_BITS * k)) & SECTOR_MASK for k in range(SECTORS)]


def sectors_group(sectors):
    group = 0
    for k, sector in enumerate(sectors):
        group |= (sector & SECTOR_MASK) << (SECTOR_BITS * k)
    return group


def sector_words(sector):
    return [(sector >> (WORD_BITS * w)) & WORD_MASK for w in range(WORDS)]


def words_sector(words):
    sector = 0
    for w, word in enumerate(words):
        sector |= (word & WORD_MASK) << (WORD_BITS * w)
    return sector


def value_units(value, count):
    return [(value >> (UNIT_BITS * u)) & UNIT_MASK for u in range(count)]


def units_value(units):
    value = 0
    for u, unit in enumerate(units):
        value |= (unit & UNIT_MASK) << (UNIT_BITS * u)
    return value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value & WORD_MASK


def fits(difference, bits):
    return sign_extend(difference, bits) == difference & WORD_MASK


# =============================================================================
# Mode sizes and choice
# =============================================================================

def field_differences(mode, words, reference_words):
    if is_base(mode):
        return [(w, (words[w] - words[0]) & WORD_MASK) for w in range(1, WORDS)]
    return [(w, (words[w] - reference_words[w]) & WORD_MASK) for w in range(WORDS)]


def mode_size(mode, sector, reference):
    if mode == RAW:
        return RAW_UNITS
    bits = FIELD_BITS[mode]
    words = sector_words(sector)
    reference_words = sector_words(reference)
    size = MASK_UNITS + (WORD_UNITS if is_base(mode) else 0)
    for _, difference in field_differences(mode, words, reference_words):
        size += bits // UNIT_BITS if fits(difference, bits) else WORD_UNITS
    return size


def coded_sizes(sector, reference):
    return {mode: mode_size(mode, sector, reference) for mode in CODED_MODES}


def choose_mode(sizes, fallback=0):
    # The fallback argument is the N field of the raw-fallback change. The base
    # revision reads it as zero, and N of 0 to 2 gives the same choice because
    # no coded size is 63 or 64.
    best = min(CODED_MODES, key=lambda mode: (sizes[mode], mode))
    limit = min(RAW_UNITS, RAW_UNITS + 1 - fallback)
    if sizes[best] >= limit:
        return RAW, RAW_UNITS
    return best, sizes[best]


def achievable_sizes():
    sizes = {RAW_UNITS}
    for words, fixed in ((WORDS, MASK_UNITS), (WORDS - 1, MASK_UNITS + WORD_UNITS)):
        for bits in (4, 8, 16):
            for fitting in range(words + 1):
                size = fixed + fitting * bits // UNIT_BITS + (words - fitting) * WORD_UNITS
                if size < RAW_UNITS:
                    sizes.add(size)
    return sorted(sizes)


# =============================================================================
# Sector encoder and decoder
# =============================================================================

def encode_sector(sector, reference, fallback=0):
    mode, size = choose_mode(coded_sizes(sector, reference), fallback)
    if mode == RAW:
        return mode, value_units(sector, RAW_UNITS)

    bits = FIELD_BITS[mode]
    words = sector_words(sector)
    reference_words = sector_words(reference)
    mask = 0
    fields = []
    for w, difference in field_differences(mode, words, reference_words):
        if fits(difference, bits):
            fields += value_units(difference, bits // UNIT_BITS)
        else:
            mask |= 1 << w
            fields += value_units(words[w], WORD_UNITS)

    units = value_units(mask, MASK_UNITS)
    if is_base(mode):
        units += value_units(words[0], WORD_UNITS)
    units += fields
    assert len(units) == size
    return mode, units


def decode_sector(mode, units, reference, offset=0):
    # Units past the end of the stream read as zero, like the padding of the
    # last row.
    position = offset

    def take(count):
        nonlocal position
        value = units_value(units[position:position + count])
        position += count
        return value

    if mode == RAW:
        return take(RAW_UNITS), position
    if mode not in FIELD_BITS:
        raise ValueError(f"mode code {mode} is not defined")

    bits = FIELD_BITS[mode]
    reference_words = sector_words(reference)
    mask = take(MASK_UNITS)
    words = [0] * WORDS
    first = 0
    if is_base(mode):
        words[0] = take(WORD_UNITS)
        first = 1

    for w in range(first, WORDS):
        if (mask >> w) & 1:
            words[w] = take(WORD_UNITS)
            continue
        difference = sign_extend(take(bits // UNIT_BITS), bits)
        anchor = words[0] if is_base(mode) else reference_words[w]
        words[w] = (anchor + difference) & WORD_MASK

    return words_sector(words), position


# =============================================================================
# Index record
# =============================================================================

def make_record(start, modes, sizes):
    if not 0 <= start < (1 << START_BITS):
        raise ValueError(f"start {start} does not fit {START_BITS} bits")
    record = start
    for k in range(SECTORS):
        if not 0 <= modes[k] < len(MODE_NAMES):
            raise ValueError(f"mode {modes[k]} is not defined")
        if not 0 <= sizes[k] <= RAW_UNITS:
            raise ValueError(f"size {sizes[k]} is out of range")
        shift = START_BITS + k * (MODE_BITS + SIZE_BITS)
        record |= modes[k] << shift
        record |= sizes[k] << (shift + MODE_BITS)
    return record


def split_record(record):
    start = record & ((1 << START_BITS) - 1)
    modes = []
    sizes = []
    for k in range(SECTORS):
        shift = START_BITS + k * (MODE_BITS + SIZE_BITS)
        modes.append((record >> shift) & ((1 << MODE_BITS) - 1))
        sizes.append((record >> (shift + MODE_BITS)) & ((1 << SIZE_BITS) - 1))
    return start, modes, sizes


# =============================================================================
# Rows and lines
# =============================================================================

def line_count(units):
    return LINES_PER_ROW * -(-units // ROW_UNITS)


def pack_rows(units):
    rows = []
    for first in range(0, len(units), ROW_UNITS):
        rows.append(units_value(units[first:first + ROW_UNITS]))
    return rows


def rows_lines(rows):
    lines = []
    for row in rows:
        lines.append(row & LINE_MASK)
        lines.append(row >> LINE_BITS)
    return lines


def pack_lines(units):
    return rows_lines(pack_rows(units))


def lines_units(lines):
    units = []
    for line in lines:
        units += value_units(line, LINE_BITS // UNIT_BITS)
    return units


# =============================================================================
# Save and restore of a stream
# =============================================================================

@dataclass
class SavedStream:
    units: list
    records: list
    modes: list
    sizes: list
    overflow: bool

    @property
    def groups(self):
        return len(self.records)

    @property
    def unit_count(self):
        return len(self.units)

    @property
    def lines(self):
        return pack_lines(self.units)

    @property
    def line_count(self):
        return line_count(len(self.units))


def save_stream(groups, fallback=0):
    references = [0] * SECTORS
    units = []
    records = []
    modes = []
    sizes = []
    overflow = False

    for number, group in enumerate(groups):
        # Beats past the last stored group are accepted and dropped, so they
        # neither move the offset nor update the references.
        if number >= MAX_GROUPS:
            overflow = True
            continue

        start = len(units)
        group_modes = []
        group_sizes = []
        for k, sector in enumerate(group_sectors(group)):
            mode, payload = encode_sector(sector, references[k], fallback)
            references[k] = sector
            units += payload
            group_modes.append(mode)
            group_sizes.append(len(payload))

        records.append(make_record(start, group_modes, group_sizes))
        modes.append(tuple(group_modes))
        sizes.append(tuple(group_sizes))

    return SavedStream(units, records, modes, sizes, overflow)


def restore_stream(lines, records):
    # Every sector is located by the record's sizes, never by the length of
    # the payload it decodes, so a wrong record gives wrong data silently.
    units = lines_units(lines)
    references = [0] * SECTORS
    groups = []

    for record in records:
        start, modes, sizes = split_record(record)
        offset = start
        sectors = []
        for k in range(SECTORS):
            sector, _ = decode_sector(modes[k], units, references[k], offset)
            offset += sizes[k]
            references[k] = sector
            sectors.append(sector)
        groups.append(sectors_group(sectors))

    return groups
