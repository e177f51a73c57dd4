import copy

END = 0xFFFF_FFFF
SLICES = 8
ROWS = 512
TABLE_ENTRIES = 256
ROW_WORDS = 512
ROW_INDICES = 2048
ROW_BASE_MAX = 0xFFFF_E000

COLUMN_TABLE = 0
ROW_INDEX = 1
VISITED = 2
RESERVED = 3

PACKET_BEATS = {COLUMN_TABLE: 64, ROW_INDEX: 128, VISITED: 2}

# ERROR register bits
FR_ORDER = 1 << 0
FR_LAST = 1 << 1
TL_TARGET = 1 << 2
TL_LENGTH = 1 << 3
SLICE_ERROR = 1 << 4

ALL_ROWS = (1 << ROWS) - 1


def vertex(row_base, row, slice_index):
    return row_base + 8 * row + slice_index


def column_entry(column_id, pointer, count):
    return column_id | (pointer << 32) | (count << 43)


def split_column_entry(entry):
    return entry & END, (entry >> 32) & 0x7FF, (entry >> 43) & 0xFFF


def pack_lanes(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= value << (width * position)
    return word


class SliceState:
    def __init__(self):
        self.table = [None] * TABLE_ENTRIES      # 64-bit entries, None until loaded
        self.row_words = [None] * ROW_WORDS      # 64-bit words, None until loaded
        self.visited = 0                         # None once a level leaves it undefined

    def columns(self):
        found = []
        for index in range(TABLE_ENTRIES):
            entry = self.table[index]
            if entry is None:
                raise ValueError("level reads column table entry %d before it was loaded" % index)
            column_id, pointer, count = split_column_entry(entry)
            if column_id == END:
                break
            found.append((column_id, pointer, count))
        ids = [column[0] for column in found]
        if any(later <= earlier for earlier, later in zip(ids, ids[1:])):
            raise ValueError("column table is not strictly ascending")
        return found

    def row_index(self, index):
        word = self.row_words[index // 4]
        if word is None:
            raise ValueError("level reads row index %d before it was loaded" % index)
        field = (word >> (16 * (index % 4))) & 0xFFFF
        if field >> 9:
            raise ValueError("row index %d has bits 15:9 set" % index)
        return field


class LevelResult:
    def __init__(self, beats, products, error_columns, errors, defined):
        self.beats = beats                  # [(vertex, parent)], ascending, END not included
        self.products = products            # products entering each slice's sort network
        self.error_columns = error_columns  # matched columns that gave no product, per slice
        self.errors = errors                # ERROR bits that the level sets
        self.defined = defined              # False when the frontier order makes parents undefined


class Engine:
    def __init__(self):
        self.slices = [SliceState() for _ in range(SLICES)]
        self.errors = 0

    def snapshot(self):
        return copy.deepcopy(self)

    # TILE LOAD

    # beats are (tdest, tuser, data), and only the first beat's tdest and tuser count
    def load_packet(self, beats):
        target_slice, target = beats[0][0], beats[0][1]
        if target == RESERVED:
            self.errors |= TL_TARGET
            return
        state = self.slices[target_slice]
        limit = PACKET_BEATS[target]
        if len(beats) > limit:
            self.errors |= TL_LENGTH
        for number, (_, _, data) in enumerate(beats[:limit]):
            if target == COLUMN_TABLE:
                for k in range(4):
                    state.table[4 * number + k] = (data >> (64 * k)) & ((1 << 64) - 1)
            elif target == ROW_INDEX:
                for m in range(4):
                    state.row_words[4 * number + m] = (data >> (64 * m)) & ((1 << 64) - 1)
            elif state.visited is not None or len(beats) >= 2:
                # an undefined bitmap becomes defined only when both halves are loaded
                half = number * 256
                kept = state.visited if state.visited is not None else 0
                kept &= ~(((1 << 256) - 1) << half)
                state.visited = kept | (data << half)

    def clear(self):
        for state in self.slices:
            state.visited = 0

    def lite_reset(self):
        self.errors = 0

    # ONE LEVEL

    # frontier is [(id, tlast)] up to and including the END ID
    def level(self, frontier, row_base):
        errors = 0
        ids = []
        for vertex_id, last in frontier:
            if last != (vertex_id == END):
                errors |= FR_LAST
            if vertex_id == END:
                break
            ids.append(vertex_id)
        else:
            raise ValueError("frontier has no END")
        defined = all(later > earlier for earlier, later in zip(ids, ids[1:]))
        if not defined:
            errors |= FR_ORDER

        found = []
        products = [0] * SLICES
        error_columns = [0] * SLICES
        for slice_index, state in enumerate(self.slices):
            if not defined:
                state.visited = None
                continue
            if state.visited is None:
                raise ValueError("slice %d visited bitmap is undefined" % slice_index)
            table = {column_id: (pointer, count) for column_id, pointer, count in state.columns()}
            parents = {}
            for frontier_id in ids:
                if frontier_id not in table:
                    continue
                pointer, count = table[frontier_id]
                if count == 0 or pointer + count > ROW_INDICES:
                    errors |= SLICE_ERROR
                    error_columns[slice_index] += 1
                    continue
                products[slice_index] += count
                for index in range(pointer, pointer + count):
                    row = state.row_index(index)
                    if (state.visited >> row) & 1 or row in parents:
                        continue
                    parents[row] = frontier_id
            for row, parent in parents.items():
                state.visited |= 1 << row
                found.append((vertex(row_base, row, slice_index), parent))
        found.sort()
        self.errors |= errors
        if not defined:
            return LevelResult(None, None, None, errors, False)
        return LevelResult(found, products, error_columns, errors, True)


# PACKET BUILDERS

# The END entry points at row indices 0 to 3 and the padding after it has bits 54:0 set, so that a slice
# that matched END against END would make products with parent END.
END_ENTRY = column_entry(END, 0, 4)
PAD_ENTRY = column_entry(END, 0x7FF, 0xFFF)


def table_beats(slice_index, entries, beats=None):
    words = list(entries)
    if len(words) < TABLE_ENTRIES:
        words.append(END_ENTRY)
    while len(words) % 4:
        words.append(PAD_ENTRY)
    count = len(words) // 4 if beats is None else beats
    while len(words) < 4 * count:
        words.append(PAD_ENTRY)
    return [(slice_index, COLUMN_TABLE, pack_lanes(words[4 * b:4 * b + 4], 64)) for b in range(count)]


def row_index_beats(slice_index, rows):
    fields = list(rows)
    while len(fields) % 16:
        fields.append(0)
    words = [pack_lanes(fields[4 * w:4 * w + 4], 16) for w in range(len(fields) // 4)]
    return [(slice_index, ROW_INDEX, pack_lanes(words[4 * b:4 * b + 4], 64)) for b in range(len(words) // 4)]


def visited_beats(slice_index, bitmap):
    return [(slice_index, VISITED, bitmap & ((1 << 256) - 1)), (slice_index, VISITED, bitmap >> 256)]
