# Detailed route of an ECO's touched nets

set out $::env(OUT_DIR)
set started [clock seconds]
set_thread_count $::env(THREADS)

read_db $out/$::env(ROUTE_FROM).odb
set block [ord::get_db_block]

# Unroute the nets of pins that the router could not reach
# On the routed engine the router stopped the session on an untouched scan flop's SE pin (DRT-1231, no access
# point), which cannot be caught. The wrapper adds each such pin to the list and starts again, and the pin's net is
# then routed afresh from its guides.
set blocked $out/$::env(ROUTE_TO)_blocked.txt
if {[file exists $blocked]} {
  set channel [open $blocked]
  foreach name [split [string trim [read $channel]] \n] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO route: no net on pin $name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route: unrouted [[$iterm getNet] getName] at $name"
  }
  close $channel
}

# Route every signal net again where the level asks for it
# At the top the router's first pass covers the whole die however few nets changed, about an hour at 8 threads,
# and three tries of the routed repair's changes stopped in their first three passes on DRT-1231 at pins of
# untouched egress port buffer flops, each after up to 1 h 46 min (run 2026-12-26-pcd_top-routed-balance). A full
# route from the repair's global routes costs about as much, and the top's first full route met no such pin.
if {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "ECO route: wires of all $unrouted routed signal nets removed"
}

# Hold the wires to the top layer where global routing went above it
if {[info exists ::env(ROUTE_TOP_LAYER)] && $::env(ROUTE_TOP_LAYER) ne ""} {
  set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M4-$::env(ROUTE_TOP_LAYER)
}

# Route in detail
detailed_route \
  -output_drc $out/$::env(ROUTE_TO)_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# Count the router's violations
set violations 0
if {[file exists $out/$::env(ROUTE_TO)_drc.rpt]} {
  set channel [open $out/$::env(ROUTE_TO)_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "Figure eco_router_violations: $violations"

# Check that every signal net has wires
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "ECO route: [llength $open_nets] nets without wires, first [lrange $open_nets 0 9]"
}
puts "ECO route: stage took [expr {[clock seconds] - $started}] s"

write_db $out/$::env(ROUTE_TO).odb
