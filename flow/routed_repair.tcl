# Timing repair on the routed database

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set started [clock seconds]

read_db $out/5_route.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the extracted wires and the constraints
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach corner $corners {
  puts [format "Figure repair_before_wns_%s_ps: %.1f" $corner [sta::worst_slack -max -scene $corner]]
  puts [format "Figure repair_before_whs_%s_ps: %.1f" $corner [sta::worst_slack -min -scene $corner]]
}

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup, then hold, on the extracted wires
# The margins are small because these parasitics are the ones that sign-off extracts, within a few tenths of a ps on
# the engine. A larger hold margin padded every thin endpoint: 10 ps added 147 hold buffers on the engine and
# changed 463 cells, where the one setup miss needed one Vt swap (run 2026-12-24-pcd_top-rebuild).
set setup_margin [expr {$::env(REPAIR_SETUP_MARGIN_PS) * 1.0}]
set hold_margin [expr {$::env(REPAIR_HOLD_MARGIN_PS) * 1.0}]

# Swap cells of the worst path to another Vt, one at a time
# A swap keeps the cell's layout and its wires. The resizer's own Vt move also picks other cells of the same size
# (it swapped a HB4xp67 for a BUFx4), whose pins need new routes, so the swaps are made here. They are made before the
# incremental global route starts, which removes the wires of every net on a swapped cell (both nets of the first
# swap lost them, and LVS found them open). A swap is kept only when the path's own check gains and the other check
# stays at or above the lower of its margin and its value before the swap.
proc other_vt {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + $step}]
  return [expr {$index < 0 || $index > 2 ? "" : "$base[lindex {R L SL} $index]"}]
}
# Each round times the whole level again, which took about 20 s at the top, so a level may ask for fewer rounds
# and leave the rest to the resizer.
set swap_rounds [expr {[info exists ::env(REPAIR_SWAP_ROUNDS)] ? $::env(REPAIR_SWAP_ROUNDS) : 300}]
proc swap_worst_path {side scene margin step other_side other_scene other_margin} {
  global swap_rounds
  set rejected [dict create]
  for {set round 0} {$round < $swap_rounds} {incr round} {
    set slack [sta::worst_slack -$side -scene $scene]
    if {$slack >= $margin} {
      break
    }
    set other [sta::worst_slack -$other_side -scene $other_scene]
    # The report's body runs in the capture's own scope, so it is passed with its values in place
    sta::with_output_to_variable report [list report_checks -path_delay $side -scenes $scene -group_path_count 1 -digits 1]
    set swapped 0
    foreach {match name master} [regexp -all -inline {\s(\S+)/\S+ \((\S+_ASAP7_75t_(?:R|L|SL))\)} $report] {
      set swap [other_vt $master $step]
      if {$swap eq "" || [dict exists $rejected $name]} {
        continue
      }
      replace_cell $name $swap
      if {[sta::worst_slack -$side -scene $scene] > $slack &&
          [sta::worst_slack -$other_side -scene $other_scene] >= min($other_margin, $other)} {
        puts [format "Routed repair: %s %s to %s, %s slack at %s %.1f to %.1f ps" $name $master $swap $side $scene \
          $slack [sta::worst_slack -$side -scene $scene]]
        set swapped 1
        break
      }
      replace_cell $name $master
      dict set rejected $name 1
    }
    if {!$swapped} {
      break
    }
  }
}

# Mend setup at SS by faster cells, then hold at FF by slower ones
# A hold buffer needs the detailed router on this database, which stopped the session on an untouched flop's SI pin
# (DRT-1231) for the one buffer of a 4.8 ps miss at FF (run 2026-12-25-pcd_engine-rebuild), while a slower Vt on the
# path mends a miss of that size in place.
swap_worst_path max SS $setup_margin 1 min FF 0.0
swap_worst_path min FF $hold_margin -1 max SS $setup_margin

# Speed up the drivers of nets over the slew limit
# A net that the detailed router lengthened can end a few ps over the limit (a BUFx2 driving 80 um read 166.5 ps at
# SS), and a faster Vt of its driver mends that in place. A swap is kept only when hold at FF stays at or above the
# lower of its margin and its value before the swap.
proc swap_slew_drivers {hold_margin} {
  global swap_rounds
  set rejected [dict create]
  for {set round 0} {$round < min(100, $swap_rounds)} {incr round} {
    sta::with_output_to_variable report {report_check_types -max_slew -violators}
    set swapped 0
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
      set pin [get_pins -quiet $name]
      set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {$net eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $driver]]
      set master [get_full_name [get_lib_cells -of_objects [get_cells $inst]]]
      set master [lindex [split $master /] end]
      set swap [other_vt $master 1]
      if {$swap eq "" || [dict exists $rejected $inst]} {
        continue
      }
      set hold [sta::worst_slack -min -scene FF]
      replace_cell $inst $swap
      if {[sta::worst_slack -min -scene FF] >= min($hold_margin, $hold)} {
        puts "Routed repair: $inst $master to $swap for the slew at $name"
        set swapped 1
        break
      }
      replace_cell $inst $master
      dict set rejected $inst 1
    }
    if {!$swapped} {
      break
    }
  }
}
swap_slew_drivers $hold_margin

