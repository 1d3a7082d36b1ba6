# Timer and database helpers for repairs on a routed database

# Worst slew of a pin or a net at one corner
proc pin_slew {pin {scene SS}} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}
proc net_slew {net {scene SS}} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [pin_slew $pin $scene])}]
  }
  return $worst
}

# Worst slack in ps of the paths through a pin or to an endpoint, at every corner or at the ones named
proc pin_slack {pin min_max {where -through} {scenes {}}} {
  set worst 1e6
  set scene_option [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  foreach end [find_timing_paths $where $pin -path_delay $min_max {*}$scene_option -group_path_count 1 \
    -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Database terminal of a timer pin
# The database keeps the brackets of flattened names escaped, and the timer prints them plain.
proc db_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}
proc db_iterm {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$::block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
  return [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
}

# Next master in Vt order, R to L to SL with a step of 1
proc vt_step {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + $step}]
  return [expr {$index < 0 || $index > 2 ? "" : "$base[lindex {R L SL} $index]"}]
}

# Timer object of an endpoint's name, a pin or a port
proc timer_endpoint {name} {
  set endpoint [get_pins -quiet $name]
  return [expr {$endpoint ne "" ? $endpoint : [get_ports $name]}]
}

# Slack in ps of the worst path to an endpoint, and the cells that drive it, from the endpoint back
# Each cell maps to its output pin on the path and its master. Clock tree cells are left out, because a step there
# moves every register below it.
proc path_cells {endpoint min_max {scenes {}}} {
  set scene_option [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  set end [lindex [find_timing_paths -to $endpoint -path_delay $min_max {*}$scene_option -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set cells [dict create]
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {![dict exists $cells $name]} {
      dict set cells $name [list $pin [get_property $inst ref_name]]
    }
  }
  return [list [expr {[$end slack] * 1e12}] $cells]
}
