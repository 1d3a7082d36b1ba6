# Clock gating of each register

# Follow a net up through buffers to the net that a gate, a port or another cell drives
proc unbuffered_source {net} {
  while {true} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Name the gating of every register by the inputs of the clock gate above it
# Copies of a split gate share their inputs, so they name the same gating.
proc register_gating {block} {
  set gating [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || [string match ICG* [$master getName]] || $clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      dict set gating [$inst getName] none
      continue
    }
    lassign [unbuffered_source $net] source driver
    if {$driver eq {}} {
      dict set gating [$inst getName] "port [$source getName]"
    } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set inputs {}
      foreach pin {CLK ENA SE} {
        lappend inputs [[lindex [unbuffered_source [[[$driver getInst] findITerm $pin] getNet]] 0] getName]
      }
      dict set gating [$inst getName] "gate $inputs"
    } else {
      dict set gating [$inst getName] "cell [[[$driver getInst] getMaster] getName]"
    }
  }
  return $gating
}

# Count the registers whose gating differs from a saved map, and print the first few
proc gating_changes {before block} {
  set after [register_gating $block]
  set changed 0
  dict for {name gating} $before {
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : "missing"}]
    if {$now ne $gating} {
      if {$changed < 5} {
        puts "Clock gating: $name was {$gating}, now {$now}"
      }
      incr changed
    }
  }
  return $changed
}
