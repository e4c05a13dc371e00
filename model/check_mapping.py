#!/usr/bin/env python3
"""Exhaustive checks of the bank mapping and the issue order.

Distance measure of the order check: for every position i and pass p, the
issue cycle (0 to 31, counted from the first issue cycle of its own pass) of
the butterfly that writes i in pass p, minus the issue cycle of the butterfly
that reads i in pass p + 1. A value may be written at most 16 cycles after
it is read, so the largest distance over all positions must be 16 or less.
"""

import argparse
import sys

from dpe_model import CHANNELS, PASSES, POINTS, butterfly_positions

LIMIT = 16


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


CHECKS = [
    ("engine operands", check_engines),
    ("channels of a position", check_channels),
    ("bank addresses", check_addresses),
    ("write after read distance", check_distance),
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
