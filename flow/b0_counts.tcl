# B0 exposure counts

# Count the instances of a level, fill and taps aside
proc countable_instances {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr count
    }
  }
  return $count
}

# Count the nets whose slowest edge at the slow corner is over a limit in ps
proc nets_over_slew {limit} {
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
  set over 0
  dict for {name worst} $net_slew {
    if {$worst > $limit} {
      incr over
    }
  }
  return [list $over [dict size $net_slew]]
}

# Count the endpoints with less hold slack than a limit in ps at the fast corner
proc thin_hold_endpoints {limit} {
  return [llength [find_timing_paths -path_delay min -scenes FF -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1]]
}
