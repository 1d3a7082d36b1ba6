#!/usr/bin/env python3
"""Chase unit test vectors."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from decoder import chase_row, reset_zone_table  # noqa: E402
from gf import loc, position_of  # noqa: E402

SIZE = 128

# A pair never wins at parity 0: the single flip of its first member finds the
# second as its error position, at the same metric and a lower pattern number.
WINNERS = range(6)
OUTPUT = ROOT / "tests" / "cases" / "chase" / "rows.txt"

PAIRS = ((0, 1), (0, 2), (0, 3), (0, 4), (1, 2), (1, 3), (1, 4), (2, 3), (2, 4), (3, 4))
PATTERNS = ((),) + tuple((index,) for index in range(5)) + PAIRS


def syndrome_parity(bits):
    syndrome = 0
    for position, bit in enumerate(bits):
        if bit:
            syndrome ^= loc(position)
    return syndrome, sum(bits) & 1


def spec_chase(bits, zones, syndrome, parity, table, scale, fallback, clean):
    """Chase-decode a row as the plan states it, also returning the winning pattern."""
    costs = []
    for position in range(SIZE):
        value = table[zones[position]] if bits[position] else -table[zones[position]]
        costs.append((scale * value) // 4 + (fallback if clean[position] else 0))
    least = sorted(range(SIZE), key=lambda position: (costs[position], position))[:5]

    winner = None
    for number, pattern in enumerate(PATTERNS):
        flips = {least[index] for index in pattern}
        new_syndrome = syndrome
        for position in flips:
            new_syndrome ^= loc(position)
        if (parity ^ len(pattern)) & 1:
            flips ^= {position_of(new_syndrome)}
        elif new_syndrome:
            continue
        metric = sum(costs[position] for position in flips)
        if winner is None or metric < winner[0]:
            winner = (metric, number, sorted(flips))

    if winner is None:
        return False, list(bits), [], None
    new_bits = list(bits)
    for position in winner[2]:
        new_bits[position] ^= 1
    return True, new_bits, winner[2], winner[1]


def encode(rng):
    """Return a random codeword of 128 bits."""
    bits = [rng.randint(0, 1) for _ in range(120)] + [0] * 8
    syndrome, _ = syndrome_parity(bits)
    for mask in range(128):
        check = 0
        for bit in range(7):
            if (mask >> bit) & 1:
                check ^= loc(120 + bit)
        if check == syndrome:
            for bit in range(7):
                bits[120 + bit] = (mask >> bit) & 1
            break
    bits[127] = sum(bits[:127]) & 1
    return bits


def to_hex(values, width):
    """Pack a list of fields, field 0 lowest, into a hex string."""
    number = 0
    for index, value in enumerate(values):
        number |= (value & ((1 << width) - 1)) << (width * index)
    digits = (len(values) * width + 3) // 4
    return format(number, "0{}x".format(digits))


class Pass:
    """Settings of one Chase pass."""

    def __init__(self, table, scale, fallback, clean):
        self.table = table
        self.scale = scale
        self.fallback = fallback
        self.clean = clean

    def line(self):
        return "pass {} {:x} {:02x} {}".format(
            to_hex(self.table, 6), self.scale, self.fallback, to_hex(self.clean, 1))


class Writer:
    """Collects tests, checks the model against the plan and writes the vectors.

    A test line names the test. A pass line holds the zone table, scale,
    fallback and column_clean of a pass, and drain waits for its last result.
    A row line holds the idle cycles before the row, its index, syndrome, bits
    and zones, then the expected corrected flag, bits, flip count and flip
    positions. Fields after the gap are in hex, field 0 lowest. The unit takes
    rows of parity 0 only, since the engine sends it failing rows alone.
    """

    def __init__(self):
        self.lines = []
        self.wins = [0] * 16
        self.rows = 0

    def test(self, name, passes):
        self.lines.append("test {} {}".format(name, len(passes)))
        for settings, rows in passes:
            self.lines.append(settings.line())
            for gap, index, bits, zones, syndrome, parity in rows:
                self.row(settings, gap, index, bits, zones, syndrome, parity)
            self.lines.append("drain")

    def row(self, settings, gap, index, bits, zones, syndrome, parity):
        if parity:
            raise SystemExit("gen_chase_vectors: row {} has odd parity".format(self.rows))
        arguments = (bits, zones, syndrome, parity, settings.table, settings.scale,
                     settings.fallback, settings.clean)
        corrected, new_bits, flips = chase_row(*arguments)
        check = spec_chase(*arguments)
        if (corrected, new_bits, list(flips)) != check[:3]:
            raise SystemExit("gen_chase_vectors: model and plan disagree on row {}".format(self.rows))
        if check[3] is not None:
            self.wins[check[3]] += 1
        if len(flips) > 2:
            raise SystemExit("gen_chase_vectors: row {} flips {} positions".format(self.rows, len(flips)))
        positions = list(flips) + [0] * (2 - len(flips))
        self.lines.append("row {} {:02x} {:02x} {} {} {:x} {} {:x} {}".format(
            gap, index, syndrome, to_hex(bits, 1), to_hex(zones, 3),
            int(corrected), to_hex(new_bits, 1), len(flips), to_hex(positions, 7)))
        self.rows += 1

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        header = "# Generated by tests/unit/gen_chase_vectors.py; do not edit.\n"
        path.write_text(header + "\n".join(self.lines) + "\n")


def random_table(rng):
    if rng.random() < 0.5:
        return reset_zone_table(rng.randint(1, 7))
    return [rng.randint(-32, 31) for _ in range(8)]


def random_pass(rng, table=None, scale=None, fallback=None, density=None):
    if table is None:
        table = random_table(rng)
    if scale is None:
        scale = rng.randint(0, 15)
    if fallback is None:
        fallback = rng.randint(0, 63)
    if density is None:
        density = rng.random()
    clean = [int(rng.random() < density) for _ in range(SIZE)]
    return Pass(table, scale, fallback, clean)


def noisy_row(rng, errors, spots=None, reads=None):
    """Return (bits, zones) of a codeword with errors at random or given positions."""
    bits = encode(rng)
    truth = list(bits)
    if spots is None:
        spots = rng.sample(range(SIZE), errors)
    for position in spots:
        bits[position] ^= 1
    if reads is None:
        reads = rng.randint(1, 7)
    zones = []
    for position in range(SIZE):
        # Reads of a flipped bit mostly return its true value
        weak = position in spots
        one = 0.5 if weak and rng.random() < 0.3 else (0.85 if truth[position] else 0.15)
        count = sum(rng.random() < one for _ in range(reads))
        if rng.random() < 0.05:
            count = rng.randint(0, 7)
        zones.append(count)
    return bits, zones


def row_entry(gap, index, bits, zones, syndrome=None, parity=None):
    if syndrome is None:
        syndrome, parity = syndrome_parity(bits)
    return (gap, index, bits, zones, syndrome, parity)


def failing_rows(rng, count, gap_range, errors_range=(2, 4)):
    rows = []
    while len(rows) < count:
        bits, zones = noisy_row(rng, rng.randint(*errors_range))
        syndrome, parity = syndrome_parity(bits)
        if parity == 0 and syndrome != 0:
            rows.append(row_entry(rng.randint(*gap_range), rng.randrange(128), bits, zones))
    return rows


def test_random(rng, writer):
    passes = []
    for _ in range(4):
        passes.append((random_pass(rng), failing_rows(rng, 20, (0, 12))))
    writer.test("random", passes)


def test_ties(rng, writer):
    passes = []
    # Scale 0 leaves only the fallback, so most costs tie
    passes.append((random_pass(rng, scale=0, fallback=5, density=0.3), failing_rows(rng, 12, (0, 4))))
    passes.append((random_pass(rng, scale=0, fallback=0), failing_rows(rng, 12, (0, 4))))
    # A flat table ties every position of the same bit value
    passes.append((random_pass(rng, table=[4] * 8, scale=8, fallback=8, density=0.5),
                   failing_rows(rng, 12, (0, 4))))
    passes.append((random_pass(rng, table=[0, 0, 1, 1, -1, -1, 0, 0], scale=3, fallback=1),
                   failing_rows(rng, 12, (0, 4))))
    writer.test("ties", passes)


def test_negative(rng, writer):
    passes = []
    # Strong entries at full scale reach the ends of the cost range
    extreme = [-32, -32, -20, -5, 5, 20, 31, 31]
    passes.append((random_pass(rng, table=extreme, scale=15, fallback=63, density=0.2),
                   failing_rows(rng, 12, (0, 6))))
    passes.append((random_pass(rng, table=[-32] * 8, scale=15, fallback=0, density=0.0),
                   failing_rows(rng, 12, (0, 6))))
    passes.append((random_pass(rng, table=[31] * 8, scale=15, fallback=63, density=1.0),
                   failing_rows(rng, 12, (0, 6))))
    passes.append((random_pass(rng, table=[rng.randint(-32, -20) for _ in range(8)], scale=13),
                   failing_rows(rng, 12, (0, 6))))
    writer.test("negative", passes)


def pattern_row(rng, settings, number):
    """Return a row on which pattern number wins, built from the costs of a noisy row."""
    while True:
        bits, zones = noisy_row(rng, rng.randint(1, 4))
        costs = []
        for position in range(SIZE):
            value = settings.table[zones[position]] if bits[position] else -settings.table[zones[position]]
            costs.append((settings.scale * value) // 4 + (settings.fallback if settings.clean[position] else 0))
        least = sorted(range(SIZE), key=lambda position: (costs[position], position))[:5]

        # Place the row's syndrome where the pattern resolves it, at parity 0
        flips = {least[index] for index in PATTERNS[number]}
        if len(flips) == 1:
            flips.add(rng.choice([position for position in range(SIZE) if position not in least]))
        syndrome = 0
        for position in flips:
            syndrome ^= loc(position)
        parity = len(flips) & 1
        result = spec_chase(bits, zones, syndrome, parity, settings.table, settings.scale,
                            settings.fallback, settings.clean)
        if result[3] == number:
            return bits, zones, syndrome, parity


def test_patterns(rng, writer):
    passes = []
    for round_index in range(3):
        settings = random_pass(rng, scale=rng.randint(4, 15))
        rows = []
        for number in 2 * list(WINNERS):
            bits, zones, syndrome, parity = pattern_row(rng, settings, number)
            rows.append(row_entry(rng.randint(0, 3), rng.randrange(128), bits, zones, syndrome, parity))
        rng.shuffle(rows)
        passes.append((settings, rows))
    writer.test("patterns", passes)


def test_position_127(rng, writer):
    passes = []
    settings = random_pass(rng, table=[-30, -20, -10, 0, 10, 20, 30, 31], scale=8, fallback=10)
    rows = []
    for _ in range(16):
        spots = [127, rng.randrange(127)]
        bits, zones = noisy_row(rng, 0, spots=spots)
        # Make position 127 a cheap flip
        zones[127] = 0 if bits[127] else 7
        settings.clean[127] = 0
        rows.append(row_entry(rng.randint(0, 3), 127, bits, zones))
    for _ in range(8):
        bits, zones = noisy_row(rng, 2)
        pair = rng.sample(range(127), 2)
        rows.append(row_entry(rng.randint(0, 3), rng.randrange(128), bits, zones,
                              loc(pair[0]) ^ loc(pair[1]) ^ loc(rng.randrange(127)), 0))
    passes.append((settings, rows))
    writer.test("position_127", passes)


def test_other_rows(rng, writer):
    """Clean rows, outside what the engine sends but handled alike."""
    settings = random_pass(rng)
    rows = []
    for _ in range(8):
        bits, zones = noisy_row(rng, 0)
        rows.append(row_entry(rng.randint(0, 5), rng.randrange(128), bits, zones))
    writer.test("other_rows", [(settings, rows)])


def test_full_rate(rng, writer):
    passes = []
    for _ in range(2):
        passes.append((random_pass(rng), failing_rows(rng, 40, (0, 0))))
    writer.test("full_rate", passes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    writer = Writer()
    for test in (test_random, test_ties, test_negative, test_patterns, test_position_127, test_other_rows,
                 test_full_rate):
        test(rng, writer)
        print("gen_chase_vectors: {} done, {} rows so far".format(test.__name__[5:], writer.rows))

    missing = [number for number in WINNERS if writer.wins[number] == 0]
    if missing:
        raise SystemExit("gen_chase_vectors: patterns {} never win".format(missing))
    writer.write(arguments.output)
    print("gen_chase_vectors: wins by pattern {}".format(writer.wins))
    print("gen_chase_vectors: wrote {} rows to {}".format(writer.rows, arguments.output))


if __name__ == "__main__":
    main()
