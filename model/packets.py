"""Ingress and egress packets."""

PAGE_READ = 1
RETRY_PLANE = 2
CONFIGURATION = 3
KINDS = {"page_read": PAGE_READ, "retry_plane": RETRY_PLANE, "configuration": CONFIGURATION}

SPINE_SOURCE = 15
PAYLOAD_BEATS = 57
EGRESS_WIDTH = 256


def _row_value(row):
    value = 0
    for index, bit in enumerate(row):
        if bit:
            value |= 1 << index
    return value


def ingress_header(tag, kind):
    """Return the 128-bit header of an ingress packet. kind is a type number or a key of KINDS."""
    kind = KINDS.get(kind, kind)
    return (tag & 0xFFFF) | ((kind & 0xF) << 16)


def parse_ingress_header(value):
    """Return (tag, type number) of an ingress header."""
    return value & 0xFFFF, (value >> 16) & 0xF


def _array_beats(tag, kind, array):
    beats = [(ingress_header(tag, kind), False)]
    for row in range(len(array)):
        beats.append((_row_value(array[row]), row == len(array) - 1))
    return beats


def page_read_beats(tag, array):
    """Return the 129 beats (value, last) of a page read of a 128 x 128 array."""
    return _array_beats(tag, PAGE_READ, array)


def retry_plane_beats(tag, plane):
    """Return the 129 beats (value, last) of a retry plane."""
    return _array_beats(tag, RETRY_PLANE, plane)


def config_beats(tag, writes):
    """Return the beats (value, last) of a configuration packet of (address, data) writes."""
    beats = [(ingress_header(tag, CONFIGURATION), not writes)]
    for index, (address, data) in enumerate(writes):
        value = (data & ((1 << 64) - 1)) | ((address & 0xFF) << 64)
        beats.append((value, index == len(writes) - 1))
    return beats


def egress_header(tag, status, passes, planes, reason, source):
    """Return the 256-bit status header. passes and planes are limited to 15 and 7 here."""
    value = tag & 0xFFFF
    value |= (status & 0xF) << 16
    value |= min(passes, 15) << 20
    value |= min(planes, 7) << 24
    value |= (reason & 0xF) << 28
    value |= (source & 0xF) << 32
    return value


def parse_egress_header(value):
    """Return the fields of a status header as a dict (tag, status, passes, planes, reason, source)."""
    return {
        "tag": value & 0xFFFF,
        "status": (value >> 16) & 0xF,
        "passes": (value >> 20) & 0xF,
        "planes": (value >> 24) & 0x7,
        "reason": (value >> 28) & 0xF,
        "source": (value >> 32) & 0xF,
    }


def payload_beats(payload_bits):
    """Return the 57 data beats (256-bit ints) that carry 14,400 payload bits."""
    value = _row_value(payload_bits)
    mask = (1 << EGRESS_WIDTH) - 1
    return [(value >> (EGRESS_WIDTH * index)) & mask for index in range(PAYLOAD_BEATS)]


def payload_from_beats(beats):
    """Return the 14,400 payload bits carried by 57 data beats."""
    value = 0
    for index, beat in enumerate(beats):
        value |= beat << (EGRESS_WIDTH * index)
    return [(value >> index) & 1 for index in range(14400)]
