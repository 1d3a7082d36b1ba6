# Flow settings

# Engine floorplan
# The core is sized for the routed cell area, which was 17.0% above the scan netlist's in the first routed engine
# (runs 2026-12-21-pcd_engine-route): repair buffers, the clock tree, hold buffers and routing repairs.
ENGINE_CORE_UTIL = 0.54
ENGINE_AREA_GROWTH = 0.17
ENGINE_MACRO_HALO_X = 4.0
ENGINE_MACRO_HALO_Y = 2.0
ENGINE_MACRO_GAP = 1.92
ENGINE_WEST_ORIENT = MY
ENGINE_EAST_ORIENT = R0
ENGINE_MAX_LAYER = M6

# Engine placement
ENGINE_PLACE_DENSITY = 0.62
ENGINE_PLACE_TIMING = 1
ENGINE_PLACE_ROUTABILITY = 0
ENGINE_SCAN_CHAINS = 27
ENGINE_SCAN_BASE = 0

# Top floorplan
TOP_ENGINE_CHANNEL = 11.5
TOP_EDGE = 10.0
TOP_BAND = 10.0
TOP_ENGINE_HALO = 1.0
TOP_SPINE_TRACKS = 1500
# At 0.65 (a 63.45 um spine) the first global route left 331 overflows along the spine and 130 over the bottom
# engines' edges beside it; at 0.58 (71.01 um, die 333,010 um2) it left 15 (run 2026-12-26-pcd_top-egress-spread).
TOP_SPINE_TRACK_FILL = 0.58
TOP_MAX_LAYER = M7
# Placement blockages over the six channels between engines (none, soft or hard). Soft blockages moved the
# congestion from over the engines to the middle of the spine (run 2026-12-22-pcd_top-density), so none are set.
TOP_CHANNEL_BLOCKAGE = none
# Width in um of the south band left open to cells at each channel mouth; the rest of the band under the engines is
# closed, since a cell there talks to the spine across an engine (run 2026-12-22-pcd_top-crossing)
TOP_SOUTH_MOUTH = 40.0
# Width in um of the north edge that each egress port's pins spread over, centred on its channel; each pin then
# stands about 0.9 um from the next, so that a bit's stage registers fit under its pin
TOP_EGRESS_SPAN = 240.0
# Fix a relay buffer for each egress bit at both ends of its channel (1) or leave the crossing to the repairs (0)
TOP_EGRESS_RELAY = 1

# Top placement
# The spine is about a quarter full. At 0.60 the placer packed the crossbars into the middle of the spine and into
# the channels, and one pass of global routing left 10,275 overflows; at 0.40 it left 4,644.
TOP_PLACE_DENSITY = 0.40
TOP_PLACE_TIMING = 1
TOP_PLACE_ROUTABILITY = 0
TOP_SCAN_CHAINS = 37
TOP_SCAN_BASE = 216
# Legalization search in um (x, y), scan enable band width in um, and the chains' turning point
TOP_PLACE_MAX_DISPLACEMENT = 300 200
TOP_SCAN_ENABLE_BAND = 12.0
TOP_SCAN_PIVOT = spine
