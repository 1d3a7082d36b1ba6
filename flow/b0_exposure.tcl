# B0 exposure of a routed run

set ::env(CORNERS) {SS FF}
source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set stage [expr {[info exists ::env(B0_STAGE)] ? $::env(B0_STAGE) : "6_final"}]
set slew_limit 100.0
set hold_limit 5.0
set share 0.04

# Load the routed run with its extracted wires
if {![file exists $out/$stage.spef]} {
  error "no extracted parasitics at $out/$stage.spef"
}
read_db $out/$stage.odb
foreach corner $corners {
  read_spef -corner $corner $out/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Count the instances, slow nets and thin hold endpoints
source $::env(FLOW_DIR)/b0_counts.tcl
set instances [countable_instances [ord::get_db_block]]
set allowed [expr {int($share * $instances)}]
lassign [nets_over_slew $slew_limit] slow_nets net_count
set thin_endpoints [thin_hold_endpoints $hold_limit]

# Write the exposure
set lines [list \
  "design $design" \
  "stage $stage" \
  "instances $instances" \
  "allowed [format %d $allowed] (4% of instances)" \
  "nets_over_100ps_slew_SS $slow_nets of $net_count" \
  "endpoints_under_5ps_hold_FF $thin_endpoints" \
  "slew_within [expr {$slow_nets <= $allowed ? "yes" : "no"}]" \
  "hold_within [expr {$thin_endpoints <= $allowed ? "yes" : "no"}]"]
set channel [open $out/b0_exposure.txt w]
foreach line $lines {
  puts $channel $line
  puts "B0 exposure: $line"
}
close $channel
