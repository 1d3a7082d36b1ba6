"""Reference model tests."""

import itertools
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pcd_model as m  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def column(array, index):
    return [array[row][index] for row in range(m.SIZE)]


def flipped(array, positions):
    result = [list(row) for row in array]
    for row, position in positions:
        result[row][position] ^= 1
    return result


def clean_codeword(seed):
    return m.encode_array(m.random_payload(random.Random(seed)))


def run_hard(codeword):
    codeword.load_pass()
    while not codeword.converged and codeword.passes < codeword.config.hard_limit:
        codeword.hard_pass()
    return codeword


def output_fixes(codeword):
    # Rebuild the output pass from the frozen column state
    rows = []
    for row in range(m.SIZE):
        bits = list(codeword.hard[row])
        for position, (syndrome, parity) in enumerate(codeword.column_state):
            if parity == 1 and syndrome == m.loc(row):
                bits[position] ^= 1
        rows.append(bits)
    return rows


# GF tables

@test
def gf_tables():
    check(m.EXP[0] == 1 and m.EXP[1] == 0x02 and m.EXP[7] == 0x09, "alpha^0, alpha^1, alpha^7")
    check(sorted(m.EXP) == list(range(1, 128)), "EXP is not a permutation of the nonzero elements")
    value = 1
    for _ in range(127):
        value = m.mul(value, 0x02)
    check(value == 1, "alpha^127 is not 1")
    check(m.loc(127) == 0 and m.position_of(0) == 127, "position 127 and syndrome 0")
    for position in range(128):
        check(m.position_of(m.loc(position)) == position, f"position_of(loc({position}))")
    for a in range(128):
        for b in range(128):
            # Multiply by shift and reduce
            product = 0
            x, y = a, b
            while y:
                if y & 1:
                    product ^= x
                y >>= 1
                x <<= 1
                if x & 0x80:
                    x ^= m.POLY
            check(m.mul(a, b) == product, f"mul({a}, {b})")


# Encoding

@test
def encode_clean():
    for seed in range(4):
        payload = m.random_payload(random.Random(seed))
        array = m.encode_array(payload)
        for index in range(m.SIZE):
            check(m.row_syndrome(array[index]) == (0, 0), f"row {index} is not a codeword")
            check(m.row_syndrome(column(array, index)) == (0, 0), f"column {index} is not a codeword")
        check(m.payload_bits(array) == [bit for row in payload for bit in row], "payload order")
        for row in range(120):
            check(array[row] == m.encode_row(payload[row]), f"row {row} differs from encode_row")
            kind, bits, flips = m.hard_row(array[row])
            check(kind == "clean" and bits == array[row] and flips == [], "hard_row of a codeword")
        events = m.decode(array, [], m.Config())
        check(len(events) == 1, "one packet expected")
        event = events[0]
        check(event["status"] == 0 and event["passes"] == 1 and event["planes"] == 0, f"event {event}")
        check(event["payload"] == m.payload_bits(array), "payload differs")


@test
def row_single_double():
    rng = random.Random(11)
    array = clean_codeword(11)
    for trial in range(300):
        row = array[rng.randrange(m.SIZE)]
        first, second = rng.sample(range(m.SIZE), 2)
        single = list(row)
        single[first] ^= 1
        kind, bits, flips = m.hard_row(single)
        check(kind == "corrected" and bits == row and flips == [first], f"single error at {first}")
        double = list(single)
        double[second] ^= 1
        kind, bits, flips = m.hard_row(double)
        check(kind == "failing" and bits == double and flips == [], f"double error at {first}, {second}")


@test
def array_single_double():
    rng = random.Random(12)
    for trial in range(20):
        array = clean_codeword(100 + trial)
        rows = rng.sample(range(m.SIZE), 60)
        errors = []

        # Place single errors anywhere
        for row in rows[:40]:
            errors.append((row, rng.randrange(m.SIZE)))

        # Place double errors in columns of their own
        columns = rng.sample(range(m.SIZE), 40)
        for index, row in enumerate(rows[40:]):
            errors.append((row, columns[2 * index]))
            errors.append((row, columns[2 * index + 1]))

        events = m.decode(flipped(array, errors), [], m.Config())
        check(len(events) == 1 and events[0]["status"] == 0, f"trial {trial}: {events}")
        check(events[0]["passes"] == 2, f"trial {trial}: {events[0]['passes']} passes")
        check(events[0]["payload"] == m.payload_bits(array), f"trial {trial}: payload differs")


