#!/usr/bin/env python3
# ============================================================================
# pgp_cycle.py : cycle model of the allocator and line path
# ============================================================================

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

from pgp_model import BANKS, CELLS, DIM_LATENCY, LANE_CREDITS, LANES, LINE_TUPLES, bank_of


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# input register, search, transport and join, lane register and FIFO write
FIFO_DELAY   = 1 + DIM_LATENCY + 2 + 2
CREDIT_DELAY = 3
FLUSH_WAIT   = 8
READ_DELAY   = 3     # command register, SRAM access, read data into staging
PROMOTE_AT   = 2


@dataclass
class Settings:
    lane_credits:      int   = LANE_CREDITS
    fifo_delay:        int   = FIFO_DELAY
    credit_delay:      int   = CREDIT_DELAY
    flush_wait:        int   = FLUSH_WAIT
    read_delay:        int   = READ_DELAY
    output_entries:    int   = 2
    reads_first:       bool  = False
    ready_probability: float = 1.0
    promote:           str   = "off"
    loss_limit:        int   = 0
    workload:          str   = "uniform"
    warmup:            int   = 2000


OPTIONS = {
    "reads-first":        {"reads_first": True},
    "fifo12":             {"lane_credits": 12},
    "one-line-output":    {"output_entries": 1},
    "random-ready":       {"ready_probability": 0.5},
    "promote":            {"promote": "most-losses"},
    "promote-lane-order": {"promote": "lane-order"},
    "skew-bank0":         {"workload": "bank0"},
}