# Repair what the swaps left with the resizer
# A level may hold back some of the resizer's moves. At the top, new buffers on a routed net stopped the session
# (RSZ-0074, no tree from the global routes for an egress read select, run 2026-12-26-pcd_top-egress-spread).
set setup_options [expr {[info exists ::env(REPAIR_SETUP_OPTIONS)] ? $::env(REPAIR_SETUP_OPTIONS) : {}}]
# The incremental route takes the layers of the level's global route. At the top that reaches GRT_TOP_LAYER at
# zero capacity, so that M7 stays open over the engines, and the detailed router is held below it.
if {[info exists ::env(GRT_TOP_LAYER)] && $::env(GRT_TOP_LAYER) ne ""} {
  set tech [ord::get_db_tech]
  set route_top [$tech findLayer $::env(ROUTE_TOP_LAYER)]
  set_routing_layers -signal M2-$::env(GRT_TOP_LAYER) -clock M4-$::env(GRT_TOP_LAYER)
  for {set level [expr {[$route_top getRoutingLevel] + 1}]} {$level <= [[$tech findLayer $::env(GRT_TOP_LAYER)] getRoutingLevel]} {incr level} {
    set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
  }
}
global_route -start_incremental

# Balance the clock bands on the extracted wires where the level asks for it
if {[info exists ::env(ROUTED_BALANCE)] && $::env(ROUTED_BALANCE)} {
  source $::env(FLOW_DIR)/routed_balance.tcl
}
if {[sta::worst_slack -max -scene SS] < 0.0} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$setup_options -verbose
}

# Stop hold repair at the level's share of buffers
# The resizer ends with RSZ-0060 when it reaches that share, and keeps the buffers placed up to then. The stage goes
# on with them, and sign-off reports the misses that remain.
set hold_buffers [expr {[info exists ::env(REPAIR_HOLD_BUFFER_PERCENT)] ? $::env(REPAIR_HOLD_BUFFER_PERCENT) : 1}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "Routed repair: hold repair stopped at its share of $hold_buffers% buffers"
}

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}

# Report each changed cell
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
  puts "Routed repair: $name, $was to [[$inst getMaster] getName] [$inst getLocation]"
}
puts "Figure repair_cells_changed: [llength $changed]"

# Collect the nets of the router's remaining markers
# The top's detailed route ended on ten shorts where three nets ran into an engine's obstruction at the edge of the
# centre channel, on guides through gcells that the global route had left overflowing there (run
# 2026-12-26-pcd_top-egress-spread). Such nets are routed again from new guides together with the repair's changes.
# The router writes its report only when markers remain, as flow/droute.tcl counts them.
set marker_nets [dict create]
if {[info exists ::env(ROUTER_MARKERS)] && [file exists $::env(ROUTER_MARKERS)]} {
  set channel [open $::env(ROUTER_MARKERS)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed repair: marker net $name not in the database"
    }
    if {![$net isSpecial]} {
      dict set marker_nets $name $net
    }
  }
  close $channel
  puts "Figure repair_marker_nets: [dict size $marker_nets]"
}

# Keep the wires when every change is a Vt swap in place
# The Vt flavours of a cell share its layout apart from the implant, so a swap needs no new routing. Detailed
# routing on this database, even for the two nets of one swapped cell, stopped 13 minutes in on the SE pin of an
# untouched scan flop (DRT-1231, no access point), so the router runs only when a cell was added or moved.
set in_place [expr {[dict size $marker_nets] == 0}]
set vt_suffix {_ASAP7_75t_(L|R|SL)$}
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set in_place 0
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y
  if {[list $old_x $old_y] ne [$inst getLocation] ||
      [regsub $vt_suffix $old_master {}] ne [regsub $vt_suffix [[$inst getMaster] getName] {}]} {
    set in_place 0
  }
}
if {$in_place} {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        error "routed repair: net [$net getName] on [$inst getName] lost its wires"
      }
    }
  }
  puts "Routed repair: Vt swaps in place, wires kept, stage took [expr {[clock seconds] - $started}] s"
  write_db $out/5_2_repair.odb
  exit
}

# Legalize the changed cells only
# Every other placed cell is locked, so the detailed placer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Let a changed cell that the floorplan fixed move too
# The egress relays and stage cells are FIRM, and relays that the repair sized up overlapped their locked
# neighbours, which stopped the stage with DPL-0033 (run 2026-12-26-rebuild). So they are legalized with the other
# changed cells and fixed again after.
set firm {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
puts "Routed repair: [llength $firm] changed cells of the floorplan's fixed ones legalized with the rest"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}

# Remove the wires of every net on a changed cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set nets [dict merge $nets $marker_nets]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion
puts "Figure repair_nets_rerouted: [dict size $nets]"
check_placement -verbose
global_connect

# Leave the detailed route of the changed nets to flow/eco_route.sh
# On this database the router stopped the session on the SE pin of an untouched scan flop (DRT-1231, no access
# point), which no script can catch, so the route runs in sessions of its own that unroute such a pin's net and
# start again.
puts "Routed repair: stage took [expr {[clock seconds] - $started}] s, detailed route to follow"
write_db $out/5_2_repair_grt.odb