# Design review cases

@test
def double_error_by_columns():
    array = clean_codeword(21)
    page = flipped(array, [(5, 10), (5, 20)])
    codeword = m.Codeword(page, m.Config())
    check(not codeword.load_pass(), "pass 1 should not converge")
    check(codeword.failing_rows == [5], f"failing rows {codeword.failing_rows}")
    check(codeword.column_state[10] == (m.loc(5), 1), "column 10 state")
    check(codeword.column_state[20] == (m.loc(5), 1), "column 20 state")
    check(codeword.hard_pass(), "pass 2 should converge")
    check(codeword.hard == array, "array after pass 2")
    for _ in range(2):
        check(codeword.hard_pass() and codeword.hard == array, "a further pass changed the array")
    events = m.decode(page, [], m.Config())
    check([event["status"] for event in events] == [0] and events[0]["passes"] == 2, f"{events}")


@test
def rows_0_and_127():
    array = clean_codeword(22)

    # Correct single errors by their rows
    page = flipped(array, [(127, 64), (0, 64)])
    events = m.decode(page, [], m.Config())
    check(events[0]["status"] == 0 and events[0]["passes"] == 1, f"single errors: {events}")
    check(events[0]["payload"] == m.payload_bits(array), "single errors: payload")

    # Correct double errors by column fixes at loc(127) = 0 and loc(0) = 1
    page = flipped(array, [(127, 3), (127, 70), (0, 9), (0, 127)])
    codeword = m.Codeword(page, m.Config())
    codeword.load_pass()
    check(codeword.failing_rows == [0, 127], f"failing rows {codeword.failing_rows}")
    check(codeword.column_state[3] == (0, 1), "column 3 state")
    check(codeword.column_state[9] == (1, 1), "column 9 state")
    check(codeword.hard_pass() and codeword.hard == array, "column fixes of rows 0 and 127")

    # Correct a single error at position 127
    page = flipped(array, [(50, 127)])
    events = m.decode(page, [], m.Config())
    check(events[0]["status"] == 0 and events[0]["passes"] == 1, f"position 127: {events}")


def square(rows, columns):
    return [(row, position) for row in rows for position in columns]


@test
def weak_bits_one_plane():
    array = clean_codeword(23)
    weak = square((10, 80), (20, 100)) + [(5, 7), (66, 66)]
    page = flipped(array, weak)
    codeword = run_hard(m.Codeword(page, m.Config()))
    check(not codeword.converged and codeword.passes == 4, "hard passes should fail")
    check(codeword.failing_rows == [10, 80], f"failing rows {codeword.failing_rows}")

    # Read the weak bits correctly on the retry
    events = m.decode(page, [array], m.Config())
    summary = [(event["status"], event["passes"], event["planes"]) for event in events]
    check(summary == [(2, 4, 0), (0, 5, 1)], f"events {summary}")
    check(events[1]["payload"] == m.payload_bits(array), "payload differs")


@test
def seven_reads_signed_table():
    array = clean_codeword(24)

    # Find a square with truth 1 on one diagonal and 0 on the other
    found = next(
        (first, second, left, right)
        for first, second in itertools.combinations(range(120), 2)
        for left, right in itertools.permutations(range(120), 2)
        if (array[first][left], array[second][right], array[first][right], array[second][left]) == (1, 1, 0, 0)
    )
    first, second, left, right = found
    ones = [(first, left), (second, right)]
    zeros = [(first, right), (second, left)]
    page = flipped(array, ones + zeros)

    codeword = run_hard(m.Codeword(page, m.Config()))
    check(not codeword.converged, "hard passes should fail")
    for _ in range(6):
        codeword.merge(array)
    check(codeword.reads == 7 and codeword.planes_merged == 6, "reads after six planes")
    for row, position in ones:
        check(codeword.zones[row][position] == 6 and codeword.hard[row][position] == 0, "count 6, hard 0")
    for row, position in zeros:
        check(codeword.zones[row][position] == 1 and codeword.hard[row][position] == 1, "count 1, hard 1")

    # Check that both kinds of weak bit cost less than zero
    table = codeword.config.zone_tables[6]
    check(table[6] == 22 and table[1] == -22, f"table for 7 reads {table}")
    clean = [state == (0, 0) for state in codeword.column_state]
    costs = m.chase_costs(codeword.hard[first], codeword.zones[first], table, 4, 8, clean)
    check(costs[left] == -22 and costs[right] == -22, f"costs {costs[left]}, {costs[right]}")

    check(codeword.chase_pass(0), "Chase pass should converge")
    check(codeword.hard == array and codeword.payload() == m.payload_bits(array), "array after Chase")