def settings_for(options, **overrides):
    settings = Settings()
    for name in options:
        if name not in OPTIONS:
            raise ValueError(f"unknown option {name}")
        settings = replace(settings, **OPTIONS[name])
    return replace(settings, **overrides)


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass
class Results:
    cycles:          int = 0
    tuples_in:       int = 0
    lines_out:       int = 0
    conflicts:       int = 0
    forced_flushes:  int = 0
    input_stalls:    int = 0
    bank_writes:     int = 0
    bank_reads:      int = 0
    grants:          list = field(default_factory=lambda: [0] * LANES)
    longest_losses:  list = field(default_factory=lambda: [0] * LANES)
    latency_total:   list = field(default_factory=lambda: [0] * LANES)
    latency_longest: list = field(default_factory=lambda: [0] * LANES)

    @property
    def tuples_per_cycle(self):
        return self.tuples_in / self.cycles

    @property
    def lines_per_cycle(self):
        return self.lines_out / self.cycles

    def mean_latency(self, lane):
        return self.latency_total[lane] / max(self.grants[lane], 1)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class CycleModel:

    def __init__(self, settings, seed):
        self.settings = settings
        self.random   = random.Random(seed)
        self.cycle    = 0

        # tuple input and lanes
        self.credits      = [settings.lane_credits] * LANES
        self.credit_queue = deque()
        self.in_flight    = deque()
        self.fifos        = [deque() for _ in range(LANES)]
        self.losses       = [0] * LANES
        self.loss_run     = [0] * LANES
        self.beat         = self.new_beat()

        # cells and banks
        self.filling      = [0] * CELLS
        self.full_halves  = [0] * CELLS
        self.flush_queue  = [deque() for _ in range(BANKS)]
        self.flush_waited = [0] * BANKS
        self.words_read   = [0] * BANKS
        self.staging_held = [False] * BANKS
        self.staging_free = [0] * BANKS
        self.staged_at    = [None] * BANKS

        # line picker and output
        self.picker_next  = 0
        self.skid         = 0
        self.line_ready   = True

        self.accepted_total = 0
        self.lines_total    = 0
        self.results = Results()

    def new_beat(self):
        if self.settings.workload == "bank0":
            return [self.random.randrange(CELLS // BANKS) * BANKS for _ in range(LANES)]
        return [self.random.randrange(CELLS) for _ in range(LANES)]

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self, counting):
        now = self.cycle
        stats = self.results

        # credit return
        while self.credit_queue and self.credit_queue[0][0] <= now:
            _, lane = self.credit_queue.popleft()
            self.credits[lane] += 1

        # FIFO write
        while self.in_flight and self.in_flight[0][0] <= now:
            _, accepted, cells = self.in_flight.popleft()
            for lane, cell in enumerate(cells):
                self.fifos[lane].append((cell, accepted))

        # tuple input
        offered = self.settings.workload != "idle"
        if offered and min(self.credits) > 0:
            for lane in range(LANES):
                self.credits[lane] -= 1
            self.in_flight.append((now + self.settings.fifo_delay, now, self.beat))
            self.beat = self.new_beat()
            self.accepted_total += LANES
            if counting:
                stats.tuples_in += LANES
        elif offered and counting:
            stats.input_stalls += 1

        # line output
        lout_ready = self.settings.ready_probability >= 1.0 or \
            self.random.random() < self.settings.ready_probability
        if self.skid and lout_ready:
            self.skid -= 1
            self.lines_total += 1
            if counting:
                stats.lines_out += 1

        # line picker
        if self.line_ready:
            for offset in range(BANKS):
                bank = (self.picker_next + offset) % BANKS
                if self.staged_at[bank] is not None and self.staged_at[bank] <= now:
                    self.staged_at[bank] = None
                    self.staging_held[bank] = False
                    # staging freed here is seen by the allocator in the next cycle
                    self.staging_free[bank] = now + 1
                    self.skid += 1
                    self.picker_next = (bank + 1) % BANKS
                    break
        self.line_ready = self.skid < self.settings.output_entries

        self.allocate(now, counting)
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Allocator
    # ------------------------------------------------------------------------

    def allocate(self, now, counting):
        settings = self.settings
        stats = self.results

        # lane heads by bank
        requests = [[] for _ in range(BANKS)]
        stalled = [False] * BANKS
        for lane in range(LANES):
            if not self.fifos[lane]:
                continue
            cell = self.fifos[lane][0][0]
            bank = bank_of(cell)
            if self.full_halves[cell] == 2:
                stalled[bank] = True
            else:
                requests[bank].append(lane)

        granted = []
        for bank in range(BANKS):
            queue = self.flush_queue[bank]
            can_read = bool(queue) and queue[0][1] <= now and (
                self.words_read[bank] > 0
                or not self.staging_held[bank] and self.staging_free[bank] <= now)
            if not requests[bank] and not can_read:
                continue

            # The wait counts only cycles in which the read could go and a lane took the
            # bank. Counting from the line filling forces reads too early (2.53 a cycle).
            forced = can_read and (settings.reads_first or stalled[bank]
                                   or self.flush_waited[bank] >= settings.flush_wait)
            winner = None
            if requests[bank] and not forced:
                winner = self.arbitrate(requests[bank])
                granted.append((winner, bank))
                self.flush_waited[bank] += can_read

            if winner is None and can_read:
                self.flush_waited[bank] = 0
                self.read_word(bank, now)
                if counting:
                    stats.bank_reads += 1
                    stats.forced_flushes += forced and bool(requests[bank])

            for lane in requests[bank]:
                if lane == winner:
                    continue
                self.losses[lane] += 1
                if settings.loss_limit:
                    self.losses[lane] = min(self.losses[lane], settings.loss_limit)
                self.loss_run[lane] += 1
                if counting:
                    stats.conflicts += 1
                    stats.longest_losses[lane] = max(stats.longest_losses[lane], self.loss_run[lane])

        for lane, bank in granted:
            self.write(lane, bank, now, counting)

    def arbitrate(self, lanes):
        if self.settings.promote != "off":
            promoted = [lane for lane in lanes if self.losses[lane] >= PROMOTE_AT]
            if promoted and self.settings.promote == "most-losses":
                return max(promoted, key=lambda lane: (self.losses[lane], -lane))
            if promoted:
                return promoted[0]
        return lanes[0]

    def write(self, lane, bank, now, counting):
        stats = self.results
        cell, accepted = self.fifos[lane].popleft()
        self.credit_queue.append((now + self.settings.credit_delay, lane))
        self.losses[lane] = 0
        self.loss_run[lane] = 0
        if counting:
            stats.bank_writes += 1
            stats.grants[lane] += 1
            stats.latency_total[lane] += now - accepted
            stats.latency_longest[lane] = max(stats.latency_longest[lane], now - accepted)

        # fill count and flush decision in the same cycle
        self.filling[cell] += 1
        if self.filling[cell] == LINE_TUPLES:
            self.filling[cell] = 0
            self.full_halves[cell] += 1
            self.flush_queue[bank].append((cell, now + 1))

    def read_word(self, bank, now):
        self.staging_held[bank] = True
        self.words_read[bank] += 1
        if self.words_read[bank] < LINE_TUPLES:
            return
        cell, _ = self.flush_queue[bank].popleft()
        self.words_read[bank] = 0
        self.full_halves[cell] -= 1
        self.staged_at[bank] = now + self.settings.read_delay

    # ------------------------------------------------------------------------
    # Checks and set-up
    # ------------------------------------------------------------------------

    def preload(self, lane, cells):
        """Place tuples straight into a lane FIFO, taking their credits."""
        for cell in cells:
            self.credits[lane] -= 1
            self.fifos[lane].append((cell, self.cycle))
            self.accepted_total += 1

    def check(self):
        """Return the broken invariants: credits, FIFO depth, fill state and tuple count."""
        errors = []
        settings = self.settings
        returning = [0] * LANES
        for _, lane in self.credit_queue:
            returning[lane] += 1
        for lane in range(LANES):
            coming = len(self.in_flight)
            held = self.credits[lane] + returning[lane] + coming + len(self.fifos[lane])
            if held != settings.lane_credits:
                errors.append(f"lane {lane}: {held} credits accounted for")
            if len(self.fifos[lane]) + coming > settings.lane_credits:
                errors.append(f"lane {lane}: FIFO holds {len(self.fifos[lane])}")

        for cell in range(CELLS):
            if not 0 <= self.full_halves[cell] <= 2 or not 0 <= self.filling[cell] < LINE_TUPLES:
                errors.append(f"cell {cell}: {self.full_halves[cell]} full halves, {self.filling[cell]} filling")
            if self.full_halves[cell] == 2 and self.filling[cell]:
                errors.append(f"cell {cell}: written with both halves full")

        in_lanes = LANES * len(self.in_flight) + sum(len(fifo) for fifo in self.fifos)
        in_cells = sum(self.filling) + LINE_TUPLES * sum(self.full_halves)
        staged = sum(1 for at in self.staged_at if at is not None)
        in_lines = LINE_TUPLES * (staged + self.skid + self.lines_total)
        if in_lanes + in_cells + in_lines != self.accepted_total:
            errors.append(f"{self.accepted_total} accepted, {in_lanes + in_cells + in_lines} accounted for")
        if self.skid > settings.output_entries:
            errors.append(f"output holds {self.skid} lines")
        return errors

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self, cycles):
        for _ in range(self.settings.warmup):
            self.step(False)
        for _ in range(cycles):
            self.step(True)
        self.results.cycles = cycles
        return self.results


