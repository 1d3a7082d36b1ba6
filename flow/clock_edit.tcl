# Clock tree edits

# Place a buffer that drives a new clock net
proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Mean rise arrival of the register clock pins, over one corner or the mean of several
proc register_mean_arrival {corners} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    foreach corner $corners {
      set time [clock_rise_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean rise arrival of a list of pin names, over one corner or the mean of several
proc pins_mean_arrival {names corners} {
  set times {}
  foreach name $names {
    foreach corner $corners {
      lappend times [clock_rise_arrival [get_pins $name] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay groups of clock pins until each group meets its target
# A group is {label driver pins target}. Delay buffers go in front of the driver's input (a clock gate's CLK), several at a time from the
# delay that the group's last buffers gave, and the whole design is timed once a round.
proc pad_clock_groups {groups corner master {first_unit 15e-12}} {
  set unit [dict create]
  set added [dict create]
  set last [dict create]
  foreach group $groups {
    lassign $group label
    dict set unit $label $first_unit
    dict set added $label 0
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set pending 0
    foreach group $groups {
      lassign $group label driver pins target
      set arrival [pins_mean_arrival $pins $corner]
      if {[dict exists $last $label]} {
        lassign [dict get $last $label] before count
        if {$count > 0 && $arrival > $before} {
          dict set unit $label [expr {max(($arrival - $before) / $count, 5e-12)}]
        }
      }
      set gap [expr {$target - $arrival}]
      set count [expr {min(int(floor(($gap + 4e-12) / [dict get $unit $label])), 8)}]
      dict set last $label [list $arrival [expr {max($count, 0)}]]
      if {$count <= 0} {
        continue
      }
      incr pending
      set location [$driver getLocation]
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      for {set index 0} {$index < $count} {incr index} {
        set number [dict get $added $label]
        set upstream [$input getNet]
        set delayed [clock_buffer $master ${label}_delay_$number {*}$location $upstream]
        $input disconnect
        $input connect $delayed
        dict incr added $label
      }
    }
    if {!$pending} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach group $groups {
    lassign $group label driver pins target
    puts [format "Clock tree: %s at %.1f ps for a target of %.1f ps at %s, %d delay buffers" $label \
      [expr {[pins_mean_arrival $pins $corner] * 1e12}] [expr {$target * 1e12}] $corner [dict get $added $label]]
  }
}

# Rise arrival of a clock pin at one corner
proc clock_rise_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
      set time [expr {$time eq "" ? [$path arrival] : max($time, [$path arrival])}]
    }
  }
  $paths finish
  return $time
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc clock_net_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[clock_net_registers [$output getNet]]
      }
    }
  }
  return $pins
}

# Delay buffers in a chain
proc chain_length {label} {
  set block [ord::get_db_block]
  set length 0
  while {[$block findInst ${label}_delay_$length] ne "NULL"} {
    incr length
  }
  return $length
}

# Lengthen or shorten a chain in front of its driver
# Buffers are added and removed next to the driver, as the clock tree stage added them.
proc shift_chain {label driver count} {
  global delay_master
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set number [chain_length $label]
    set delayed [clock_buffer $delay_master ${label}_delay_$number {*}[$driver getLocation] [$input getNet]]
    $input disconnect
    $input connect $delayed
  }
  for {set index 0} {$index < -$count} {incr index} {
    set buffer [$block findInst ${label}_delay_[expr {[chain_length $label] - 1}]]
    set upstream [[$buffer findITerm A] getNet]
    set delayed [[$buffer findITerm Y] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
  }
}

# Move each hardened block's branch by whole delay buffers until its registers meet a target over the corners
# A block's registers lie its own mean insertion delay (latency, a dict of seconds by corner) after its clock pin.
# The branch's chain is named after the block, as the clock tree stage built it, and the gap is the mean over the
# corners, because the block's own tree grows more from FF to SS than the top's.
proc balance_block_branches {targets latency unit} {
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gap 0.0
    dict for {corner target} $targets {
      set pin [clock_rise_arrival [get_pins [$inst getName]/clk] $corner]
      set gap [expr {$gap + ($target - $pin - [dict get $latency $corner]) / [dict size $targets]}]
    }
    set label clkblock_[$inst getName]
    set steps [expr {max(round($gap / $unit), -[chain_length $label])}]
    if {$steps != 0} {
      shift_chain $label $driver $steps
    }
    lappend moves [list [$inst getName] $gap $steps]
  }
  return $moves
}

# Mean register latency of a hardened block at each corner, from its clock report, in seconds
proc block_register_latency {report corners} {
  set latency {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^registers (\S+) .* mean ([0-9.]+) } $line -> corner mean]} {
      dict set latency $corner [expr {$mean * 1e-12}]
    }
  }
  close $channel
  foreach corner $corners {
    if {![dict exists $latency $corner]} {
      error "no block register latency at $corner in $report"
    }
  }
  return $latency
}
