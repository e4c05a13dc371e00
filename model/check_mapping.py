#!/usr/bin/env python3
"""Exhaustive checks of the bank mapping and the issue order.

Distance measure of the order check: for every position i and pass p, the
issue cycle (0 to 31, counted from the first issue cycle of its own pass) of
the butterfly that writes i in pass p, minus the issue cycle of the butterfly
that reads i in pass p + 1. A value may be written at most 16 cycles after
it is read, so the largest distance over all positions must be 16 or less.

Load slot check: the transform's result writes take a bank's port 0 ahead of
the load queue, so a run of writes to one bank holds the load path once that
bank's queue reaches its credit limit. The reader pipeline, the load register,
the credit counts and the bank queues are stepped cycle by cycle, as in
dpe_reader, dpe_seq, dpe_xbar and dpe_bank, against the write schedule of two
bins' transforms. The last bin's load starts at every cycle of one bin's
transform, with words back to back up to word 120 and the source free to skip
up to two ready cycles before each of the last eight words. The delay is counted from
the cycle in which the last word is taken to the cycle of load_closing, after
which the slot is no longer the load slot. The unload's gather reads are left
out, because a bank serves a queued load write before any of them.
"""

import argparse
import sys

from dpe_model import CHANNELS, PASSES, POINTS, butterfly_positions

LIMIT = 16
HOLD_LIMIT = 17
CLOSE_LIMIT = 14
PASS_GAP = 10
BIN_CYCLES = 4 * (6 * (32 + PASS_GAP) + 32)
FREE_WORDS = 8
SKIPS = 2


def bank(i, c):
    bit = lambda value, n: (value >> n) & 1
    parity = bin(i).count("1") & 1
    return (bit(i, 5) ^ bit(c, 0)) << 2 | (bit(i, 6) ^ bit(c, 1)) << 1 | parity


def row(i):
    return (i >> 1) & 0xF


def natural_order(p, q):
    return q, q + 32


def check_engines(bank_of, order):
    for p in range(PASSES):
        for q in range(32):
            for c in range(CHANNELS):
                operands = [i for b in order(p, q) for i in butterfly_positions(p, b)]
                banks = {bank_of(i, c) for i in operands}
                if len(banks) != 4:
                    return False, f"pass {p} cycle {q} channel {c}: banks {sorted(banks)}"
    return True, "4 banks in every issue cycle"


def check_channels(bank_of, order):
    for i in range(POINTS):
        banks = {bank_of(i, c) for c in range(CHANNELS)}
        if len(banks) != CHANNELS:
            return False, f"position {i}: banks {sorted(banks)}"
    return True, "4 banks for every position"


def check_addresses(bank_of, order):
    for c in range(CHANNELS):
        words = {(bank_of(i, c), row(i)) for i in range(POINTS)}
        if len(words) != POINTS:
            return False, f"channel {c}: {POINTS - len(words)} positions share a word"
    return True, "one word for every position"


def issue_cycles(p, order):
    cycle = {}
    for q in range(32):
        for b in order(p, q):
            for i in butterfly_positions(p, b):
                cycle[i] = q
    return cycle


def check_distance(bank_of, order):
    worst = []
    for p in range(PASSES - 1):
        written = issue_cycles(p, order)
        read = issue_cycles(p + 1, order)
        worst.append(max(written[i] - read[i] for i in range(POINTS)))
    text = "worst distance per pass " + " ".join(f"{p}->{p + 1}:{d}" for p, d in enumerate(worst))
    return max(worst) <= LIMIT, text


def write_schedule(bank_of, order, channels):
    cycles = []
    for c in channels:
        for p in range(PASSES):
            for q in range(32):
                banks = 0
                for b in order(p, q):
                    for i in butterfly_positions(p, b):
                        banks |= 1 << bank_of(i, c)
                cycles.append(banks)
            if p < PASSES - 1:
                cycles += [0] * PASS_GAP
    return cycles


def longest_hold(schedule):
    longest = 0
    for bank_index in range(8):
        run = 0
        for banks in schedule:
            run = run + 1 if banks >> bank_index & 1 else 0
            longest = max(longest, run)
    return longest


