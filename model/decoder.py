"""Product decoder with Chase retry."""

import importlib.util
import pathlib
import sys

from gf import loc, position_of

# Load code.py by path and under its own name, because "code" is also a
# standard module that may already be imported.
_CODE_PATH = pathlib.Path(__file__).resolve().with_name("code.py")
if "pcd_code" not in sys.modules:
    _spec = importlib.util.spec_from_file_location("pcd_code", _CODE_PATH)
    _module = importlib.util.module_from_spec(_spec)
    sys.modules["pcd_code"] = _module
    _spec.loader.exec_module(_module)
from pcd_code import PAYLOAD_BITS, SIZE, bits_to_int, int_to_bits  # noqa: E402

FULL_ROW = (1 << SIZE) - 1
RETRY_PLANES_MAX = 6

# Syndrome contribution of each byte of a row
_BYTE_SYNDROME = []
for _lane in range(SIZE // 8):
    _table = []
    for _value in range(256):
        _syndrome = 0
        for _bit in range(8):
            if (_value >> _bit) & 1:
                _syndrome ^= loc(8 * _lane + _bit)
        _table.append(_syndrome)
    _BYTE_SYNDROME.append(_table)

# Test patterns as indices into q0..q4
PATTERNS = (
    (),
    (0,), (1,), (2,), (3,), (4,),
    (0, 1), (0, 2), (0, 3), (0, 4),
    (1, 2), (1, 3), (1, 4),
    (2, 3), (2, 4),
    (3, 4),
)
LEAST_RELIABLE = 5


def _int_syndrome(value):
    syndrome = 0
    for lane in range(SIZE // 8):
        syndrome ^= _BYTE_SYNDROME[lane][(value >> (8 * lane)) & 0xFF]
    return syndrome, value.bit_count() & 1


def _hard_flip(syndrome, parity):
    # Return the position to flip, None for a clean row, -1 for a failing row
    if parity:
        return position_of(syndrome)
    if syndrome:
        return -1
    return None


def hard_row(bits):
    """Decode one row by its syndrome and parity.

    Returns (kind, new_bits, flips): kind is 'clean', 'corrected' or
    'failing', new_bits a new 128-bit list and flips the sorted list of
    flipped positions (empty unless corrected).
    """
    syndrome, parity = _int_syndrome(bits_to_int(bits))
    new_bits = list(bits)
    position = _hard_flip(syndrome, parity)
    if position is None:
        return "clean", new_bits, []
    if position < 0:
        return "failing", new_bits, []
    new_bits[position] ^= 1
    return "corrected", new_bits, [position]


def chase_costs(bits, zones, table, scale, fallback, column_clean):
    """Return the list of 128 flip costs of a row."""
    by_value = (
        [(scale * -entry) // 4 for entry in table],
        [(scale * entry) // 4 for entry in table],
    )
    return [
        by_value[bit][zone] + (fallback if clean else 0)
        for bit, zone, clean in zip(bits, zones, column_clean)
    ]


def chase_patterns(least, syndrome, parity):
    """Return the flips of the 16 test patterns over the five positions least.

    Entry k is the sorted list of flips of pattern k, or None when the pattern
    is invalid.
    """
    result = []
    for pattern in PATTERNS:
        flips = set()
        pattern_syndrome = syndrome
        for index in pattern:
            flips.add(least[index])
            pattern_syndrome ^= loc(least[index])
        pattern_parity = parity ^ (len(pattern) & 1)

        # Reject a pattern that leaves two or more errors
        if pattern_parity == 0 and pattern_syndrome != 0:
            result.append(None)
            continue

        # Add or cancel the single error that remains
        if pattern_parity == 1:
            flips ^= {position_of(pattern_syndrome)}
        result.append(sorted(flips))
    return result


def least_reliable(costs):
    """Return the five positions q0..q4 of least cost, ties in position order."""
    return sorted(range(SIZE), key=lambda position: (costs[position], position))[:LEAST_RELIABLE]


def chase_row(bits, zones, syndrome, parity, table, scale, fallback, column_clean):
    """Chase-decode one row.

    bits are the row after its column fixes, zones its zone counts, (syndrome,
    parity) its state, table the 8 signed entries T_n, scale and fallback the
    weights of the pass and column_clean 128 flags for frozen column state
    (0, 0). Returns (corrected, new_bits, flips): corrected is False when no
    test pattern is valid (new_bits is then a copy of bits), flips is the
    sorted list of flipped positions.
    """
    costs = chase_costs(bits, zones, table, scale, fallback, column_clean)
    candidates = chase_patterns(least_reliable(costs), syndrome, parity)

    # Keep the earliest valid pattern of least metric
    best_flips = None
    best_metric = None
    for flips in candidates:
        if flips is None:
            continue
        metric = sum(costs[position] for position in flips)
        if best_metric is None or metric < best_metric:
            best_metric = metric
            best_flips = flips

    if best_flips is None:
        return False, list(bits), []
    new_bits = list(bits)
    for position in best_flips:
        new_bits[position] ^= 1
    return True, new_bits, best_flips


def reset_zone_table(reads):
    """Return the reset zone table for a number of reads 1..7 (8 signed entries)."""
    table = []
    for zone in range(8):
        numerator = 62 * zone - 31 * reads
        magnitude = abs(numerator) // reads
        entry = magnitude if numerator >= 0 else -magnitude
        table.append(min(entry, 31))
    return table


class Config:
    """Configuration registers with their reset values.

    zone_tables[n - 1] is the table for n reads (8 signed entries), scale and
    fallback hold the weights of Chase passes 0..7. hard_limit and chase_limit
    hold the values in effect, so a written 0 is kept as 1.
    """

    def __init__(self):
        self.zone_tables = [reset_zone_table(reads) for reads in range(1, 8)]
        self.scale = [4] * 8
        self.fallback = [8] * 8
        self.hard_limit = 4
        self.chase_limit = 4
        self.wait_limit = 100000
        self.cap = 4

    def copy(self):
        """Return an independent copy."""
        other = Config()
        other.zone_tables = [list(table) for table in self.zone_tables]
        other.scale = list(self.scale)
        other.fallback = list(self.fallback)
        other.hard_limit = self.hard_limit
        other.chase_limit = self.chase_limit
        other.wait_limit = self.wait_limit
        other.cap = self.cap
        return other

    def write(self, address, data):
        """Apply one configuration write. Writes to other addresses are ignored."""
        data &= (1 << 64) - 1
        if 0 <= address <= 0x06:
            table = []
            for zone in range(8):
                field = (data >> (6 * zone)) & 0x3F
                table.append(field - 64 if field & 0x20 else field)
            self.zone_tables[address] = table
        elif address == 0x08:
            self.scale = [(data >> (4 * index)) & 0xF for index in range(8)]
        elif address == 0x09:
            self.fallback = [(data >> (6 * index)) & 0x3F for index in range(8)]
        elif address == 0x0A:
            self.hard_limit = (data & 0xF) or 1
            self.chase_limit = ((data >> 4) & 0xF) or 1
        elif address == 0x0B:
            self.wait_limit = data & 0xFFFFFF
        elif address == 0x0C:
            self.cap = data & 0x7

    def writes(self):
        """Return the (address, data) writes that load this configuration from any state."""
        result = []
        for index, table in enumerate(self.zone_tables):
            data = 0
            for zone, entry in enumerate(table):
                data |= (entry & 0x3F) << (6 * zone)
            result.append((index, data))
        result.append((0x08, sum((value & 0xF) << (4 * index) for index, value in enumerate(self.scale))))
        result.append((0x09, sum((value & 0x3F) << (6 * index) for index, value in enumerate(self.fallback))))
        result.append((0x0A, (self.hard_limit & 0xF) | ((self.chase_limit & 0xF) << 4)))
        result.append((0x0B, self.wait_limit & 0xFFFFFF))
        result.append((0x0C, self.cap & 0x7))
        return result

    def __eq__(self, other):
        return isinstance(other, Config) and self.writes() == other.writes()


class Codeword:
    """One resident codeword as an engine holds it.

    hard and zones are 128 x 128 lists (hard decisions, zone counts),
    column_state the frozen (S, P) of every column, failing_rows the sorted
    rows that were failing in the last pass. The configuration is copied, so
    later changes to config do not reach the codeword.
    """

    def __init__(self, page, config):
        self.page = [list(row) for row in page]
        self.config = config.copy()
        self.hard = [[0] * SIZE for _ in range(SIZE)]
        self.zones = [[0] * SIZE for _ in range(SIZE)]
        self.planes_merged = 0
        self.passes = 0
        self.column_state = [(0, 0)] * SIZE
        self.converged = False
        self.failing_rows = []

    @property
    def reads(self):
        """Number of reads n: 1 plus the retry planes merged, limited to 7."""
        return min(7, 1 + self.planes_merged)

    def _fix_masks(self):
        # Return the fix mask of every row from the frozen column state
        planes = [0] * 7
        parity_plane = 0
        for column, (syndrome, parity) in enumerate(self.column_state):
            for bit in range(7):
                if (syndrome >> bit) & 1:
                    planes[bit] |= 1 << column
            if parity:
                parity_plane |= 1 << column
        masks = []
        for row in range(SIZE):
            locator = loc(row)
            mask = parity_plane
            for bit in range(7):
                mask &= planes[bit] if (locator >> bit) & 1 else ~planes[bit]
            masks.append(mask & FULL_ROW)
        return masks

    def _run_pass(self, source, fix_masks, chase):
        accumulators = [0] * 7
        parity_plane = 0
        failing = []
        for row in range(SIZE):
            # Read and apply the column fixes
            value = bits_to_int(source[row]) ^ fix_masks[row]
            syndrome, parity = _int_syndrome(value)

            # Decode the row
            position = _hard_flip(syndrome, parity)
            if position is None:
                pass
            elif position >= 0:
                value ^= 1 << position
            elif chase is None:
                failing.append(row)
            else:
                table, scale, fallback, column_clean = chase
                bits = int_to_bits(value, SIZE)
                corrected, bits, _ = chase_row(
                    bits, self.zones[row], syndrome, parity, table, scale, fallback, column_clean)
                if corrected:
                    value = bits_to_int(bits)
                else:
                    failing.append(row)

            # Write back and accumulate
            self.hard[row] = int_to_bits(value, SIZE)
            locator = loc(row)
            for bit in range(7):
                if (locator >> bit) & 1:
                    accumulators[bit] ^= value
            parity_plane ^= value

        # Freeze the column state
        state = []
        for column in range(SIZE):
            syndrome = 0
            for bit in range(7):
                syndrome |= ((accumulators[bit] >> column) & 1) << bit
            state.append((syndrome, (parity_plane >> column) & 1))
        self.column_state = state
        self.failing_rows = failing
        self.converged = not failing and parity_plane == 0 and not any(accumulators)
        self.passes += 1
        return self.converged

    def load_pass(self):
        """Run pass 1 on the page read. Returns True when the codeword has converged."""
        self.zones = [list(row) for row in self.page]
        self.column_state = [(0, 0)] * SIZE
        return self._run_pass(self.page, [0] * SIZE, None)

    def hard_pass(self):
        """Run one hard pass. Returns True when the codeword has converged."""
        return self._run_pass(self.hard, self._fix_masks(), None)

    def chase_pass(self, index):
        """Run Chase pass index (from 0) of a round. Returns True when the codeword has converged."""
        weight = min(index, 7)
        column_clean = [state == (0, 0) for state in self.column_state]
        chase = (
            self.config.zone_tables[self.reads - 1],
            self.config.scale[weight],
            self.config.fallback[weight],
            column_clean,
        )
        return self._run_pass(self.hard, self._fix_masks(), chase)

    def merge(self, plane):
        """Add a 128 x 128 retry plane into the zone counts, saturating at 7."""
        for row in range(SIZE):
            counts = self.zones[row]
            self.zones[row] = [min(7, count + bit) for count, bit in zip(counts, plane[row])]
        self.planes_merged += 1

    def output_rows(self):
        """Return the 128 x 128 array of the output pass (the last frozen column fixes applied)."""
        masks = self._fix_masks()
        return [int_to_bits(bits_to_int(self.hard[row]) ^ masks[row], SIZE) for row in range(SIZE)]

    def payload(self):
        """Return the 14,400 payload bits of the output pass."""
        bits = []
        for row in self.output_rows()[:PAYLOAD_BITS]:
            bits.extend(row[:PAYLOAD_BITS])
        return bits


def _event(codeword, status):
    payload = codeword.payload() if status in (0, 1) else None
    return {
        "status": status,
        "passes": min(codeword.passes, 15),
        "planes": min(codeword.planes_merged, 7),
        "payload": payload,
    }


def decode(page, planes, config, cap_allows=True):
    """Decode a page read with the retry planes that answer its retry requests.

    Returns the list of egress packets of the codeword as dicts with keys
    status, passes and planes (header values, limited to 15 and 7) and
    payload (14,400 bits for status 0 and 1, else None). When the planes run
    out while the codeword waits, the list ends with that retry request.
    """
    codeword = Codeword(page, config)
    hard_limit = max(1, codeword.config.hard_limit)
    chase_limit = max(1, codeword.config.chase_limit)

    # Run the load and hard passes
    codeword.load_pass()
    while not codeword.converged and codeword.passes < hard_limit:
        codeword.hard_pass()
    if codeword.converged:
        return [_event(codeword, 0)]
    if not cap_allows:
        return [_event(codeword, 3)]

    # Request, merge and run Chase rounds
    events = []
    remaining = iter(planes)
    while True:
        events.append(_event(codeword, 2))
        plane = next(remaining, None)
        if plane is None:
            return events
        codeword.merge(plane)
        for index in range(chase_limit):
            if codeword.chase_pass(index):
                events.append(_event(codeword, 0))
                return events
        if codeword.planes_merged >= RETRY_PLANES_MAX:
            events.append(_event(codeword, 1))
            return events
