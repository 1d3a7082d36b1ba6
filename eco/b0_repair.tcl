# B0 repair on the routed A0 database

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)
set a0 $::env(A0_DIR)
set started [clock seconds]

read_db $a0/6_final.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Check the engine master against the B0 engine's abstract
# The top's database keeps the abstract of the A0 engine, which every placement goes on using, so the B0 engine must
# have the same outline, pins and obstructions. Its Liberty is the one that corners.tcl reads beside ENGINE_LEF.
proc master_shapes {master} {
  set shapes [list [list size [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list pin [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
if {[info exists ::env(ENGINE_LEF)]} {
  set engine_db [odb::dbDatabase_create]
  odb::read_lef $engine_db $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  odb::read_lef $engine_db $::env(ENGINE_LEF)
  foreach engine_master [[lindex [$engine_db getLibs] end] getMasters] {
    set master [[ord::get_db] findMaster [$engine_master getName]]
    if {$master eq "NULL" || [master_shapes $master] ne [master_shapes $engine_master]} {
      error "B0 repair: [$engine_master getName] of $::env(ENGINE_LEF) differs from the master in the A0 database"
    }
    puts "B0 repair: [$engine_master getName] of $::env(ENGINE_LEF) equals the master in the A0 database"
  }
  odb::dbDatabase_destroy $engine_db
}

# Read the A0 wires and the B0 constraints
foreach corner $corners {
  read_spef -corner $corner $a0/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the shift paths too
# Leaving scan_en free lets the hold checks see the scan-in paths of the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Targets of the repair in ps
# The slew target sits under the limit because a rerouted net is only estimated here.
set slew_target [expr {$::env(SLEW_TARGET_PS) * 1.0}]
set hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
set setup_margin [expr {$::env(SETUP_MARGIN_PS) * 1.0}]

# Masters of the same function and Vt with more drive, smallest first
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName]
  }
}
proc drive_of {text} {
  return [expr {[string map {p .} [regsub {^p} $text 0p]] * 1.0}]
}
proc stronger {master} {
  if {![regexp {^(.+?)x(\d*p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive suffix vt]} {
    return {}
  }
  set found {}
  foreach name $::masters {
    if {[regexp {^(.+?)x(\d*p?\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> other_base other_drive other_suffix other_vt] &&
        $other_base eq $base && $other_vt eq $vt && [drive_of $other_drive] > [drive_of $drive]} {
      lappend found [list $name [drive_of $other_drive]]
    }
  }
  return [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
}

# Count what B0 must repair
proc over_slew_nets {limit} {
  set over {}
  foreach net [get_nets -quiet *] {
    set slew [net_slew $net]
    if {$slew > $limit} {
      lappend over [list [get_full_name $net] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc report_state {label} {
  foreach corner $::corners {
    puts [format "Figure b0_%s_wns_%s_ps: %.1f" $label $corner [sta::worst_slack -max -scene $corner]]
    puts [format "Figure b0_%s_whs_%s_ps: %.1f" $label $corner [sta::worst_slack -min -scene $corner]]
  }
  puts "Figure b0_${label}_nets_over_slew_target: [llength [over_slew_nets $::slew_target]]"
  puts "Figure b0_${label}_hold_endpoints_under_margin: [llength [find_timing_paths -path_delay min \
    -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]]"
}
report_state before

# Count the changes against the level's allowance
# The repair makes no change beyond 4% of the A0 instances, which the change count would fail all the same, and
# lists what it leaves.
source $::env(FLOW_DIR)/b0_counts.tcl
set allowance [expr {int(0.04 * [countable_instances $block])}]
set touched [dict create]
proc note_change {name} {
  dict set ::touched $name 1
}
proc within_allowance {} {
  return [expr {[dict size $::touched] < $::allowance}]
}
puts "B0 repair: at most $allowance cells may change"

# Find the clock tree's cells
# Their topology and places are frozen, so they may only be resized where the new master fits at the same origin,
# and their nets get no buffer.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [regsub -all {\\} [[$iterm getInst] getName] {}] 1
      }
    }
  }
}
puts "B0 repair: [dict size $clock_cells] clock tree cells"

# Registers, macros and engines below a clock tree cell
proc clock_sinks {cell} {
  set sinks {}
  set pending [list $cell]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach output [get_pins -quiet -of_objects $current -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[dict exists $::clock_cells [get_full_name $load_cell]]} {
          lappend pending $load_cell
        } else {
          lappend sinks $load_cell
        }
      }
    }
  }
  return $sinks
}

# Worst slack of the paths that start or end at a set of cells, at every corner
# A clock tree cell is on no data path, so a change to it is judged by the registers that it clocks.
proc sinks_slack {sinks min_max} {
  set worst 1e6
  foreach where {-from -to} {
    foreach end [find_timing_paths $where $sinks -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# Check that a wider master fits at a clock tree cell's origin
proc fits_in_place {name candidate} {
  set inst [$::block findInst [db_name $name]]
  set width [[[ord::get_db] findMaster $candidate] getWidth]
  if {$width <= [[$inst getMaster] getWidth]} {
    return 1
  }
  set box [$inst getBBox]
  set x_min [$box xMin]
  set x_max [expr {$x_min + $width}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  if {$x_max > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min && [$other_box yMin] < $y_max && [$other_box yMax] > $y_min} {
      return 0
    }
  }
  return 1
}

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Try masters on a driver until its nets meet the slew target
# A candidate is kept when the driven net improves, the driver's input nets stay under the target or get no worse,
# and the paths through the driver keep their hold slack or the margin, and with a larger input load their setup
# slack too. The first that meets the target wins, otherwise the best improvement.
proc try_masters {name net candidates {check_setup 0}} {
  set inst [get_cells $name]
  set original [get_property $inst ref_name]
  set output [get_pins -of_objects $net -filter "direction == output"]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set input_nets [get_nets -quiet -of_objects $inputs]
  set slew_before [net_slew $net]
  set input_before [dict create]
  foreach input_net $input_nets {
    dict set input_before [get_full_name $input_net] [net_slew $input_net]
  }
  set clock_cell [dict exists $::clock_cells $name]
  if {$clock_cell} {
    set sinks [clock_sinks $inst]
    set check_setup 1
  }
  set hold_before [expr {$clock_cell ? [sinks_slack $sinks min] : [pin_slack $output min]}]
  set setup_before [expr {!$check_setup ? 0.0 : $clock_cell ? [sinks_slack $sinks max] : [pin_slack $output max]}]
  set best $original
  set best_slew $slew_before
  foreach candidate $candidates {
    if {$clock_cell && ![fits_in_place $name $candidate]} {
      continue
    }
    replace_cell $name $candidate
    set slew [net_slew $net]
    set fits [expr {$slew < $best_slew}]
    foreach input_net $input_nets {
      set limit [expr {max($::slew_target, [dict get $input_before [get_full_name $input_net]])}]
      if {[net_slew $input_net] > $limit} {
        set fits 0
      }
    }
    if {$fits && [expr {$clock_cell ? [sinks_slack $sinks min] : [pin_slack $output min]}] <
        min($::hold_margin, $hold_before)} {
      set fits 0
    }
    if {$fits && $check_setup && [expr {$clock_cell ? [sinks_slack $sinks max] : [pin_slack $output max]}] <
        min($::setup_margin, $setup_before)} {
      set fits 0
    }
    if {$fits} {
      set best $candidate
      set best_slew $slew
      if {$slew <= $::slew_target} {
        break
      }
    }
  }
  replace_cell $name $best
  if {$best ne $original} {
    note_change $name
  }
  return [list $original $best $slew_before $best_slew]
}

# Swap drivers of slow nets to a faster Vt
# A swap keeps the cell's layout and its wires, so these are made before the incremental global route starts, which
# would remove the wires of every net on a swapped cell.
set swapped {}
set unfixed {}
foreach item [over_slew_nets $slew_target] {
  set net [get_nets [lindex $item 0]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq "" || ![within_allowance]} {
    lappend unfixed $item
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  set master [get_property [get_cells $name] ref_name]
  set candidates {}
  for {set next [vt_step $master 1]} {$next ne ""} {set next [vt_step $next 1]} {
    lappend candidates $next
  }
  lassign [try_masters $name $net $candidates] original chosen slew_before slew_after
  if {$chosen ne $original} {
    lappend swapped $name
    puts [format "B0 repair: %s %s to %s, slew %.1f to %.1f ps" $name $original $chosen $slew_before $slew_after]
  }
  if {$slew_after > $slew_target} {
    lappend unfixed [list [lindex $item 0] $slew_after]
  }
}
puts "Figure b0_slew_vt_swaps: [llength $swapped]"
puts "Figure b0_slew_left_after_swaps: [llength $unfixed]"

# Slow the cells of thin hold paths by a Vt step
# Cells are tried from the endpoint back, and a step is kept only when the endpoint gains, setup through the cell keeps
# its margin and the cell's output net stays under the slew target.
proc thin_hold_ends {} {
  return [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]
}
# A swap makes the timer's paths stale, so each endpoint's path is found afresh.
set slowed {}
set endpoints [lmap end [thin_hold_ends] {get_full_name [$end pin]}]
foreach endpoint_name $endpoints {
  if {![within_allowance]} {
    break
  }
  set endpoint [timer_endpoint $endpoint_name]
  lassign [path_cells $endpoint min] slack cells
  dict for {name item} $cells {
    if {$slack >= $hold_margin} {
      break
    }
    lassign $item pin master
    set slower [vt_step $master -1]
    if {$slower eq ""} {
      continue
    }
    replace_cell $name $slower
    set gained [pin_slack $endpoint min -to]
    set net [get_nets -of_objects $pin]
    if {$gained > $slack && [pin_slack $pin max] >= $setup_margin && [net_slew $net] <= $slew_target} {
      puts [format "B0 repair: %s %s to %s, hold at %s %.1f to %.1f ps" $name $master $slower \
        [get_full_name $endpoint] $slack $gained]
      lappend slowed $name
      note_change $name
      set slack $gained
    } else {
      replace_cell $name $master
    }
  }
}
puts "Figure b0_hold_vt_swaps: [llength $slowed]"

# Check the wires of the swapped cells
set in_place [lmap name [concat $swapped $slowed] {db_name $name}]
foreach name $in_place {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "B0 repair: net [$net getName] on $name has no wires after its swap"
    }
  }
}

# Stop after the swaps where the router cannot run
# The detailed route of the routed engine needs more than 16 GB, so IN_PLACE_ONLY=1 writes the swapped database
# with its wires as the routed database of the ECO, and what the swaps left stays open.
if {[info exists ::env(IN_PLACE_ONLY)] && $::env(IN_PLACE_ONLY)} {
  report_state in_place
  puts "B0 repair: Vt swaps in place only, stage took [expr {[clock seconds] - $started}] s"
  write_db $out/5_3_eco.odb
  exit
}

# Route on the layers of A0's global route
# The top's global route went up to GRT_TOP_LAYER at zero capacity, so that M7 stays open over the engines, and the
# database keeps those layers for the detailed route, which holds itself to ROUTE_TOP_LAYER again.
if {[info exists ::env(GRT_TOP_LAYER)] && $::env(GRT_TOP_LAYER) ne ""} {
  set_routing_layers -signal M2-$::env(GRT_TOP_LAYER) -clock M4-$::env(GRT_TOP_LAYER)
  set tech [ord::get_db_tech]
  set first [expr {[[$tech findLayer $::env(ROUTE_TOP_LAYER)] getRoutingLevel] + 1}]
  for {set level $first} {$level <= [[$tech findLayer $::env(GRT_TOP_LAYER)] getRoutingLevel]} {incr level} {
    set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
  }
}

# Remove the fill, so that resized and new cells find free sites
remove_fillers
global_route -start_incremental

# Give the drivers that swaps left over the target more drive
set resized {}
set still {}
foreach item $unfixed {
  set net [get_nets [lindex $item 0]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq "" || ![within_allowance]} {
    lappend still $item
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  set master [get_property [get_cells $name] ref_name]
  set candidates {}
  foreach bigger [stronger $master] {
    lappend candidates $bigger
    for {set next [vt_step $bigger 1]} {$next ne ""} {set next [vt_step $next 1]} {
      lappend candidates $next
    }
  }
  lassign [try_masters $name $net $candidates 1] original chosen slew_before slew_after
  if {$chosen ne $original} {
    lappend resized $name
    puts [format "B0 repair: %s %s to %s, slew %.1f to %.1f ps" $name $original $chosen $slew_before $slew_after]
  }
  if {$slew_after > $slew_target} {
    lappend still [list [lindex $item 0] $slew_after]
  }
}
puts "Figure b0_slew_resized: [llength $resized]"

# Split what is left with a buffer
# The buffer takes the loads farther from the driver than the median and stands halfway between the driver and
# their centre, so each of the two nets is about half as long. Its net has no parasitics until it is routed, so the target stays under the limit.
set buffer_cell $::env(SLEW_BUFFER)
set added 0
foreach item $still {
  set net [get_nets [lindex $item 0]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] < 1} {
    puts "B0 repair: [lindex $item 0] left at [lindex $item 1] ps, no single driver"
    continue
  }
  if {[[$block findNet [db_name [lindex $item 0]]] getSigType] eq "CLOCK"} {
    puts "B0 repair: [lindex $item 0] left at [lindex $item 1] ps, a clock net"
    continue
  }
  if {![within_allowance]} {
    puts "B0 repair: [lindex $item 0] left at [lindex $item 1] ps, no changes left"
    continue
  }
  lassign [[db_iterm $driver] getAvgXY] found x y
  set far {}
  foreach load $loads {
    lassign [[db_iterm $load] getAvgXY] found load_x load_y
    lappend far [list $load [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  }
  set far [lsort -real -index 1 $far]
  set moved [lmap entry [lrange $far [expr {[llength $far] / 2}] end] {lindex $entry 0}]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign [[db_iterm $load] getAvgXY] found load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set x [expr {($x + $sum_x / [llength $moved]) / 2}]
  set y [expr {($y + $sum_y / [llength $moved]) / 2}]
  incr added
  insert_buffer -net [get_full_name $net] -load_pins $moved -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name b0_slew_$added -net_name b0_slew_net_$added
  note_change b0_slew_$added
  puts [format "B0 repair: b0_slew_%d on %s, %d of %d loads" $added [get_full_name $net] [llength $moved] [llength $loads]]
}
puts "Figure b0_slew_buffers: $added"

# Pad the hold endpoints that swaps left
set padded 0
foreach endpoint_name [lmap end [thin_hold_ends] {get_full_name [$end pin]}] {
  if {![within_allowance]} {
    puts "B0 repair: no changes left for the hold endpoints from $endpoint_name on"
    break
  }
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    puts "B0 repair: output $endpoint_name left at [pin_slack [get_ports $endpoint_name] min -to] ps of hold"
    continue
  }
  set slack [pin_slack $endpoint min -to]
  lassign [[db_iterm $endpoint] getAvgXY] found x y
  incr padded
  insert_buffer -net [get_full_name [get_nets -of_objects $endpoint]] -load_pins [list $endpoint] \
    -buffer_cell $::env(HOLD_BUFFER) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_b0_$padded -net_name hold_b0_net_$padded
  note_change hold_b0_$padded
  puts [format "B0 repair: hold_b0_%d at %s, hold %.1f to %.1f ps" $padded $endpoint_name $slack \
    [pin_slack $endpoint min -to]]
}
puts "Figure b0_hold_buffers: $padded"

# Find the new, resized and moved cells
proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] ||
        [dict get $::before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Keep every cell in place but the resized and new ones
# A Vt swap keeps the footprint, so such cells stay locked with the unchanged ones, and clock tree cells stay locked
# whatever their size, since a wider one was only taken where it fits at its origin.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      ([footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]] ||
       [dict exists $clock_cells [regsub -all {\\} $name {}]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legalize_args {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)] && $::env(PLACE_MAX_DISPLACEMENT) ne ""} {
  set legalize_args [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}
detailed_placement {*}$legalize_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that every clock tree cell kept its place
foreach name [dict keys $clock_cells] {
  set inst [$block findInst [db_name $name]]
  if {[lrange [dict get $before [$inst getName]] 1 2] ne [$inst getLocation]} {
    error "B0 repair: clock tree cell $name moved to [$inst getLocation]"
  }
}

# Remove the wires of every net on a resized, moved or new cell
set rerouted [dict create]
set in_place {}
foreach inst [changed_cells] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation] &&
      [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    lappend in_place $name
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Add the nets that lost their wires with a rejected master
# A trial master is swapped back when it does not help, and the incremental global route removes the wires of
# that cell's nets all the same.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set rerouted [$net getName] $net
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion
global_connect
puts "Figure b0_nets_rerouted: [dict size $rerouted]"

# Count the nets that the global route left without wires
# The incremental global route also reroutes nets around the changes to relieve congestion, and removes their
# wires, so the detailed route takes every net without wires, and its stage checks that none is left.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set rerouted [$net getName] $net
    incr unwired
  }
}
puts "Figure b0_nets_without_wires: $unwired"

# Report the changes on estimated wires
set changed [changed_cells]
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
  puts "B0 repair: $name, $was to [[$inst getMaster] getName] [$inst getLocation]"
}
puts "Figure b0_cells_changed: [llength $changed]"
puts "Figure b0_cells_allowed: $allowance"
report_state swapped

# Write the nets to route
set channel [open $out/5_3_rerouted.txt w]
puts $channel [join [dict keys $rerouted] \n]
close $channel
puts "B0 repair: stage took [expr {[clock seconds] - $started}] s"
write_db $out/5_3_grt.odb
