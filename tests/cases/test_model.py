# ============================================================================
# test_model.py : tests of the reference and cycle models
# ============================================================================

import bisect
import itertools
import random
import re
from fractions import Fraction
from pathlib import Path

import pytest

import pgp_cycle
import pgp_model as pm
from pgp_cycle import CycleModel, settings_for, simulate

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "pgp_pkg.sv"


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def package_values():
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", PACKAGE.read_text()):
        if value.strip().isdigit():
            values[name] = int(value)
    return values


def allowed_widths(splitters):
    for widths in itertools.product(range(pm.max_width(splitters) + 1), repeat=pm.DIMS):
        if sum(widths) == pm.WIDTH_SUM:
            yield widths


def bank_shares(tables, widths):
    """Exact bank shares for uniform keys, from the key intervals between splitters."""
    span = 1 << pm.KEY_BITS
    fields = []
    for table, width in zip(tables, widths):
        share = {}
        bounds = sorted(set([0, span] + [value for value in table if value < span]))
        for low, high in zip(bounds, bounds[1:]):
            field = pm.interval_index(low, table) >> (pm.INDEX_BITS - width)
            share[field] = share.get(field, 0) + Fraction(high - low, span)
        fields.append(share)

    banks = [Fraction(0)] * pm.BANKS
    for combination in itertools.product(*(share.items() for share in fields)):
        cell = pm.join_cell([field << (pm.INDEX_BITS - width) for (field, _), width
                             in zip(combination, widths)], widths)
        weight = Fraction(1)
        for _, probability in combination:
            weight *= probability
        banks[pm.bank_of(cell)] += weight
    return banks


