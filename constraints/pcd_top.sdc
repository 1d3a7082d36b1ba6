# Fennimore-PCD top constraints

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress ports
set ingress_inputs [get_ports {ing*_valid ing*_last ing*_data[*]}]
set_input_delay {*}$outside -max 580 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 580 [get_ports ing*_credit]
set_output_delay {*}$outside -min 0 [get_ports ing*_credit]

# Egress ports
set_input_delay {*}$outside -max 400 [get_ports egr*_ready]
set_input_delay {*}$outside -min 0 [get_ports egr*_ready]
set egress_outputs [get_ports {egr*_valid egr*_last egr*_data[*]}]
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Scan ports
# In func the scan inputs carry nothing, because scan_en is held low. They keep a nominal 50 ps rather than a false
# path, which would leave the scan input of the first flop of all 253 chains as an unconstrained endpoint.
set scan_budget [expr {$mode eq "scan_shift" ? 2500 : 50}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan_out only carries chain data while scan_en is high, so a func capture never ends there.
if {$mode eq "func"} {
  set_false_path -to [get_ports scan_out[*]]
}

# scan_in reaches only the SI pins of chain flops, in the spine and inside the engines, and those capture it only
# while scan_en is high. The kit conditions the flops' SI checks on SE, but the engines' timing views carry their
# scan_in checks unconditioned, so an engine chain fed from the far edge failed func setup by 131 ps after the clock
# tree. Hold stays checked.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in[*]]
}

# Reset
# rst_n is asynchronous. It clears pcd_reset_sync at once, the synchroniser's output clears the reset copies, and
# the copies reset their regions' registers synchronously. It gets bounds from the pin instead of a budget, and no
# hold check. Its input delay has no reference pin, because -ignore_clock_latency leaves out the clock network but
# not a reference pin's arrival, which added the mean register latency (787 ps at SS) to the path.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Time the assertion through the clears
# OpenSTA stops at a flop's clear pin unless this variable is set. With it, the paths from rst_n run on through
# the synchroniser and the copies to every register that the copies reset.
set ::sta_preset_clear_arcs_enabled 1

# Bound the assertion to every register by the shortest reset
# rst_n stays low for at least 8 cycles, and every register must be reset within them.
set_max_delay -ignore_clock_latency [expr {8 * 888.8}] -from [get_ports rst_n]

# Bound the synchroniser's release to one period
set reset_sync_clears [get_pins -of_objects [get_cells u_reset_sync.*] -filter "direction == input && name == RESETN"]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n] -to $reset_sync_clears

# Bound the assertion to the port registers to one period
# The interface holds every ingK_credit and egrJ_valid low from the second rising edge of clk after rst_n falls.
# rst_n can fall just before the first, so the path from the pin to the D pin of each register that drives one of
# those ports gets one period, and the registers are found from the ports.
set quiet_registers [get_fanin -to [get_ports {ing*_credit egr*_valid}] -startpoints_only -only_cells]
set quiet_inputs [get_pins -of_objects $quiet_registers -filter "direction == input && name == D"]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports rst_n] -to $quiet_inputs

# Leave out clocked falls of the synchroniser's output through the copies' clears
# With the clear arcs enabled, the timer also starts paths at the synchroniser's clock pin that fall through each
# copy's clear into every register that the copy resets, within one period. After a reset the synchroniser's output
# never falls on a clock edge, which tests/formal/pcd_reset_sync.sby proves, so those paths cannot occur. Its rise
# on the releasing edge keeps its recovery check at each copy.
set reset_copy_clears [get_pins -of_objects [get_cells *rst_copy_n_reg] -filter "name == RESETN"]
set_false_path -from [get_cells u_reset_sync.rst_sync_n_reg] -fall_through $reset_copy_clears