def simulate(cycles, seed, options=(), **overrides):
    return CycleModel(settings_for(options, **overrides), seed).run(cycles)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the allocator and line path.")
    parser.add_argument("--cycles", type=int, default=100000, help="measured cycles after warm-up")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--option", action="append", default=[], choices=sorted(OPTIONS))
    parser.add_argument("--warmup", type=int, default=Settings.warmup)
    parser.add_argument("--ready-probability", type=float)
    parser.add_argument("--loss-limit", type=int, default=0, help="saturation of the loss counters, 0 for none")
    args = parser.parse_args(argv)

    overrides = {"warmup": args.warmup, "loss_limit": args.loss_limit}
    if args.ready_probability is not None:
        overrides["ready_probability"] = args.ready_probability
    results = simulate(args.cycles, args.seed, args.option, **overrides)

    lanes = " ".join(f"{lane:>6}" for lane in range(LANES))
    print(f"{'options':<22} {' '.join(args.option) or 'none'}")
    print(f"{'cycles':<22} {results.cycles}")
    print(f"{'lines per cycle':<22} {results.lines_per_cycle:.4f}")
    print(f"{'conflicts per cycle':<22} {results.conflicts / results.cycles:.4f}")
    print(f"{'bank busy':<22} {(results.bank_writes + results.bank_reads) / (results.cycles * BANKS):.4f}")
    print(f"{'input stall cycles':<22} {results.input_stalls}")
    print(f"{'forced flush reads':<22} {results.forced_flushes}")
    print(f"{'lane':<22} {lanes}")
    print(f"{'grants':<22} " + " ".join(f"{value:>6}" for value in results.grants))
    print(f"{'longest losses':<22} " + " ".join(f"{value:>6}" for value in results.longest_losses))
    print(f"{'mean latency':<22} " + " ".join(f"{results.mean_latency(lane):>6.1f}" for lane in range(LANES)))
    print(f"{'longest latency':<22} " + " ".join(f"{value:>6}" for value in results.latency_longest))
    print(f"FIGURE tuples_per_cycle {results.tuples_per_cycle:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
