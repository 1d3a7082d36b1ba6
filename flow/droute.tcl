# Detailed routing

set out $::env(OUT_DIR)
set started [clock seconds]

read_db $out/5_1_grt.odb

# Hold the wires to the top layer where global routing went above it
# The router takes its layers from set_routing_layers, and refuses -top_routing_layer (DRT-0510).
if {[info exists ::env(ROUTE_TOP_LAYER)] && $::env(ROUTE_TOP_LAYER) ne ""} {
  set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-$::env(ROUTE_TOP_LAYER)
}

# Route in detail
detailed_route \
  -output_drc $out/5_route_drc.rpt \
  -output_maze $out/5_route_maze.log \
  -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# Check antennas again on the real wires
set antenna_nets [check_antennas -report_file $out/5_route_antenna.rpt]
puts "Figure antenna_nets: $antenna_nets"

# Count the router's violations
set violations 0
if {[file exists $out/5_route_drc.rpt]} {
  set channel [open $out/5_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "Figure router_violations: $violations"
puts "Detailed routing: stage took [expr {[clock seconds] - $started}] s"

write_db $out/5_route.odb