def equal_interval_table(splitters):
    span = 1 << pm.KEY_BITS
    values = [(j + 1) * span // (splitters + 1) for j in range(splitters)]
    return pm.table_from_sorted(values, splitters)


def random_tuple(rng, row_id):
    return pm.pack_tuple([rng.randrange(1 << pm.KEY_BITS) for _ in range(pm.DIMS)], row_id)


# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

def test_sizes_match_package():
    values = package_values()
    for name in ("SPLITTERS", "LEVELS", "KEY_BITS", "INDEX_BITS", "DIM_LATENCY", "LANES", "DIMS",
                 "TUPLE_BITS", "ROWID_BITS", "CELL_BITS", "LANE_CREDITS", "BANKS", "ROWS", "SLOTS"):
        assert getattr(pm, name) == values[name], name
    assert pm.max_width(pm.SPLITTERS) == (6 if values["SPLITTERS"] == 63 else 5)


# ----------------------------------------------------------------------------
# Interval index
# ----------------------------------------------------------------------------

def test_reset_values():
    assert pm.reset_splitter(0) == 0x800000
    assert pm.reset_splitter(1) == 0x400000
    assert pm.reset_splitter(2) == 0xC00000
    assert pm.reset_splitter(31) == 0x040000
    assert pm.reset_splitter(62) == 63 << 18
    assert len(pm.reset_table(40)) == 40


def test_full_tree_gives_rank():
    rng = random.Random(7)
    values = sorted(rng.sample(range(1 << pm.KEY_BITS), 63))
    table = pm.table_from_sorted(values)
    keys = [rng.randrange(1 << pm.KEY_BITS) for _ in range(2000)]
    keys += [v + delta for v in values for delta in (-1, 0, 1)]
    keys += [0, pm.KEY_MASK]
    for key in keys:
        assert pm.interval_index(key, table) == bisect.bisect_right(values, key)


def test_unstored_splitter_compares_larger():
    table = pm.reset_table(31)
    assert pm.interval_index(pm.KEY_MASK, table) == 0b111110
    assert pm.interval_index(pm.KEY_MASK, pm.reset_table(63)) == 0b111111
    assert pm.interval_index(0, pm.reset_table(63)) == 0


@pytest.mark.parametrize("splitters", range(31, 64))
def test_reset_index_follows_key_bits(splitters):
    table = pm.reset_table(splitters)
    rng = random.Random(splitters)
    keys = [top << 18 for top in range(64)] + [((top + 1) << 18) - 1 for top in range(64)]
    keys += [rng.randrange(1 << pm.KEY_BITS) for _ in range(300)]
    width = pm.max_width(splitters)
    for key in keys:
        index = pm.interval_index(key, table)
        assert index >> (pm.INDEX_BITS - width) == key >> (pm.KEY_BITS - width)
        stored = pm.table_index(5, key >> 19) < splitters
        assert index == (key >> 18 if stored else (key >> 19) << 1)


# ----------------------------------------------------------------------------
# Spread over banks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("splitters", [63, 40, 31])
def test_reset_spread_even_for_allowed_widths(splitters):
    tables = [pm.reset_table(splitters)] * pm.DIMS
    checked = 0
    for widths in allowed_widths(splitters):
        assert bank_shares(tables, widths) == [Fraction(1, pm.BANKS)] * pm.BANKS, widths
        checked += 1
    assert checked == (149 if splitters == 63 else 125)


def test_equal_intervals_crowd_bank0():
    tables = [equal_interval_table(40)] * pm.DIMS
    shares = bank_shares(tables, (2, 2, 2, 2))
    assert float(shares[0]) == pytest.approx(384 / 1681, abs=1e-6)
    assert shares != [Fraction(1, pm.BANKS)] * pm.BANKS


def test_refusal_keeps_four_bank_widths_out():
    tables = [pm.reset_table(31)] * pm.DIMS
    shares = bank_shares(tables, (6, 2, 0, 0))
    assert sum(1 for share in shares if share) == 4

    block = pm.Slice(31)
    block.write(pm.ADDRESS_WIDTHS, pm.encode_widths((6, 2, 0, 0)))
    assert block.read(pm.ADDRESS_WIDTHS) == pm.WIDTHS_RESET
    assert block.read(pm.ADDRESS_STATUS) & pm.STATUS_WIDTH_ERROR

    block = pm.Slice(63)
    block.write(pm.ADDRESS_WIDTHS, pm.encode_widths((6, 2, 0, 0)))
    assert block.read(pm.ADDRESS_WIDTHS) == 0x0026
    assert bank_shares([pm.reset_table(63)] * pm.DIMS, (6, 2, 0, 0)) == [Fraction(1, 8)] * 8


@pytest.mark.parametrize("splitters, widths", [(63, (2, 2, 2, 2)), (40, (5, 1, 1, 1)), (31, (1, 2, 5, 0))])
def test_random_keys_spread(splitters, widths):
    block = pm.Slice(splitters)
    block.write(pm.ADDRESS_WIDTHS, pm.encode_widths(widths))
    assert block.read(pm.ADDRESS_WIDTHS) == pm.encode_widths(widths)
    rng = random.Random(splitters)
    counts = [0] * pm.BANKS
    for row_id in range(16000):
        counts[pm.bank_of(block.cell_of(random_tuple(rng, row_id)))] += 1
    assert all(1800 <= count <= 2200 for count in counts), counts


# ----------------------------------------------------------------------------
# Cell number and registers
# ----------------------------------------------------------------------------

def test_join_places_dimension0_low():
    indices = (0b101010, 0b010101, 0b111000, 0b000111)
    assert pm.join_cell(indices, (2, 2, 2, 2)) == 0b00_11_01_10
    assert pm.join_cell(indices, (6, 2, 0, 0)) == 0b01_101010
    assert pm.join_cell(indices, (0, 0, 3, 5)) == 0b00011_111
    assert pm.join_cell(indices, (1, 1, 1, 5)) == 0b00011_1_0_1


def test_bank_row_and_address():
    assert (pm.bank_of(0xB5), pm.row_of(0xB5)) == (5, 0x16)
    assert pm.sram_address(0xB5, 6) == (0x16 << 3) | 6


@pytest.mark.parametrize("splitters", [63, 40, 31])
def test_widths_refused(splitters):
    block = pm.Slice(splitters)
    limit = pm.max_width(splitters)
    refused = [0x1111, 0x3333, 0x0000, 0x2223, pm.encode_widths((8, 0, 0, 0))]
    refused.append(pm.encode_widths((limit + 1, 8 - limit - 1, 0, 0)))
    refused.append(pm.encode_widths((0, 0, 0, 8)))
    for value in refused:
        block.write(pm.ADDRESS_STATUS, pm.STATUS_WIDTH_ERROR)
        assert not block.read(pm.ADDRESS_STATUS) & pm.STATUS_WIDTH_ERROR
        block.write(pm.ADDRESS_WIDTHS, value)
        assert block.read(pm.ADDRESS_WIDTHS) == pm.WIDTHS_RESET, hex(value)
        assert block.read(pm.ADDRESS_STATUS) & pm.STATUS_WIDTH_ERROR, hex(value)

    block.write(pm.ADDRESS_WIDTHS, 0xABCD_1232)
    assert block.read(pm.ADDRESS_WIDTHS) == 0x1232
    block.write(pm.ADDRESS_WIDTHS, pm.encode_widths((limit, 8 - limit, 0, 0)))
    assert block.read(pm.ADDRESS_WIDTHS) == pm.encode_widths((limit, 8 - limit, 0, 0))


def test_widths_rule():
    assert pm.widths_allowed((6, 2, 0, 0), 63)
    assert not pm.widths_allowed((6, 2, 0, 0), 62)
    assert not pm.widths_allowed((2, 2, 2, 1), 63)
    with pytest.raises(ValueError):
        pm.max_width(30)


def test_splitter_registers():
    block = pm.Slice(40)
    assert block.read(pm.ADDRESS_ID) == 0x5047_0100 + 40
    assert block.read(pm.splitter_address(2, 5)) == pm.reset_splitter(5)
    block.write(pm.splitter_address(2, 5) + 3, 0xFF12_3456)
    assert block.read(pm.splitter_address(2, 5)) == 0x12_3456
    assert block.read(pm.splitter_address(1, 5)) == pm.reset_splitter(5)
    for n in (40, 62, 63):
        block.write(pm.splitter_address(0, n), 0x1234)
        assert block.read(pm.splitter_address(0, n)) == 0
    assert block.read(0x001C) == 0
    assert block.read(pm.ADDRESS_CONTROL) == 0
    block.reset()
    assert block.read(pm.splitter_address(2, 5)) == pm.reset_splitter(5)


# ----------------------------------------------------------------------------
# Lines and drain
# ----------------------------------------------------------------------------

def test_tuple_format():
    value = pm.pack_tuple((1, 2, 3, 0xFFFFFF), 0xDEADBEEF)
    assert value == (0xDEADBEEF << 96) | (0xFFFFFF << 72) | (3 << 48) | (2 << 24) | 1
    assert pm.tuple_keys(value) == (1, 2, 3, 0xFFFFFF)
    assert pm.tuple_row_id(value) == 0xDEADBEEF
    assert pm.unpack_words(pm.pack_words([value, None, 5, 6]), 4) == [value, 0, 5, 6]


def test_lines_halves_and_drain():
    block = pm.Slice()
    keys = (0x123456, 0x654321, 0xABCDEF, 0x0F0F0F)
    cell = block.cell_of(pm.pack_tuple(keys, 0))
    tuples = [pm.pack_tuple(keys, row_id) for row_id in range(11)]

    lines = []
    for value in tuples:
        lines += block.accept(value)
    assert [line.tuples for line in lines] == [tuple(tuples[0:4]), tuple(tuples[4:8])]
    assert all(line.keep == 0xF and line.cell == cell for line in lines)
    assert block.buffers.next_slot(cell) == 3
    assert not block.read(pm.ADDRESS_STATUS) & pm.STATUS_EMPTY

    drained = block.write(pm.ADDRESS_CONTROL, 1)
    assert [(line.cell, line.tuples, line.keep) for line in drained] == [(cell, tuple(tuples[8:11]), 0x7)]
    assert block.read(pm.ADDRESS_LINES) == 3
    assert block.read(pm.ADDRESS_TUPLES) == 11
    assert block.read(pm.ADDRESS_STATUS) == pm.STATUS_EMPTY | pm.STATUS_DRAIN_DONE
    block.write(pm.ADDRESS_STATUS, pm.STATUS_DRAIN_DONE)
    assert block.read(pm.ADDRESS_STATUS) == pm.STATUS_EMPTY
    assert block.buffers.next_slot(cell) == 0


def test_drain_of_second_half():
    buffers = pm.CellBuffers()
    for value in range(6):
        buffers.write(0x41, value)
    assert buffers.next_slot(0x41) == 6
    assert [(line.tuples, line.keep) for line in buffers.drain()] == [((4, 5), 0x3)]
    assert buffers.held() == 0


def test_beat_keep_and_counters():
    block = pm.Slice()
    rng = random.Random(3)
    data = pm.pack_words([random_tuple(rng, t) for t in range(4)])
    assert block.accept_beat(data, 0) == []
    block.accept_beat(data, 0b1010)
    assert block.read(pm.ADDRESS_TUPLES) == 2
    assert block.buffers.held() == 2


def test_line_checker_accepts_lane_interleave_and_flags_faults():
    checker = pm.LineChecker()
    for lane, value in [(0, 10), (1, 20), (0, 11), (1, 21)]:
        checker.expect(lane, 7, value)
    checker.observe(7, (20, 10, 21, 11), 0xF)
    assert checker.errors == [] and checker.outstanding() == 0

    checker = pm.LineChecker()
    for lane, value in [(0, 10), (0, 11), (1, 20), (1, 21)]:
        checker.expect(lane, 7, value)
    checker.observe(7, (11, 10, 20, 21), 0xF)
    checker.observe(7, (1,), 0x3)
    checker.observe(7, (1,), 0x1)
    assert len(checker.errors) == 5
    assert checker.outstanding() == 1


def test_model_stream_passes_checker():
    block = pm.Slice()
    checker = pm.LineChecker()
    rng = random.Random(11)
    lines = []
    for beat in range(500):
        values = [random_tuple(rng, 4 * beat + lane) for lane in range(pm.LANES)]
        for lane, value in enumerate(values):
            checker.expect(lane, block.cell_of(value), value)
        lines += block.accept_beat(pm.pack_words(values), 0xF)
    for line in lines:
        checker.observe(line.cell, line.tuples, line.keep)
    for line in block.drain():
        checker.observe(line.cell, line.tuples, line.keep, draining=True)
    assert checker.errors == []
    assert checker.outstanding() == 0
    assert block.buffers.held() == 0


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

def test_uniform_throughput():
    results = simulate(20000, 1)
    assert results.tuples_per_cycle >= 2.5
    assert results.tuples_per_cycle == pytest.approx(2.8, abs=0.1)
    assert results.lines_per_cycle * pm.LINE_TUPLES == pytest.approx(results.tuples_per_cycle, abs=0.01)


@pytest.mark.parametrize("options", [(), ("random-ready",), ("reads-first",), ("one-line-output",),
                                     ("skew-bank0", "promote"), ("skew-bank0", "promote-lane-order")])
def test_cycle_invariants(options):
    model = CycleModel(settings_for(options, warmup=0), 5)
    for _ in range(3000):
        model.step(True)
        assert model.check() == []


def test_check_catches_lost_tuple():
    model = CycleModel(settings_for((), warmup=0), 5)
    for _ in range(300):
        model.step(True)
    lane = max(range(pm.LANES), key=lambda t: len(model.fifos[t]))
    model.fifos[lane].pop()
    assert model.check()


def test_comparison_points_fall_short():
    base = simulate(8000, 2).tuples_per_cycle
    assert simulate(8000, 2, ("reads-first",)).tuples_per_cycle < 2.0
    assert simulate(8000, 2, ("fifo12",)).tuples_per_cycle < base - 0.2
    assert simulate(8000, 2, ("one-line-output",)).tuples_per_cycle <= 2.0 + 1e-9


def contention(options):
    """Four full lanes on bank 0, no input; returns the cycle of each lane's first grant."""
    model = CycleModel(settings_for(options, workload="idle", warmup=0), 1)
    for lane in range(pm.LANES):
        model.preload(lane, [((16 * lane + entry) % 32) * pm.BANKS for entry in range(16)])
    first = [None] * pm.LANES
    for cycle in range(100):
        before = list(model.results.grants)
        model.step(True)
        for lane in range(pm.LANES):
            if first[lane] is None and model.results.grants[lane] > before[lane]:
                first[lane] = cycle
    assert model.check() == []
    return first, model.results.longest_losses


def test_contention_fixed_order_starves_lane3():
    first, losses = contention(())
    assert first == [0, 16, 32, 48]
    assert losses[3] == 48


def test_contention_promotion_serves_every_lane():
    first, losses = contention(("promote",))
    assert max(first) <= 5
    assert max(losses) <= 4


def test_contention_lane_order_promotion_starves_lane3():
    first, losses = contention(("promote-lane-order",))
    assert max(first[:3]) <= 3
    assert first[3] >= 40


def test_skewed_traffic():
    fixed = simulate(10000, 3, ("skew-bank0",))
    promoted = simulate(10000, 3, ("skew-bank0", "promote"))
    naive = simulate(10000, 3, ("skew-bank0", "promote-lane-order"))

    assert fixed.longest_losses[3] >= 40
    assert fixed.mean_latency(3) > 2.5 * fixed.mean_latency(0)
    assert max(promoted.longest_losses) <= 12
    assert promoted.mean_latency(3) < 0.8 * fixed.mean_latency(3)
    assert naive.longest_losses[3] >= 40


def test_forced_flush_ahead_of_promoted_lane():
    model = CycleModel(settings_for(("promote",), workload="idle", warmup=0), 1)
    cell = 0x10
    model.full_halves[cell] = 1
    model.flush_queue[0].append((cell, 0))
    model.flush_waited[0] = pgp_cycle.FLUSH_WAIT
    model.preload(3, [0x20])
    model.losses[3] = 5
    model.step(True)
    assert model.words_read[0] == 1
    assert model.results.grants[3] == 0
    assert model.losses[3] == 6


def test_command_line(capsys):
    assert pgp_cycle.main(["--cycles", "2000", "--seed", "4", "--warmup", "500"]) == 0
    lines = capsys.readouterr().out.splitlines()
    figures = [line for line in lines if line.startswith("FIGURE")]
    assert len(figures) == 1
    assert re.fullmatch(r"FIGURE tuples_per_cycle \d+\.\d{4}", figures[0])