@test
def status_1_and_3():
    rng = random.Random(25)
    noise = [[rng.getrandbits(1) for _ in range(m.SIZE)] for _ in range(m.SIZE)]

    events = m.decode(noise, [], m.Config(), cap_allows=False)
    check([(e["status"], e["passes"], e["planes"], e["payload"]) for e in events] == [(3, 4, 0, None)], f"{events}")

    events = m.decode(noise, [noise] * 2, m.Config())
    check([(e["status"], e["passes"], e["planes"]) for e in events] == [(2, 4, 0), (2, 8, 1), (2, 12, 2)],
          "planes run out")

    events = m.decode(noise, [noise] * 8, m.Config())
    summary = [(e["status"], e["passes"], e["planes"]) for e in events]
    check(summary == [(2, 4, 0), (2, 8, 1), (2, 12, 2), (2, 15, 3), (2, 15, 4), (2, 15, 5), (1, 15, 6)],
          f"events {summary}")

    # Rebuild the status 1 payload from the last frozen state
    codeword = run_hard(m.Codeword(noise, m.Config()))
    for _ in range(6):
        codeword.merge(noise)
        for index in range(4):
            codeword.chase_pass(index)
    check(codeword.passes == 28 and not codeword.converged, "Chase passes")
    expected = m.payload_bits(output_fixes(codeword))
    check(events[-1]["payload"] == expected, "status 1 payload")
    check(any(parity for _, parity in codeword.column_state), "no column fix exercised")


@test
def limits_zero_act_as_one():
    array = clean_codeword(26)
    page = flipped(array, square((1, 2), (3, 4)))
    config = m.Config()
    config.write(0x0A, 0x00)
    check(config.hard_limit == 1 and config.chase_limit == 1, "limits after writing 0")
    events = m.decode(page, [array], config)
    summary = [(e["status"], e["passes"], e["planes"]) for e in events]
    check(summary == [(2, 1, 0), (0, 2, 1)], f"events {summary}")


# Direct model of a pass

def direct_pass(hard, zones, state, reads, config, chase_index):
    rows = []
    failing = []
    for row in range(128):
        # Read row and apply column fixes
        bits = list(hard[row])
        for position in range(128):
            syndrome, parity = state[position]
            if parity == 1 and syndrome == m.loc(row):
                bits[position] ^= 1

        # Decode by hard rule or Chase
        syndrome, parity = m.row_syndrome(bits)
        if parity == 1:
            bits[m.position_of(syndrome)] ^= 1
        elif syndrome != 0 and chase_index is None:
            failing.append(row)
        elif syndrome != 0:
            weight = min(chase_index, 7)
            clean = [entry == (0, 0) for entry in state]
            corrected, bits, _ = m.chase_row(bits, zones[row], syndrome, parity, config.zone_tables[reads - 1],
                                             config.scale[weight], config.fallback[weight], clean)
            if not corrected:
                failing.append(row)
        rows.append(bits)

    # Freeze column state
    frozen = [m.row_syndrome([rows[row][position] for row in range(128)]) for position in range(128)]
    return rows, frozen, failing


@test
def passes_match_direct_model():
    rng = random.Random(71)
    config = m.Config()
    config.write(0x08, 0x3579BDF2)
    config.write(0x09, 0x123456789ABC)
    for trial in range(4):
        array = clean_codeword(700 + trial)
        errors = [(rng.randrange(128), rng.randrange(128)) for _ in range(300)]
        page = flipped(array, errors)
        codeword = m.Codeword(page, config)
        codeword.load_pass()
        hard = [list(row) for row in codeword.hard]
        state = list(codeword.column_state)
        for step in range(6):
            if step == 2 or step == 4:
                plane = flipped(array, errors[: rng.randrange(300)])
                codeword.merge(plane)
            chase_index = None if step < 2 else step % 2
            rows, frozen, failing = direct_pass(hard, codeword.zones, state, codeword.reads, config, chase_index)
            if chase_index is None:
                codeword.hard_pass()
            else:
                codeword.chase_pass(chase_index)
            check(codeword.hard == rows, f"trial {trial} step {step}: rows differ")
            check(codeword.column_state == frozen, f"trial {trial} step {step}: column state differs")
            check(codeword.failing_rows == failing, f"trial {trial} step {step}: failing rows differ")
            hard, state = rows, frozen


