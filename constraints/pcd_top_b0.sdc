# Fennimore-PCD top constraints, B0

# Start from A0
source constraints/pcd_top.sdc

# Raise hold uncertainty
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Tighten the transition limit
set_max_transition 100 [current_design]
