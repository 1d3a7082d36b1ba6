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

# Count the instances that are not fill or taps
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr instances
  }
}
set allowed [expr {int($share * $instances)}]

# Find the slowest edge on each net at the slow corner
set slow [sta::find_scene SS]
set net_slew {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list $slow] max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  set name [get_full_name $net]
  if {![dict exists $net_slew $name] || [dict get $net_slew $name] < $worst} {
    dict set net_slew $name $worst
  }
}
set slow_nets 0
dict for {name worst} $net_slew {
  if {$worst > $slew_limit} {
    incr slow_nets
  }
}

# Count endpoints with thin hold slack at the fast corner
set thin_paths [find_timing_paths -path_delay min -scenes FF -slack_max $hold_limit \
  -group_path_count 1000000 -endpoint_path_count 1]
set thin_endpoints [llength $thin_paths]

# Write the exposure
set lines [list \
  "design $design" \
  "stage $stage" \
  "instances $instances" \
  "allowed [format %d $allowed] (4% of instances)" \
  "nets_over_100ps_slew_SS $slow_nets of [dict size $net_slew]" \
  "endpoints_under_5ps_hold_FF $thin_endpoints" \
  "slew_within [expr {$slow_nets <= $allowed ? "yes" : "no"}]" \
  "hold_within [expr {$thin_endpoints <= $allowed ? "yes" : "no"}]"]
set channel [open $out/b0_exposure.txt w]
foreach line $lines {
  puts $channel $line
  puts "B0 exposure: $line"
}
close $channel
