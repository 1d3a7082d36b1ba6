# Top clock distribution

# The top's registers lie in the spine between the engine rows and in the south and north bands beyond them. A tree
# left to the builder over the whole die, with the late port registers then moved onto long taps, spread the routed
# spine over 303.7 ps at SS (run 2026-12-24-pcd_top-rebuild). So the top is clocked by a fixed structure: a trunk
# from the clock pin up the centre channel, and for each of the three regions a balanced binary tree of repeaters
# along its centre line, whose leaves are all the same wire and buffer distance from the region's root. Each register
# or clock gate is hung on the nearest leaf of its region, and the builder makes the leaf clusters below. The
# regions and then the leaves are brought to the latest one's mean arrival with delay buffers at their roots.
# Expects block, corners and the procedures of clock_edit.tcl from cts.tcl, with the macro clock pins held back.

set slow [lindex $corners 0]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set repeat_step [ord::microns_to_dbu $::env(CLOCK_REPEAT_UM)]
set source [lindex [get_property [all_clocks] sources] 0]
set source_bterm [$block findBTerm [get_full_name $source]]
set source_net [$source_bterm getNet]

# Find the engine rows and the centre lines of the three regions
set core [$block getCoreArea]
set lower_bottom [$core yMax]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set upper_top [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    set upper_top [expr {max($upper_top, [$box yMax])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set width [expr {[$core xMax] - [$core xMin]}]
set line_y [dict create \
  south [expr {([$core yMin] + $lower_bottom) / 2}] \
  spine [expr {($lower_top + $upper_bottom) / 2}] \
  north [expr {($upper_top + [$core yMax]) / 2}]]

# Collect the sinks on the clock pin's net
set sinks {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Place repeaters along a straight clock line, one every step short of its end
proc clock_line {name master step from_x from_y to_x to_y input_net} {
  set net $input_net
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set index 0
  for {set travelled $step} {$travelled < $length} {incr travelled $step} {
    set fraction [expr {double($travelled) / $length}]
    set x [expr {round($from_x + $fraction * ($to_x - $from_x))}]
    set y [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    set net [clock_buffer $master ${name}_$index $x $y $net]
    incr index
  }
  return $net
}

# Instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Run the trunk from the clock pin to the spine and on to the north band
# The pin sits in the south band at the mouth of the centre channel, so the south tree starts beside it.
set port_box [$source_bterm getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [clock_buffer $trunk_master clkspine_root $root_x [dict get $line_y south] $source_net]
set region_input [dict create south $root_net]
dict set region_input spine [clock_line clkspine_trunk_spine $trunk_master $repeat_step \
  $root_x [dict get $line_y south] $root_x [dict get $line_y spine] $root_net]
dict set region_input north [clock_line clkspine_trunk_north $trunk_master $repeat_step \
  $root_x [dict get $line_y spine] $root_x [dict get $line_y north] [dict get $region_input spine]]

# Split a line into a balanced binary tree
# Each node drives two children a quarter of its span away, each with half the span, so that every leaf lies the
# same wire length and number of buffers from the node.
proc clock_line_tree {name x y span depth input_net} {
  global trunk_master repeat_step
  set node_net [clock_buffer $trunk_master $name $x $y $input_net]
  if {$depth == 0} {
    return [list [list $node_net $x $y]]
  }
  set leaves {}
  foreach side {0 1} sign {-1 1} {
    set child_x [expr {$x + $sign * $span / 4}]
    set child_net [clock_line ${name}_${side}w $trunk_master $repeat_step $x $y $child_x $y $node_net]
    lappend leaves {*}[clock_line_tree ${name}_$side $child_x $y [expr {$span / 2}] [expr {$depth - 1}] $child_net]
  }
  return $leaves
}

# Build the region trees
set leaves [dict create]
foreach region {south spine north} depth [list $::env(CLOCK_BAND_DEPTH) $::env(CLOCK_SPINE_DEPTH) $::env(CLOCK_BAND_DEPTH)] {
  dict set leaves $region [clock_line_tree clkspine_$region $centre_x [dict get $line_y $region] $width $depth \
    [dict get $region_input $region]]
}

# Hang each sink on the nearest leaf of its region
# Cells in a channel between engines join the region whose centre line is nearer. Clock gates hang on the leaf
# itself, and the leaf's free registers on a driver of their own beside it, because the gated trees below the
# gates came out 60 to 120 ps after the free registers of the same leaf (run 2026-12-24-pcd_top-spine-tree), and the
# free driver can then be delayed to match them.
set hung [dict create south 0 spine 0 north 0]
set leaf_sinks [dict create]
set free_nets [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region spine
  if {$y < $lower_top && $y - [dict get $line_y south] < [dict get $line_y spine] - $y} {
    set region south
  } elseif {$y > $upper_bottom && [dict get $line_y north] - $y < $y - [dict get $line_y spine]} {
    set region north
  }
  set best {}
  foreach leaf [dict get $leaves $region] {
    set distance [expr {abs([lindex $leaf 1] - $x)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  set net [lindex $best 0]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    if {![dict exists $free_nets $net]} {
      foreach leaf_iterm [$net getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
          set leaf_driver [$leaf_iterm getInst]
        }
      }
      dict set free_nets $net [clock_buffer $trunk_master [$leaf_driver getName]_free {*}[$leaf_driver getLocation] $net]
    }
    set net [dict get $free_nets $net]
  }
  $iterm disconnect
  $iterm connect $net
  dict lappend leaf_sinks $net [list $x $y]
  dict incr hung $region
}

# Bring each leaf to the middle of its sinks
# The tree's leaves are evenly spaced, but the band registers sit in groups at their pins, and a leaf left far from
# its group had its long wire split by the builder's repair, which hung a copy of the driver ahead of its delays.
# A leaf driver moved onto its group instead left one unbuffered wire of up to 190 um ahead of it, 132 ps at FF,
# and since wire delay hardly changes between the corners, the ingress pin registers balanced at SS came out 40 ps
# late at FF (run 2026-12-25-pcd_top-spine). So a driver near its group moves there, and a farther one keeps its
# place and reaches the group through repeaters at the trunk's spacing, ending in a buffer that takes the sinks.
# The free registers' driver stays on the leaf and reaches its own group the same way.
dict for {net points} $leaf_sinks {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($middle_x - $driver_x) + abs($middle_y - $driver_y) <= $repeat_step / 2} {
    $driver setLocation $middle_x $middle_y
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "[$driver getName]_free"} {
      lappend loads $iterm
    }
  }
  set reach_net [clock_line [$driver getName]_reach $trunk_master $repeat_step $driver_x $driver_y $middle_x $middle_y $net]
  set local_net [clock_buffer $trunk_master [$driver getName]_local $middle_x $middle_y $reach_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $local_net
  }
}
puts "Clock tree: [dict get $hung south] sinks in the south band, [dict get $hung spine] in the spine and\
  [dict get $hung north] in the north band, on [llength [dict get $leaves south]], [llength [dict get $leaves spine]]\
  and [llength [dict get $leaves north]] leaves"
detailed_placement

# Note each trunk buffer's input net
# The builder grows a tree of its own on every net with two or more loads, trunk nets included, which put about
# 240 ps of extra buffers into the trunk of a trial (run 2026-12-24-pcd_top-spine-tree). Its buffers there are
# taken out again once it has built and balanced the leaf clusters and the gated trees below them.
set trunk_inputs [dict create]
foreach inst [$block getInsts] {
  if {[string match clkspine_* [$inst getName]]} {
    dict set trunk_inputs [$inst getName] [[[$inst findITerm A] getNet] getName]
  }
}

# Reconnect the trunk as built and remove the builder's buffers left without loads
proc restore_clock_trunk {trunk_inputs} {
  set block [ord::get_db_block]
  dict for {name net_name} $trunk_inputs {
    set input [[$block findInst $name] findITerm A]
    if {[[$input getNet] getName] ne $net_name} {
      $input disconnect
      $input connect [$block findNet $net_name]
    }
  }
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [string match clkspine_* [$inst getName]]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set live 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
          set live 1
          break
        }
      }
      if {$live} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
          incr removed
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Take the builder's buffers off the trunk, then bring the regions and their leaves to the latest mean arrival
# The regions' roots are delayed first, so that a leaf needs at most a few buffers for the spread of its own cluster.
# Both are set at the slow corner, where the target on the routed spread is.
proc finish_spine_tree {} {
  global block leaves free_nets trunk_inputs slow delay_master
  puts "Clock tree: [restore_clock_trunk $trunk_inputs] cells of the builder taken off the trunk"
  puts "Clock tree: [move_gates_to_trees] clock gates moved beside the tree they drive"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set region_groups {}
  set region_latest 0.0
  foreach region {south spine north} {
    set driver [$block findInst clkspine_$region]
    set pins [clock_net_registers [[$driver findITerm Y] getNet]]
    if {![llength $pins]} {
      continue
    }
    set region_latest [expr {max($region_latest, [pins_mean_arrival $pins $slow])}]
    lappend region_groups [list clkspine_pad_$region $driver $pins]
  }
  pad_clock_groups [lmap group $region_groups {list {*}$group $region_latest}] $slow $delay_master 30e-12

  # Bring the early clock gates of each leaf up to the leaf's mean
  # The builder hangs some gates of a leaf one level higher than the rest, and those registers came out up to 100 ps
  # before the rest of their leaf (run 2026-12-25-pcd_top-spine). Late gates stay as they are.
  set gate_groups {}
  set late_gates {}
  dict for {region region_leaves} $leaves {
    foreach leaf $region_leaves {
      set gates [leaf_clock_gates [lindex $leaf 0]]
      if {![llength $gates]} {
        continue
      }
      set means {}
      set all_pins {}
      foreach gate $gates {
        set pins [clock_net_registers [[$gate findITerm GCLK] getNet]]
        if {[llength $pins]} {
          lappend means [list $gate $pins [pins_mean_arrival $pins $slow]]
          lappend all_pins {*}$pins
        }
      }
      if {![llength $all_pins]} {
        continue
      }
      set leaf_mean [pins_mean_arrival $all_pins $slow]
      foreach entry $means {
        lassign $entry gate pins mean
        if {$mean < $leaf_mean - 10e-12} {
          lappend gate_groups [list [$gate getName]_pad $gate $pins $leaf_mean]
        } elseif {$mean > $leaf_mean + 15e-12} {
          lappend late_gates [list $gate $pins $mean $leaf_mean]
        }
      }
    }
  }
  puts "Clock tree: [llength $gate_groups] clock gates more than 10 ps before their leaf's mean"

  # Lift each late clock gate above the builder's buffer that drives it
  # A few gates of a leaf came out 25 to 55 ps after its mean (run 2026-12-25-pcd_top-spine), deeper in the leaf's
  # cluster tree than the rest. A move is kept only when it brings the gate nearer its leaf's mean.
  set lifted 0
  foreach entry $late_gates {
    lassign $entry gate pins mean leaf_mean
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set buffer [net_driver $net]
    if {$buffer eq {} || ![string match clkbuf* [$buffer getName]]} {
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved [pins_mean_arrival $pins $slow]
    if {abs($moved - $leaf_mean) < abs($mean - $leaf_mean)} {
      incr lifted
      if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "Clock tree: $lifted of [llength $late_gates] clock gates more than 15 ps after their leaf's mean lifted one level"
  if {[llength $gate_groups]} {
    pad_clock_groups $gate_groups $slow $delay_master
  }

  set leaf_groups {}
  set free_groups {}
  set leaf_latest 0.0
  dict for {region region_leaves} $leaves {
    foreach leaf $region_leaves {
      set net [lindex $leaf 0]
      set free_pins {}
      if {[dict exists $free_nets $net]} {
        set free_net [dict get $free_nets $net]
        set free_pins [clock_net_registers $free_net]
        lappend free_groups [list [net_driver $free_net] $free_pins]
      }
      set gated_pins [lmap pin [clock_net_registers $net] {expr {[lsearch -exact $free_pins $pin] < 0 ? $pin : [continue]}}]
      if {![llength $gated_pins]} {
        continue
      }
      set leaf_latest [expr {max($leaf_latest, [pins_mean_arrival $gated_pins $slow])}]
      set driver [net_driver $net]
      lappend leaf_groups [list [$driver getName]_pad $driver $gated_pins]
    }
  }
  pad_clock_groups [lmap group $leaf_groups {list {*}$group $leaf_latest}] $slow $delay_master 30e-12
  pad_clock_groups [lmap group $free_groups {list [[lindex $group 0] getName]_pad {*}$group $leaf_latest}] \
    $slow $delay_master 30e-12
}

# Clock gates below a clock net, through buffers and inverters
proc leaf_clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lappend gates $inst
    } elseif {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend gates {*}[leaf_clock_gates [$output getNet]]
      }
    }
  }
  return $gates
}

# Move each clock gate that stands far from its tree beside the tree's first buffer
# The placer puts a gate by its enable logic, and the builder roots the gated tree at the registers, so the gate's
# one-cell drive carried the wire between them. Retry timer 3's gate drove 19.3 fF over 28.9 um at 304 ps of slew
# at SS, and its registers missed hold by 150.6 ps (run 2026-12-26-pcd_top-egress-spread). The leaf buffer above
# the gate drives that wire instead.
proc move_gates_to_trees {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 10.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $limit} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement
  return $moved
}
