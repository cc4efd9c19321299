# ============================================================================
# pgp_model.py : functional reference model of the slice
# ============================================================================

from collections import deque
from dataclasses import dataclass


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

SPLITTERS    = 63
LEVELS       = 6
DIM_LATENCY  = 9
KEY_BITS     = 24
INDEX_BITS   = 6
DIMS         = 4
LANES        = 4
TUPLE_BITS   = 128
ROWID_BITS   = 32
CELL_BITS    = 8
LANE_CREDITS = 16
BANKS        = 8
ROWS         = 32
SLOTS        = 8
LINE_TUPLES  = 4

TABLE_ENTRIES = (1 << LEVELS) - 1
CELLS         = 1 << CELL_BITS
KEY_MASK      = (1 << KEY_BITS) - 1
TUPLE_MASK    = (1 << TUPLE_BITS) - 1
WIDTH_SUM     = CELL_BITS

MIN_SPLITTERS = 31
MAX_SPLITTERS = TABLE_ENTRIES


def max_width(splitters=SPLITTERS):
    check_splitters(splitters)
    return 6 if splitters == MAX_SPLITTERS else 5


def check_splitters(splitters):
    if not MIN_SPLITTERS <= splitters <= MAX_SPLITTERS:
        raise ValueError(f"SPLITTERS {splitters} outside {MIN_SPLITTERS} to {MAX_SPLITTERS}")


# ----------------------------------------------------------------------------
# Interval index
# ----------------------------------------------------------------------------

def table_index(level, position):
    return (1 << level) - 1 + position


def level_and_position(n):
    level = (n + 1).bit_length() - 1
    return level, n - table_index(level, 0)


def reset_splitter(n):
    level, position = level_and_position(n)
    return (2 * position + 1) << (KEY_BITS - 1 - level)


def reset_table(splitters=SPLITTERS):
    check_splitters(splitters)
    return [reset_splitter(n) for n in range(splitters)]


def table_from_sorted(values, splitters=SPLITTERS):
    """Place ascending splitters in the heap table by an in-order walk of the stored nodes."""
    check_splitters(splitters)
    if len(values) != splitters:
        raise ValueError(f"{len(values)} splitters given for a table of {splitters}")
    table = [0] * splitters
    order = iter(values)

    def walk(n):
        if n >= splitters:
            return
        walk(2 * n + 1)
        table[n] = next(order)
        walk(2 * n + 2)

    walk(0)
    return table


def interval_index(key, table):
    """Six-level search; a table index beyond the stored table compares larger than every key."""
    position = 0
    for level in range(LEVELS):
        n = table_index(level, position)
        bit = 1 if n < len(table) and key >= table[n] else 0
        position = 2 * position + bit
    return position


# ----------------------------------------------------------------------------
# Cell number
# ----------------------------------------------------------------------------

def decode_widths(value):
    return tuple((value >> (4 * d)) & 0xF for d in range(DIMS))


def encode_widths(widths):
    value = 0
    for d, width in enumerate(widths):
        value |= (width & 0xF) << (4 * d)
    return value


def widths_allowed(widths, splitters=SPLITTERS):
    return sum(widths) == WIDTH_SUM and max(widths) <= max_width(splitters)


def join_cell(indices, widths):
    cell = 0
    shift = 0
    for d in range(DIMS):
        field = indices[d] >> (INDEX_BITS - widths[d])
        cell |= field << shift
        shift += widths[d]
    return cell


# ----------------------------------------------------------------------------
# Bank, row and slot
# ----------------------------------------------------------------------------

def bank_of(cell):
    return cell & (BANKS - 1)


def row_of(cell):
    return cell >> 3


def sram_address(cell, slot):
    return (row_of(cell) << 3) | slot


# ----------------------------------------------------------------------------
# Tuples, beats and lines
# ----------------------------------------------------------------------------

def pack_tuple(keys, row_id):
    value = (row_id & 0xFFFF_FFFF) << (DIMS * KEY_BITS)
    for d, key in enumerate(keys):
        value |= (key & KEY_MASK) << (KEY_BITS * d)
    return value


def tuple_keys(value):
    return tuple((value >> (KEY_BITS * d)) & KEY_MASK for d in range(DIMS))


def tuple_row_id(value):
    return value >> (DIMS * KEY_BITS)


def pack_words(values):
    data = 0
    for k, value in enumerate(values):
        if value is not None:
            data |= (value & TUPLE_MASK) << (TUPLE_BITS * k)
    return data


def unpack_words(data, count=LINE_TUPLES):
    return [(data >> (TUPLE_BITS * k)) & TUPLE_MASK for k in range(count)]


def keep_mask(count):
    return (1 << count) - 1


@dataclass(frozen=True)
class Line:
    cell:   int
    tuples: tuple

    @property
    def keep(self):
        return keep_mask(len(self.tuples))

    @property
    def data(self):
        return pack_words(self.tuples)


# ----------------------------------------------------------------------------
# Cell buffers
# ----------------------------------------------------------------------------

