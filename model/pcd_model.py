"""Reference model of Fennimore-PCD."""

import pathlib
import sys

# Put this directory first, because the siblings import each other by name
_HERE = str(pathlib.Path(__file__).resolve().parent)
if _HERE not in sys.path:
    sys.path.insert(0, _HERE)

from gf import EXP, LOG, POLY, loc, mul, position_of  # noqa: E402
from decoder import (  # noqa: E402
    PATTERNS,
    Codeword,
    Config,
    chase_costs,
    chase_patterns,
    chase_row,
    decode,
    hard_row,
    least_reliable,
    reset_zone_table,
)
from pcd_code import (  # noqa: E402
    PAYLOAD_BITS,
    ROW_BITS,
    SIZE,
    bits_to_int,
    encode_array,
    encode_row,
    int_to_bits,
    payload_bits,
    random_payload,
    row_syndrome,
)
from packets import (  # noqa: E402
    config_beats,
    egress_header,
    ingress_header,
    page_read_beats,
    parse_egress_header,
    parse_ingress_header,
    payload_beats,
    payload_from_beats,
    retry_plane_beats,
)

__all__ = [
    "EXP", "LOG", "POLY", "loc", "mul", "position_of",
    "PAYLOAD_BITS", "ROW_BITS", "SIZE", "bits_to_int", "int_to_bits",
    "encode_array", "encode_row", "payload_bits", "random_payload", "row_syndrome",
    "PATTERNS", "Codeword", "Config", "chase_costs", "chase_patterns", "chase_row",
    "decode", "hard_row", "least_reliable", "reset_zone_table",
    "config_beats", "egress_header", "ingress_header", "page_read_beats",
    "parse_egress_header", "parse_ingress_header", "payload_beats", "payload_from_beats",
    "retry_plane_beats",
]
