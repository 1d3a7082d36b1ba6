# Decode engine constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period [expr {$mode eq "scan_shift" ? 5000.0 : 888.8}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Mode select
# scan_en is held low in func and high while shifting, so each mode times only its own path through the scan flops.
set_case_analysis [expr {$mode eq "scan_shift" ? 1 : 0}] [get_ports scan_en]

# Design rules
set_max_transition 150 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The plane macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port electrical environment
# The block views are written without drivers because the timing model would count the clock driver into every arc.
if {![info exists ::pcd_block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine-facing ports
# Every engine port is registered at its pin and the spine has no register at the boundary, so the spine keeps 600 ps
# of each crossing for its crossbar and collection logic and the engine gets the remaining 262 ps after uncertainty.
set spine_inputs [get_ports {rst_n in_valid in_last in_error in_data[*] cfg_* egr_credit ctl_wait_ok ctl_wait_no ctl_close_ack ctl_release}]
set_input_delay {*}$outside -max 600 $spine_inputs

# Inputs behind the ingress crossbar
# in_valid, in_last, in_error and in_data leave a spine flop through the crossbar's AND-OR, so they change no
# earlier than 30 ps after the mean clock arrival at the fast corner.
set crossbar_inputs [get_ports {in_valid in_last in_error in_data[*]}]
set_input_delay {*}$outside -min 30 $crossbar_inputs

# Inputs straight from a spine register
# The dispatcher's answer and broadcast registers, the egress crossbar's credit register and the engine's reset copy
# drive these pins through wire alone. The spine's registers spread around its mean clock arrival and the engines'
# leaves sit on either side of it, so the engine takes no credit for the spine's clock-to-output and times them from
# its own mean arrival. The top's hold repair and flat timing cover the rest of the skew.
set register_inputs [get_ports {rst_n cfg_* egr_credit ctl_wait_ok ctl_wait_no ctl_close_ack ctl_release}]
set_input_delay {*}$outside -min 0 $register_inputs

set spine_outputs [get_ports {in_credit egr_req egr_long egr_valid egr_last egr_data[*] ctl_fail_req ctl_close_req ctl_free}]
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports
# scan_in keeps a budget in func as well, because a false path from it would leave the first flop of every chain
# as an unconstrained endpoint.
set scan_budget [expr {$mode eq "scan_shift" ? 2500 : 600}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan_out only carries chain data while scan_en is high, so a func capture never ends there.
if {$mode eq "func"} {
  set_false_path -to [get_ports scan_out[*]]
}
