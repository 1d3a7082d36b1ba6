# Clock tree and timing repair

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set started [clock seconds]

read_db $out/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# Note each register's clock gating before the tree is edited
source $::env(FLOW_DIR)/clock_gating.tcl
set gating_before [register_gating $block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M4 to M6 at about 19.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The builder would put the SRAMs, or a top's hardened blocks, on a macro tree of their own, with the SRAMs
# clocked well before the flops and the blocks' leaves 770 ps apart from them, so their pins are hung on an
# earlier branch of the register tree once it is built.
set macro_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm
  if {![string match fakeram* [$master getName]]} {
    lappend block_pins $iterm
  }
  $iterm disconnect
}
puts "Clock tree: [llength $macro_pins] macro clock pins held back, [llength $block_pins] of them hardened blocks"

# Split wide clock gates
if {[info exists ::env(GATE_SPLIT)] && $::env(GATE_SPLIT) ne ""} {
  source $::env(FLOW_DIR)/clock_gate_split.tcl
  detailed_placement
}

# Build the tree
# The builder treats clock gates as macros. Left to itself it clusters them four at a time within 343 um at the top,
# where 88 gates spread over the spine, and one gated branch came out 810 ps after the rest, so a level with
# MACRO_CLUSTERING set clusters them like registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}
repair_clock_inverters
source $::env(FLOW_DIR)/clock_edit.tcl
set clock_structure [expr {[info exists ::env(CLOCK_STRUCTURE)] ? $::env(CLOCK_STRUCTURE) : ""}]
if {$clock_structure eq "spine"} {
  source $::env(FLOW_DIR)/cts_spine.tcl
}
set macro_clustering {}
if {[info exists ::env(MACRO_CLUSTERING)] && $::env(MACRO_CLUSTERING) ne ""} {
  lassign $::env(MACRO_CLUSTERING) size diameter
  set macro_clustering [list -macro_clustering_size $size -macro_clustering_max_diameter $diameter]
}
set obstructions {}
if {$clock_structure eq "spine"} {
  set obstructions -obstruction_aware
}
clock_tree_synthesis \
  {*}$obstructions \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$macro_clustering \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Finish the top's clock structure
if {$clock_structure eq "spine"} {
  finish_spine_tree
}

# Hang each macro on an earlier branch
# The SRAM inputs need 50 ps of hold at every corner, and their input flops sit beside the pins, so the SRAM clock
# must lead the flops by that hold less the flops' clock-to-output. A hardened block's pin must lead by the block's
# own insertion delay. The lead is set at the fast corner, where it is smallest, and each macro gets a driver of
# its own so that its pin does not slow the branch it taps.
set fast [lindex $corners end]
set lead [expr {$::env(MACRO_CLOCK_LEAD) * 1e-12}]
set register_mean [register_mean_arrival $fast]

set taps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set time [clock_rise_arrival [get_pins [$inst getName]/Y] $fast]
  if {$time ne ""} {
    set box [$inst getBBox]
    lappend taps [list [$output getNet] $time [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach source [get_property [all_clocks] sources] {
  set bterm [$block findBTerm [get_full_name $source]]
  set time [clock_rise_arrival $source $fast]
  if {$bterm ne "NULL" && $time ne ""} {
    set box [$bterm getBBox]
    lappend taps [list [$bterm getNet] $time [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Place a driver beside each SRAM clock pin
set driver_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set target [expr {$register_mean - $lead}]
set drivers {}
set index 0
foreach iterm $macro_pins {
  set driver [odb::dbInst_create $block $driver_master "clkmacro_$index"]
  set macro_net [odb::dbNet_create $block "clkmacro_net_$index"]
  $macro_net setSigType CLOCK
  [$driver findITerm Y] connect $macro_net
  $iterm connect $macro_net
  set pin_box [$iterm getBBox]
  $driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $driver setPlacementStatus PLACED
  lappend drivers [list $driver $iterm]
  incr index
}
detailed_placement

# Try taps from the latest that can reach the lead
# The first guess allows 15 ps for the driver and 0.4 ps a micron of wire at the fast corner, and each try is then
# timed. The latest tap that meets the lead wins, and the earliest one tried stands when none does. Hardened blocks
# get a branch of their own from the root below.
foreach entry $drivers {
  lassign $entry driver iterm
  if {[lsearch -exact $block_pins $iterm] >= 0} {
    continue
  }
  set name [[$iterm getInst] getName]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set guesses {}
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set guess [expr {$time + 15e-12 + 0.4e-12 * $distance}]
    if {$guess <= $target + 10e-12} {
      lappend guesses [list $net $guess]
    }
  }
  if {![llength $guesses]} {
    set guesses [list [lindex [lsort -real -index 1 $taps] 0]]
  }
  set tries 0
  set earliest {}
  foreach guess [lsort -real -decreasing -index 1 $guesses] {
    set net [lindex $guess 0]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [clock_rise_arrival [get_pins $name/clk] $fast]
    if {$earliest eq {} || $arrival < [lindex $earliest 1]} {
      set earliest [list $net $arrival]
    }
    incr tries
    if {$arrival <= $target || $tries == 8} {
      break
    }
  }
  if {$arrival > $target} {
    lassign $earliest net arrival
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  }
  puts [format "Clock tree: %s on %s after %d tries, %.1f ps before the flops at %s" \
    $name [$net getName] $tries [expr {($register_mean - $arrival) * 1e12}] $fast]
}

# Drive the blocks from the root and balance their leaves to the registers
if {[llength $block_pins]} {
  source $::env(FLOW_DIR)/cts_blocks.tcl
}

# Bring the registers that are far off to the mean arrival
if {[info exists ::env(PORT_SKEW_PS)] && $::env(PORT_SKEW_PS) ne ""} {
  source $::env(FLOW_DIR)/cts_skew.tcl
}
global_connect
estimate_parasitics -placement
write_db $out/4_1_tree.odb

# Read the constraints again on the built tree
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Time the shift paths too
# Leaving scan_en free lets hold repair see the scan-in paths of the shift mode; its 2.5 ns input budget belongs to that mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold with margin, at both corners
set hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
if {!$::env(SKIP_SETUP_REPAIR)} {
  repair_timing -setup -repair_tns 100 -verbose
}
# The resizer ends with RSZ-0060 at its share of buffers and keeps those placed up to then. The stage goes on with
# them, and the later stages see the misses that remain.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  puts "Clock tree: hold repair stopped at its share of 10% buffers"
}
detailed_placement
check_placement -verbose
global_connect

# Report timing at each corner
estimate_parasitics -placement
set report $out/cts_timing.rpt
close [open $report w]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  foreach {key side} {wns max whs min} {
    puts [format "Figure cts_%s_%s_ps: %.1f" $key $corner [sta::worst_slack -$side -scene $corner]]
  }
  puts [format "Figure cts_tns_%s_ps: %.1f" $corner [sta::total_negative_slack -max -scene $corner]]
}
# Check that every register kept its clock gating
# The tree's edits move registers between drivers, and a move across a gate changes what the register holds.
set gating_changed [gating_changes $gating_before $block]
puts "Figure cts_gating_changed: $gating_changed"
if {$gating_changed > 0} {
  error "Clock gating: $gating_changed registers changed their clock gate in the clock tree stage"
}
puts "Clock tree: stage took [expr {[clock seconds] - $started}] s"

write_db $out/4_cts.odb
write_sdc $out/4_cts.sdc
