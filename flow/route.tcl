# Global routing and repair

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set top_layer $::env(ROUTE_TOP_LAYER)
set started [clock seconds]

read_db $out/4_cts.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Estimate the wires before reading the constraints
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints are
# read. Chosen without wires, the top's stood 20 ps after the mean at SS and 11 ps at FF on the estimated tree,
# where the clock tree stage's choice stands at the mean (run 2026-12-23-pcd_top-first-pass).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the shift paths too
# Leaving scan_en free lets hold repair see the scan-in paths of the shift mode; its 2.5 ns input budget belongs to that mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Set the routing layers
# Clock nets stay on M4 and above, where the tree was estimated. The global router extends a block's obstructions
# onto its top layer wherever they reach the layer below, so at the top, whose engines obstruct up to M6, it saw no
# M7 over any engine. There it routes up to GRT_TOP_LAYER, whose capacity is set to zero below, and the detailed
# router is held to the top layer.
set grt_top_layer $top_layer
if {[info exists ::env(GRT_TOP_LAYER)] && $::env(GRT_TOP_LAYER) ne ""} {
  set grt_top_layer $::env(GRT_TOP_LAYER)
}
set_routing_layers -signal M2-$grt_top_layer -clock M4-$grt_top_layer

# Take the tree builder's rules off the clock nets where the level asks for it
# The builder gives the root net of each tree it builds double spacing. The top's structure leaves it a root below
# every leaf and clock gate, and the global router dropped the rule from one such net after every 15 congestion
# iterations and started them again, so its first route had not ended after 95 minutes (run
# 2026-12-25-pcd_top-route). The engine, whose global route has no overflow, keeps the rule.
if {[info exists ::env(CLEAR_CLOCK_NDR)] && $::env(CLEAR_CLOCK_NDR)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "Figure clock_rules_cleared: $cleared"
}

# Widen and space the clock trunks
# At the top, long tap wires of the tree ran side by side at minimum spacing. Coupling to each other gave them 1.5
# times the estimated capacitance and up to 2.6 times the estimated wire delay, and the routed tree spread 255 ps
# over the spine's registers, where the clock tree stage estimated 76 ps (run 2026-12-23-pcd_top-gds). The nets of
# the top's clock structure (the trunk, the region trees and the engines' branches) get double width and spacing on
# the clock layers. The rule was dropped from a few nets in each pass, and the route never settled, when it was set
# on every clock net that drives only buffers and gates (run 2026-12-24-pcd_top-rebuild).
if {[info exists ::env(CLOCK_TRUNK_SPACING)] && $::env(CLOCK_TRUNK_SPACING)} {
  create_ndr -name clock_trunk -spacing "M4:$top_layer *2" -width "M4:$top_layer *2"
  set rule [$block findNonDefaultRule clock_trunk]
  set trunks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^clk(spine|block)_} [[$iterm getInst] getName]]} {
        $net setNonDefaultRule $rule
        incr trunks
        break
      }
    }
  }
  puts "Figure clock_trunk_nets: $trunks"
}

# Reserve routing capacity per layer
# M2 carries the rail vias and nearly every pin escape of the 7.5-track cells, so half of it is left to the detailed
# router. M3 takes the vertical escapes and keeps a third. The upper layers run long and free, and keep the platform's 0.2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set upper {M4 M5 M6 M7}
foreach layer [lrange $upper 0 [lsearch -exact $upper $top_layer]] {
  set_global_routing_layer_adjustment $layer 0.2
}
set tech [ord::get_db_tech]
for {set level [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]} {$level <= [[$tech findLayer $grt_top_layer] getRoutingLevel]} {incr level} {
  set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
}

# Route and count the overflow that the router reports
# The router writes its congestion report only when overflow remains, and every later incremental route writes it
# to the file named at the first route, whatever file it is given. So the file is removed before each route, read
# after it and kept under the route's own name. A route that warns of congestion (GRT-0115) but leaves no report
# stops the stage, because its overflow would otherwise read as zero, as the top's did until run
# 2026-12-26-pcd_top-grt-balance.
set congestion_report $out/5_route_congestion.rpt
proc route_with_overflow {label args} {
  global congestion_report out
  file delete -force $congestion_report
  utl::teeStringBegin
  global_route {*}$args -allow_congestion -congestion_report_file $congestion_report
  set output [utl::teeStringEnd]
  set overflow 0
  if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr overflow $value
    }
    close $channel
    file rename -force $congestion_report $out/5_route_congestion_$label.rpt
  }
  if {$overflow == 0 && [string match *GRT-0115* $output]} {
    error "global route $label: the router reports congestion (GRT-0115) but no overflow in $congestion_report"
  }
  return $overflow
}
file delete -force {*}[glob -nocomplain $out/5_route_congestion*.rpt]