class LoadPath:
    def __init__(self, bank_of):
        self.bank_of = bank_of
        self.ready = False
        self.ready_history = 0
        self.chirp = 0
        self.word = None
        self.channel = 0
        self.stages = (None, None, None)
        self.load = None
        self.window_request = False
        self.window_pending = (False, False, False)
        self.window_ok = True
        self.load_ready = True
        self.closing = False
        self.credits = (0,) * 8
        self.pops = (0,) * 8
        self.popped = (0,) * 8
        self.arriving = None
        self.queued = (0,) * 8

    def state(self):
        return tuple(value for name, value in self.__dict__.items() if name != "bank_of")

    def copy(self):
        other = LoadPath.__new__(LoadPath)
        other.__dict__.update(self.__dict__)
        return other

    def step(self, offered, writes):
        """One core_clk cycle; returns (word taken, load_closing) of the cycle."""
        take = offered and self.ready
        advance = self.load is None or self.load_ready
        accept = self.load is not None and self.load_ready
        last = accept and self.load == (127, 3)
        next_pair = take and self.chirp & 1
        window_ok = True if self.window_pending[2] else False if next_pair else self.window_ok
        word_busy = take or (self.word is not None and not (advance and self.channel == 3))
        ready = not self.ready and self.ready_history == 0 and not word_busy and window_ok
        matched = [0] * 8
        if self.arriving is not None:
            matched[self.arriving] = 1
        taken = tuple(int(not writes >> b & 1 and self.queued[b] > 0) for b in range(8))
        credits = tuple(self.credits[b] + matched[b] - self.pops[b] for b in range(8))
        closing = self.closing

        request = next_pair or (not self.window_ok and not self.window_request and not any(self.window_pending))
        self.window_pending = (self.window_request,) + self.window_pending[:2]
        self.window_request = request
        self.window_ok = window_ok
        self.arriving = self.bank_of(*self.load) if accept else None
        if advance:
            self.load = self.stages[2]
            self.stages = ((self.word, self.channel) if self.word is not None else None,) + self.stages[:2]
        if take:
            self.word, self.channel = self.chirp, 0
            self.chirp += 1
        elif self.word is not None and advance:
            if self.channel == 3:
                self.word = None
            self.channel += 1
        self.queued = tuple(self.queued[b] + matched[b] - taken[b] for b in range(8))
        self.pops, self.popped = self.popped, taken
        self.credits = credits
        self.load_ready = max(credits) <= 2 and not last and not self.closing
        self.closing = last
        self.ready_history = (self.ready_history << 1 | self.ready) & 3
        self.ready = ready
        return take, closing


def closing_delays(bank_of, schedule, start):
    """Delays from the last word taken to load_closing, over the source's choices in the last words."""
    path = LoadPath(bank_of)
    cycle = start
    while path.chirp < 128 - FREE_WORDS:
        path.step(True, schedule[cycle])
        cycle += 1
    delays = set()
    frontier = {path.state(): (path, 0, None)}
    while frontier:
        following = {}
        for path, skips, last_take in frontier.values():
            choices = (True, False) if path.ready and path.chirp < 128 and skips < SKIPS else (path.chirp < 128,)
            for offered in choices:
                after = path.copy()
                taken, closing = after.step(offered, schedule[cycle])
                if closing:
                    delays.add(cycle - last_take)
                    continue
                if after.chirp == 128 and cycle - (cycle if taken else last_take) > CLOSE_LIMIT:
                    delays.add(cycle - last_take)
                    continue
                if taken:
                    skipped, taken_at = 0, cycle
                else:
                    skipped, taken_at = skips + (path.ready and not offered), last_take
                since = cycle - taken_at if taken_at is not None else None
                following[after.state() + (skipped, since)] = (after, skipped, taken_at)
        frontier = following
        cycle += 1
    return delays


def check_closing(bank_of, order):
    schedule = write_schedule(bank_of, order, list(range(CHANNELS)) * 3)
    hold = longest_hold(schedule)
    seen = set()
    for start in range(BIN_CYCLES):
        delays = closing_delays(bank_of, schedule, start)
        seen |= delays
        if max(seen) > CLOSE_LIMIT:
            return False, f"load start {start}: the slot closes {max(seen)} cycles after the last word"
    text = f"longest port 0 hold {hold} cycles, slot closes {min(seen)} to {max(seen)} cycles after the last word"
    return hold <= HOLD_LIMIT and max(seen) <= CLOSE_LIMIT, text


CHECKS = [
    ("engine operands", check_engines),
    ("channels of a position", check_channels),
    ("bank addresses", check_addresses),
    ("write after read distance", check_distance),
    ("load slot closing", check_closing),
]


def run_checks(bank_of=bank, order=natural_order, quiet=False):
    results = []
    for name, check in CHECKS:
        passed, text = check(bank_of, order)
        results.append(passed)
        if not quiet:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return results


# broken mapping and order for the self-test

def bank_without_parity(i, c):
    return bank(i, c) & 0b110 | (i & 1)


def bank_without_channel(i, c):
    return bank(i, 0)


def bank_without_bit0(i, c):
    return bank(i & ~1, c)


def reversed_order(p, q):
    q = 31 - q if p % 2 else q
    return q, q + 32


BROKEN = {
    "engine operands": (bank_without_parity, natural_order),
    "channels of a position": (bank_without_channel, natural_order),
    "bank addresses": (bank_without_bit0, natural_order),
    "write after read distance": (bank, reversed_order),
    "load slot closing": (bank_without_channel, natural_order),
}


def self_test():
    ok = True
    for name, check in CHECKS:
        bank_of, order = BROKEN[name]
        passed, text = check(bank_of, order)
        print(f"{'FAIL' if passed else 'PASS'} self-test {name} detects a broken input: {text}")
        ok &= not passed
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true", help="require every check to fail on a broken input")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    return 0 if all(run_checks()) else 1


if __name__ == "__main__":
    sys.exit(main())
