"""GF(2^7) arithmetic."""

POLY = 0x89


def _exp_table():
    table = []
    value = 1
    for _ in range(127):
        table.append(value)
        value <<= 1
        if value & 0x80:
            value ^= POLY
    return table


EXP = _exp_table()

# LOG[0] is unused, because zero has no logarithm
LOG = [0] * 128
for _power, _value in enumerate(EXP):
    LOG[_value] = _power


def loc(position):
    """Return the locator of a position 0..127: alpha^position, or 0 for 127."""
    if position == 127:
        return 0
    return EXP[position]


def position_of(syndrome):
    """Return the position whose locator is the syndrome, 127 for a zero syndrome."""
    if syndrome == 0:
        return 127
    return LOG[syndrome]


def mul(a, b):
    """Return the product of two field elements."""
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % 127]
