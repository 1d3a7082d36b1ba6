# Clock gate split by location

# A gate from synthesis drives every register of its enable, wherever the placer put them. At the top, one egress
# buffer entry's 258 registers cover the spine and the channels above it, and the tree under such a gate came out
# 545 ps later than its neighbour's. Each wide gate is therefore copied, and each copy drives one compact group of
# its registers, so that every gated branch is a small tree of about the same depth.
# Expects block, and GATE_SPLIT as the largest group in sinks and its largest side in um.

lassign $::env(GATE_SPLIT) group_sinks group_span
set group_span [ord::microns_to_dbu $group_span]

# Cut a list of {iterm x y} at the median of its longer side until each part is small
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Collect the gates first, since copies join the block's instance list
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set split_gates 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # List the gate's sinks with their locations
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set groups [split_sinks $sinks $group_sinks $group_span]
  if {[llength $groups] == 1} {
    continue
  }
  incr split_gates

  # Keep the gate on the group nearest to it and give each other group a copy beside its registers
  # A gate fixed with the egress stages keeps its place, and the others move to their group.
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set centres {}
  set own 0
  set nearest {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set own [llength $centres]
    }
    lappend centres [list $x $y]
  }
  set number 0
  foreach group $groups centre $centres {
    lassign $centre x y
    if {$number == $own} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$number"]
      foreach iterm [$gate getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$iterm isOutputSignal]} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
      }
      set group_net [odb::dbNet_create $block "[$net getName]_split_$number"]
      $group_net setSigType CLOCK
      [$driver findITerm GCLK] connect $group_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr copies
    }
    if {![$driver isFixed]} {
      $driver setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
      $driver setPlacementStatus PLACED
    }
    incr number
  }
}

puts "Clock gates: $split_gates of [llength $gates] split into groups of at most $group_sinks sinks and\
  [ord::dbu_to_microns $group_span] um, $copies copies added"

# Buffer the enable nets, which now reach every copy
estimate_parasitics -placement
repair_design