# chase_row

def chase_setup(seed, errors):
    array = clean_codeword(seed)
    row = list(array[0])
    for position in errors:
        row[position] ^= 1
    syndrome, parity = m.row_syndrome(row)
    return array[0], row, syndrome, parity


def weak_zones(row, weak, weaker=()):
    # Give every bit cost 31 under the table for 7 reads, weak bits 4 and weaker bits -4
    zones = [7 if bit else 0 for bit in row]
    for position in weak:
        zones[position] = 4 if row[position] else 3
    for position in weaker:
        zones[position] = 3 if row[position] else 4
    return zones


T7 = m.reset_zone_table(7)
NOT_CLEAN = [False] * 128


@test
def chase_tie_breaking():
    truth, row, syndrome, parity = chase_setup(31, [1, 3])
    clean = [False] * 128

    # Order equal costs by position, then keep pattern 1 on an equal metric
    least = m.least_reliable([0] * 128)
    check(least == [0, 1, 2, 3, 4], f"least {least}")
    corrected, bits, flips = m.chase_row(row, [0] * 128, syndrome, parity, [0] * 8, 4, 0, clean)
    expected = sorted({0, m.position_of(syndrome ^ m.loc(0))})
    check(corrected and flips == expected, f"equal costs: flips {flips}, expected {expected}")

    # Prefer pattern 2 by its metric although q0 costs least
    zones = weak_zones(row, [1, 3], [0])
    costs = m.chase_costs(row, zones, T7, 4, 0, clean)
    check((costs[0], costs[1], costs[3], costs[2]) == (-4, 4, 4, 31), f"costs {costs[:4]}")
    check(m.least_reliable(costs) == [0, 1, 3, 2, 4], "least reliable order")
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, T7, 4, 0, clean)
    check(corrected and flips == [1, 3] and bits == truth, f"metric: flips {flips}")


@test
def chase_negative_costs():
    truth, row, syndrome, parity = chase_setup(32, [50, 90])
    table = m.reset_zone_table(2)
    zones = [2 if truth[position] else 0 for position in range(128)]
    clean = [True] * 128
    costs = m.chase_costs(row, zones, table, 4, 8, clean)
    check(costs[50] == -23 and costs[90] == -23 and costs[0] == 39, f"costs {costs[50]}, {costs[0]}")
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, table, 4, 8, clean)
    check(corrected and flips == [50, 90] and bits == truth, f"flips {flips}")

    # Round the scaled cost down
    costs = m.chase_costs(row, zones, table, 3, 0, NOT_CLEAN)
    check(costs[50] == -24 and costs[0] == 23, f"floor costs {costs[50]}, {costs[0]}")
    check(m.chase_costs([0] * 128, [0] * 128, [-32] * 8, 15, 63, [True] * 128)[0] == 183, "largest cost")
    check(m.chase_costs([1] * 128, [0] * 128, [-32] * 8, 15, 0, NOT_CLEAN)[0] == -120, "least cost")


@test
def chase_e_inside_pattern():
    truth, row, syndrome, parity = chase_setup(33, [20])
    least = [7, 20, 30, 40, 50]
    patterns = m.chase_patterns(least, syndrome, parity)

    # Cancel the located position when it is already a flip
    check(patterns[0] == [20], f"pattern 0 {patterns[0]}")
    check(patterns[2] == [20], f"pattern 2 {patterns[2]}")
    check(patterns[6] == [20], f"pattern 6 {patterns[6]}")
    check(patterns[10] == [20], f"pattern 10 {patterns[10]}")
    check(patterns[1] is None, "pattern 1 should be invalid")
    third = m.position_of(syndrome ^ m.loc(30) ^ m.loc(40))
    check(patterns[13] == sorted([30, 40, third]), f"pattern 13 {patterns[13]}")
    zones = weak_zones(row, least)
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, T7, 4, 0, NOT_CLEAN)
    check(corrected and flips == [20] and bits == truth, f"flips {flips}")