class CellBuffers:
    """Fill state of the 256 cells, in the order tuples are written to their banks."""

    def __init__(self):
        self.written = [0] * CELLS
        self.words   = [{} for _ in range(CELLS)]

    def next_slot(self, cell):
        return self.written[cell] % SLOTS

    def write(self, cell, value):
        slot = self.next_slot(cell)
        self.words[cell][slot] = value
        self.written[cell] += 1
        if self.written[cell] % LINE_TUPLES:
            return None
        half = slot - slot % LINE_TUPLES
        return Line(cell, tuple(self.words[cell].pop(half + k) for k in range(LINE_TUPLES)))

    def held(self):
        return sum(len(words) for words in self.words)

    def drain(self):
        lines = []
        for cell in range(CELLS):
            count = self.written[cell] % LINE_TUPLES
            if count:
                half = self.next_slot(cell) - count
                lines.append(Line(cell, tuple(self.words[cell].pop(half + k) for k in range(count))))
            self.written[cell] = 0
        return lines


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID        = 0x0000
ADDRESS_CONTROL   = 0x0004
ADDRESS_WIDTHS    = 0x0008
ADDRESS_STATUS    = 0x000C
ADDRESS_TUPLES    = 0x0010
ADDRESS_LINES     = 0x0014
ADDRESS_CONFLICTS = 0x0018
ADDRESS_SPLITTER  = 0x1000

ID_BASE      = 0x5047_0100
WIDTHS_RESET = 0x2222

STATUS_EMPTY       = 1 << 0
STATUS_DRAINING    = 1 << 1
STATUS_DRAIN_DONE  = 1 << 2
STATUS_WIDTH_ERROR = 1 << 3

COUNTER_MASK = 0xFFFF_FFFF


def splitter_address(dim, n):
    return ADDRESS_SPLITTER + 0x100 * dim + 4 * n


class Slice:
    """Untimed slice: registers, search, join and cell buffers, with writes in lane order."""

    def __init__(self, splitters=SPLITTERS):
        check_splitters(splitters)
        self.splitters = splitters
        self.reset()

    def reset(self):
        self.tables      = [reset_table(self.splitters) for _ in range(DIMS)]
        self.widths      = WIDTHS_RESET
        self.drain_done  = False
        self.width_error = False
        self.tuples      = 0
        self.lines       = 0
        self.buffers     = CellBuffers()

    # register access
    def read(self, address):
        address &= 0xFFFC
        if address == ADDRESS_ID:
            return ID_BASE + self.splitters
        if address == ADDRESS_WIDTHS:
            return self.widths
        if address == ADDRESS_STATUS:
            status = 0
            if self.buffers.held() == 0:
                status |= STATUS_EMPTY
            if self.drain_done:
                status |= STATUS_DRAIN_DONE
            if self.width_error:
                status |= STATUS_WIDTH_ERROR
            return status
        if address == ADDRESS_TUPLES:
            return self.tuples & COUNTER_MASK
        if address == ADDRESS_LINES:
            return self.lines & COUNTER_MASK
        splitter = self.splitter_slot(address)
        if splitter is not None:
            dim, n = splitter
            return self.tables[dim][n]
        return 0

    def write(self, address, data):
        """Carry out a register write; returns the lines that a drain sends."""
        address &= 0xFFFC
        data &= 0xFFFF_FFFF
        if address == ADDRESS_CONTROL and data & 1:
            return self.drain()
        if address == ADDRESS_WIDTHS:
            value = data & 0xFFFF
            if widths_allowed(decode_widths(value), self.splitters):
                self.widths = value
            else:
                self.width_error = True
        elif address == ADDRESS_STATUS:
            if data & STATUS_DRAIN_DONE:
                self.drain_done = False
            if data & STATUS_WIDTH_ERROR:
                self.width_error = False
        else:
            splitter = self.splitter_slot(address)
            if splitter is not None:
                dim, n = splitter
                self.tables[dim][n] = data & KEY_MASK
        return []

    def splitter_slot(self, address):
        if not ADDRESS_SPLITTER <= address < splitter_address(DIMS, 0):
            return None
        dim = (address - ADDRESS_SPLITTER) >> 8
        n = (address >> 2) & 0x3F
        if n >= self.splitters or n == TABLE_ENTRIES:
            return None
        return dim, n

    # tuple path
    def indices(self, value):
        return tuple(interval_index(key, self.tables[d]) for d, key in enumerate(tuple_keys(value)))

    def cell_of(self, value):
        return join_cell(self.indices(value), decode_widths(self.widths))

    def accept(self, value):
        self.tuples += 1
        line = self.buffers.write(self.cell_of(value), value)
        if line is None:
            return []
        self.lines += 1
        return [line]

    def accept_beat(self, data, keep):
        lines = []
        for lane, value in enumerate(unpack_words(data, LANES)):
            if keep >> lane & 1:
                lines += self.accept(value)
        return lines

    def drain(self):
        lines = self.buffers.drain()
        self.lines += len(lines)
        self.drain_done = True
        return lines


# ----------------------------------------------------------------------------
# Line checker
# ----------------------------------------------------------------------------

class LineChecker:
    """Checks observed lines against accepted tuples, with the ordering freedom across lanes."""

    def __init__(self):
        self.expected = [[deque() for _ in range(LANES)] for _ in range(CELLS)]
        self.errors   = []

    def expect(self, lane, cell, value):
        self.expected[cell][lane].append(value)

    def observe(self, cell, tuples, keep, draining=False):
        count = len(tuples)
        if keep != keep_mask(count) or not 1 <= count <= LINE_TUPLES:
            self.errors.append(f"cell {cell}: keep {keep:#x} with {count} tuples")
        elif count < LINE_TUPLES and not draining:
            self.errors.append(f"cell {cell}: partial line outside a drain")
        for value in tuples:
            lanes = self.expected[cell]
            lane = next((t for t in range(LANES) if lanes[t] and lanes[t][0] == value), None)
            if lane is None:
                self.errors.append(f"cell {cell}: unexpected tuple {value:#034x}")
            else:
                lanes[lane].popleft()

    def outstanding(self):
        return sum(len(queue) for lanes in self.expected for queue in lanes)