# Route globally
# Each extra congestion iteration took minutes at the top, whose first pass left about 2,500 overflows, and 100 of
# them ran over three hours (run 2026-12-22-pcd_top-route). At the top, 15 iterations left 532 overflows in 32 min
# and 30 left 425 in 105 min (run 2026-12-23-pcd_top-route), and 15 left 339 in 29 min on the next placement (run
# 2026-12-23-pcd_top-signoff). So the stage stops after 15 and goes on with the overflow that remains, which it reports, so that every later stage still gives its figures.
set first_overflow [route_with_overflow first -congestion_iterations 15 -verbose]
puts "Figure grt_overflow_first: $first_overflow"

# Repair on placement estimates where overflow remains
# On global-route estimates the resizer reroutes each net that it changes at once, and each of those routes counts
# the overflow of the whole grid. With the top's residual overflow the stage was still in repair_design 1 h 48 min
# after the first route had ended (run 2026-12-23-pcd_top-signoff), so there the repairs read placement estimates
# and their nets are rerouted together at the end.
set on_placement [expr {$first_overflow > 0}]

# Widen the legalizer's search where the level asks for it
# Long-wire buffers that repair_design puts over the top's engines lie beyond the default search (DPL-0036 on nine
# of them, run 2026-12-23-pcd_top-signoff), as in placement.
set legalize_args {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)] && $::env(PLACE_MAX_DISPLACEMENT) ne ""} {
  set legalize_args [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}
if {$on_placement} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  global_route -start_incremental
} else {
  estimate_parasitics -global_routing
}

# Repair slew and load, with margin
# Detailed routes came out longer and lower than the global ones, and the first routed engine had 100 pins over the
# slew limit at SS, the worst a scan output at 324 ps and the far loads of a 45 fF fan-out net at 228 ps. A level
# may ask for a larger slew margin to leave B0's tighter limit less to repair.
set slew_margin 20
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  set slew_margin $::env(SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin 20

# Reroute the repaired nets with a few iterations
# An incremental route counts the overflow left on nets that it does not reroute, and without a limit it runs the
# router's default of 50 iterations against it.
set incremental_iterations 5
if {!$on_placement} {
  global_route -start_incremental
  detailed_placement {*}$legalize_args
  puts "Figure grt_overflow_design: [route_with_overflow design -end_incremental \
    -congestion_iterations $incremental_iterations]"
  estimate_parasitics -global_routing
}

# Repair setup, then hold with margin, at both corners, and route the changed nets again
proc repair_and_route {setup_options started label} {
  global hold_margin legalize_args incremental_iterations
  if {!$::env(SKIP_SETUP_REPAIR)} {
    repair_timing -setup -repair_tns 100 {*}$setup_options -verbose
  }
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
      error $message
    }
    puts "Global route: hold repair stopped at its share of 10% buffers"
  }
  if {!$started} {
    global_route -start_incremental
  }
  detailed_placement {*}$legalize_args
  set overflow [route_with_overflow $label -end_incremental -congestion_iterations $incremental_iterations]
  check_placement -verbose
  global_connect
  return $overflow
}

# Report timing on the global routes
proc report_route_timing {prefix} {
  global corners
  estimate_parasitics -global_routing
  foreach corner $corners {
    foreach {key side} {wns max whs min} {
      puts [format "Figure %s_%s_%s_ps: %.1f" $prefix $key $corner [sta::worst_slack -$side -scene $corner]]
    }
    puts [format "Figure %s_tns_%s_ps: %.1f" $prefix $corner [sta::total_negative_slack -max -scene $corner]]
  }
}

set hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
# Buffer removal under an incremental route crashed the top's stage (signal 11 in dbNet::mergeNet from
# UnbufferMove, run 2026-12-23-pcd_top-signoff), so the repair on placement estimates keeps every buffer.
set setup_options {}
if {$on_placement} {
  lappend setup_options -skip_buffer_removal
}
puts "Figure grt_overflow: [repair_and_route $setup_options $on_placement timing]"
report_route_timing grt

# Balance the clock leaves on the routes where the level asks for it
if {[info exists ::env(GRT_BALANCE)] && $::env(GRT_BALANCE)} {
  source $::env(FLOW_DIR)/grt_balance.tcl
}

# Repair antennas on the global routes
# The ASAP7 technology LEF states no antenna rules, so this normally finds nothing.
set antenna_nets [check_antennas -report_file $out/5_1_grt_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  check_placement -verbose
}

puts "Global routing: stage took [expr {[clock seconds] - $started}] s"

write_db $out/5_1_grt.odb