@test
def chase_position_127():
    truth, row, syndrome, parity = chase_setup(34, [127, 60])
    check(syndrome == m.loc(60) and parity == 0, "row state")

    # Flip 127 as a least reliable position
    zones = weak_zones(row, [60, 127])
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, T7, 4, 0, NOT_CLEAN)
    check(corrected and flips == [60, 127] and bits == truth, f"flips {flips}")

    # Locate 127 from a zero syndrome
    zones = weak_zones(row, [60])
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, T7, 4, 0, NOT_CLEAN)
    check(corrected and flips == [60, 127] and bits == truth, f"located flips {flips}")
    patterns = m.chase_patterns([60, 0, 1, 2, 3], syndrome, parity)
    check(patterns[1] == [60, 127], f"pattern 1 {patterns[1]}")


@test
def chase_invalid_never_wins():
    truth, row, syndrome, parity = chase_setup(35, [10, 11, 12, 13])
    check(parity == 0 and syndrome != 0, "row state")

    # Make the pair {q0, q1} cheapest but invalid
    zones = weak_zones(row, [], [10, 11])
    costs = m.chase_costs(row, zones, T7, 4, 0, NOT_CLEAN)
    least = m.least_reliable(costs)
    patterns = m.chase_patterns(least, syndrome, parity)
    check(least[:2] == [10, 11] and costs[10] + costs[11] == -8, f"least {least}")
    check(patterns[0] is None and patterns[6] is None, "patterns 0 and 6 should be invalid")
    corrected, bits, flips = m.chase_row(row, zones, syndrome, parity, T7, 4, 0, NOT_CLEAN)
    metric = sum(costs[position] for position in flips)
    check(corrected and flips != [10, 11] and metric > 0, f"flips {flips}, metric {metric}")

    # Check that a failing row always has a valid single flip
    rng = random.Random(35)
    for trial in range(200):
        bits = [rng.getrandbits(1) for _ in range(128)]
        syndrome, parity = m.row_syndrome(bits)
        if parity == 1 or syndrome == 0:
            continue
        zones = [rng.randrange(8) for _ in range(128)]
        table = [rng.randrange(-32, 32) for _ in range(8)]
        clean = [bool(rng.getrandbits(1)) for _ in range(128)]
        corrected, new_bits, flips = m.chase_row(bits, zones, syndrome, parity, table, 9, 13, clean)
        check(corrected and m.row_syndrome(new_bits) == (0, 0), f"trial {trial}")
        check(all(p is not None for p in m.chase_patterns(m.least_reliable([0] * 128), syndrome, parity)[1:6]),
              "single patterns of a failing row")

    # Find no row state without a valid pattern
    for least in ([0, 1, 2, 3, 4], [127, 5, 60, 9, 100]):
        for syndrome in range(128):
            for parity in range(2):
                patterns = m.chase_patterns(least, syndrome, parity)
                check(any(flips is not None for flips in patterns), f"state {syndrome}, {parity}")


# Configuration

@test
def config_reset_values():
    config = m.Config()
    expected = {
        1: [-31, 31, 31, 31, 31, 31, 31, 31],
        2: [-31, 0, 31, 31, 31, 31, 31, 31],
        3: [-31, -10, 10, 31, 31, 31, 31, 31],
        7: [-31, -22, -13, -4, 4, 13, 22, 31],
    }
    for reads, table in expected.items():
        check(config.zone_tables[reads - 1] == table, f"table for {reads} reads")
    check(len(config.zone_tables) == 7 and all(len(table) == 8 for table in config.zone_tables), "table shape")
    check(config.scale == [4] * 8 and config.fallback == [8] * 8, "weights")
    check((config.hard_limit, config.chase_limit, config.wait_limit, config.cap) == (4, 4, 100000, 4), "limits")


