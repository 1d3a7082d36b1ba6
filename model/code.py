"""Product code of extended BCH(128,120) rows and columns."""

from gf import EXP, loc

ROW_BITS = 128
PAYLOAD_BITS = 120
SIZE = 128

# Syndromes of the 128 settings of the check bits 120..126, keyed by syndrome
_CHECK_FOR_SYNDROME = {}
for _setting in range(128):
    _syndrome = 0
    for _bit in range(7):
        if (_setting >> _bit) & 1:
            _syndrome ^= EXP[PAYLOAD_BITS + _bit]
    _CHECK_FOR_SYNDROME[_syndrome] = _setting


def row_syndrome(bits):
    """Return (S, P) of a 128-bit list: the syndrome over positions 0..126 and the parity of all bits."""
    syndrome = 0
    parity = 0
    for position, bit in enumerate(bits):
        if bit:
            syndrome ^= loc(position)
            parity ^= 1
    return syndrome, parity


def encode_row(payload):
    """Return the 128-bit codeword whose positions 0..119 are the 120 payload bits."""
    if len(payload) != PAYLOAD_BITS:
        raise ValueError("a row payload has 120 bits")
    bits = [1 if bit else 0 for bit in payload]

    # Solve the check bits for a zero syndrome
    syndrome, _ = row_syndrome(bits + [0] * 8)
    setting = _CHECK_FOR_SYNDROME[syndrome]
    bits += [(setting >> index) & 1 for index in range(7)]

    # Close the parity
    bits.append(sum(bits) & 1)
    return bits


def encode_array(payload):
    """Return the 128 x 128 codeword (list of rows) of a 120 x 120 payload.

    Rows 0..119 are encoded first, then every column, so rows 120..127 are
    codewords as well.
    """
    if len(payload) != PAYLOAD_BITS:
        raise ValueError("the payload has 120 rows")
    array = [encode_row(row) for row in payload]
    array += [[0] * ROW_BITS for _ in range(ROW_BITS - PAYLOAD_BITS)]

    # Encode every column
    for column in range(ROW_BITS):
        coded = encode_row([array[row][column] for row in range(PAYLOAD_BITS)])
        for row in range(PAYLOAD_BITS, ROW_BITS):
            array[row][column] = coded[row]
    return array


def payload_bits(array):
    """Return the 14,400 payload bits of an array: bits 0..119 of rows 0..119 in row order."""
    bits = []
    for row in array[:PAYLOAD_BITS]:
        bits.extend(row[:PAYLOAD_BITS])
    return bits


def random_payload(rng):
    """Return a random 120 x 120 payload drawn from rng (a random.Random)."""
    payload = []
    for _ in range(PAYLOAD_BITS):
        value = rng.getrandbits(PAYLOAD_BITS)
        payload.append([(value >> index) & 1 for index in range(PAYLOAD_BITS)])
    return payload


def bits_to_int(bits):
    """Return the integer whose bit i is bits[i]."""
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def int_to_bits(value, width):
    """Return the list of the low width bits of value, bit 0 first."""
    return [(value >> index) & 1 for index in range(width)]