@test
def config_writes():
    config = m.Config()
    rng = random.Random(41)
    for address in range(7):
        entries = [rng.randrange(-32, 32) for _ in range(8)]
        data = sum((entry & 0x3F) << (6 * zone) for zone, entry in enumerate(entries))
        config.write(address, data | (0xABCD << 48))
        check(config.zone_tables[address] == entries, f"zone table {address}")

    config.write(0x08, 0xFEDCBA9876543210)
    check(config.scale == list(range(8)), f"scale {config.scale}")
    config.write(0x09, sum(value << (6 * index) for index, value in enumerate([0, 1, 62, 63, 5, 6, 7, 8])))
    check(config.fallback == [0, 1, 62, 63, 5, 6, 7, 8], f"fallback {config.fallback}")
    config.write(0x0A, 0x1F3)
    check(config.hard_limit == 3 and config.chase_limit == 15, "limits")
    config.write(0x0A, 0x50)
    check(config.hard_limit == 1 and config.chase_limit == 5, "hard limit 0")
    config.write(0x0A, 0x06)
    check(config.hard_limit == 6 and config.chase_limit == 1, "Chase limit 0")
    config.write(0x0B, 0x12345678)
    check(config.wait_limit == 0x345678, "wait limit")
    config.write(0x0C, 0xF)
    check(config.cap == 7, "cap")

    # Ignore other addresses
    before = config.writes()
    for address in [0x07] + list(range(0x0D, 0x100)):
        config.write(address, (1 << 64) - 1)
    check(config.writes() == before, "a write to an unused address had an effect")

    # Replay the writes onto the reset values
    other = m.Config()
    for address, data in config.writes():
        other.write(address, data)
    check(other == config, "writes() does not reproduce the configuration")

    # Keep the configuration of a resident codeword
    codeword = m.Codeword(clean_codeword(41), config)
    config.write(0x08, 0)
    check(codeword.config.scale == list(range(8)), "codeword configuration changed")


# Packets

@test
def packets_round_trip():
    array = clean_codeword(51)
    beats = m.page_read_beats(0xBEEF, array)
    check(len(beats) == 129 and [last for _, last in beats].count(True) == 1 and beats[-1][1], "page read beats")
    check(m.parse_ingress_header(beats[0][0]) == (0xBEEF, 1), "page read header")
    check([m.int_to_bits(value, 128) for value, _ in beats[1:]] == array, "page read rows")
    beats = m.retry_plane_beats(7, array)
    check(m.parse_ingress_header(beats[0][0]) == (7, 2) and len(beats) == 129, "retry plane header")
    check(m.ingress_header(3, "configuration") == m.ingress_header(3, 3) == 0x30003, "ingress kinds")

    writes = m.Config().writes()
    beats = m.config_beats(9, writes)
    check(m.parse_ingress_header(beats[0][0]) == (9, 3) and len(beats) == 1 + len(writes), "config header")
    for (value, last), (address, data) in zip(beats[1:], writes):
        check(value & ((1 << 64) - 1) == data and (value >> 64) == address, "config write beat")
    check(beats[-1][1] and not any(last for _, last in beats[:-1]), "config last")

    header = m.egress_header(0x1234, 1, 28, 9, 0, 5)
    fields = m.parse_egress_header(header)
    check(fields == {"tag": 0x1234, "status": 1, "passes": 15, "planes": 7, "reason": 0, "source": 5}, f"{fields}")
    check(m.egress_header(1, 5, 0, 0, 4, 15) == 1 | (5 << 16) | (4 << 28) | (15 << 32), "dropped header")
    check(header < (1 << 36), "header bits above 35")

    payload = m.payload_bits(array)
    beats = m.payload_beats(payload)
    check(len(beats) == 57 and all(0 <= beat < (1 << 256) for beat in beats), "payload beats")
    check(beats[-1] >> 64 == 0, "last 192 bits of beat 57")
    check(m.payload_from_beats(beats) == payload, "payload round trip")
    check(beats[0] & 1 == array[0][0] and (beats[0] >> 120) & 1 == array[1][0], "payload bit order")


# Run time

@test
def decode_run_time():
    rng = random.Random(61)
    array = clean_codeword(61)
    noise = [[rng.getrandbits(1) for _ in range(m.SIZE)] for _ in range(m.SIZE)]
    start = time.perf_counter()
    m.decode(flipped(array, [(row, rng.randrange(128)) for row in range(128)]), [], m.Config())
    easy = time.perf_counter() - start
    start = time.perf_counter()
    m.decode(noise, [noise] * 6, m.Config())
    worst = time.perf_counter() - start
    print(f"    decode: {easy * 1000:.1f} ms for one error a row, {worst * 1000:.1f} ms for 28 passes of noise")
    check(easy < 1.0 and worst < 5.0, "decode is too slow")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        start = time.perf_counter()
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}", flush=True)
            continue
        passed += 1
        print(f"ok   {function.__name__} ({time.perf_counter() - start:.2f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
