# Floorplan check

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Read the flow settings
set settings {}
set file [open $::env(SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(\S+)} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
puts "Settings: $::env(SETTINGS), level $level"

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set tech [[ord::get_db] getTech]
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Sort the instances
set macros {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

# Check the routing layers of the settings, the pins and the grid
set prefix [expr {$level eq "pcd_engine" ? "ENGINE" : "TOP"}]
set allowed [expr {$level eq "pcd_engine" ? "M6" : "M7"}]
set max_layer [dict get $settings ${prefix}_MAX_LAYER]
verdict [expr {[layer_number $max_layer] <= [layer_number $allowed]}] "signal routing up to $max_layer (limit $allowed)"
set highest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict [expr {$highest_pin <= [layer_number $allowed]}] "signal pins up to M$highest_pin (limit $allowed)"
set highest_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set highest_signal [expr {max($highest_signal, [lindex [lsort -integer [lmap shape [$wire getShapes] {[[$shape getTechLayer] getRoutingLevel]}]] end])}]
  }
}
if {$highest_signal == 0} {
  puts "SKIP  signal wires: none routed yet"
} else {
  verdict [expr {$highest_signal <= [layer_number $allowed]}] "signal wires up to M$highest_signal (limit $allowed)"
}
set highest_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_limit [expr {$level eq "pcd_engine" ? 6 : 9}]
verdict [expr {$highest_supply > 0 && $highest_supply <= $supply_limit}] "power grid up to M$highest_supply (limit M$supply_limit)"

# Check that the macros are legal
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps 0
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        incr overlaps
      }
    }
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  verdict [expr {$inside && $on_grid && $overlaps == 0 && $fixed}] \
    "[$inst getName] inside the core $inside, on grid $on_grid, overlaps $overlaps, fixed $fixed"
}

# Check the keep-outs
set rows [$block getRows]
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL"} {
    verdict 0 "keep-out around [$inst getName]"
    continue
  }
  set left [um [$halo xMin]]
  set bottom [um [$halo yMin]]
  set clash 0
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$row_box xMax] > [$box xMin] - [$halo xMin] &&
        [$row_box yMin] < [$box yMax] + [$halo yMax] && [$row_box yMax] > [$box yMin] - [$halo yMin]} {
      incr clash
    }
  }
  verdict [expr {$left > 0 && $bottom > 0 && $clash == 0}] \
    [format "keep-out %.2f x %.2f um around %s, %d rows inside" $left $bottom [$inst getName] $clash]
}

# Check every supply pin for a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "supply pins without a net: $floating"

# Trace the scan chains from the scan_in ports
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set hops 0
  set seen {}
  while {$net ne "NULL"} {
    set next "NULL"
    set buffered "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered [[[$iterm getInst] findITerm Y] getNet]
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          break
        }
        dict set seen [$inst getName] 1
        incr length
        set next [[$inst findITerm QN] getNet]
        break
      }
    }
    # Follow repair buffers on the chain nets
    if {$next eq "NULL" && $buffered ne "NULL" && [incr hops] < 64} {
      set next $buffered
    }
    set net $next
  }
  if {$length > 0} {
    incr chains
    set longest [expr {max($longest, $length)}]
  }
}
if {$chains == 0} {
  puts "SKIP  scan chains: none stitched yet"
} else {
  verdict [expr {$longest <= 500}] "scan chains: $chains stitched, longest $longest flops (limit 500)"
}

if {$level eq "pcd_engine"} {
  # Check utilisation and shape
  # The 54% holds for the routed engine (make check-targets). The core is sized for the routed cell area, so a
  # placement that is already over 57% leaves no room for the clock tree, hold buffers and routing repairs.
  set util [expr {100.0 * $area / ($core_width * $core_height)}]
  verdict [expr {$util <= 57.0}] [format "utilisation %.2f%% at placement (at most 57; 54 +/- 3 once routed)" $util]
  set setting [expr {100.0 * [dict get $settings ENGINE_CORE_UTIL]}]
  verdict [expr {abs($setting - 54.0) <= 3.0}] [format "utilisation setting %.1f%% (54 +/- 3)" $setting]
  set aspect [expr {$core_width / $core_height}]
  verdict [expr {$aspect >= 0.9 && $aspect <= 1.1}] [format "core %.3f x %.3f um, aspect %.3f (0.9 to 1.1)" $core_width $core_height $aspect]

  # Check the macro stacks
  verdict [expr {[llength $macros] == 4}] "macros: [llength $macros] (4)"
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach side {west east} {
    set stack {}
    foreach inst $macros {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") == ($middle < $centre)} {
        lappend stack $inst
      }
    }
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
    verdict [expr {[llength $stack] == 2}] "$side stack: [llength $stack] macros (2)"
    if {[llength $stack] != 2} {
      continue
    }
    set expected [dict get $settings ENGINE_[string toupper $side]_ORIENT]
    lassign $stack lower upper
    foreach inst $stack {
      set box [$inst getBBox]
      set orient [$inst getOrient]
      verdict [expr {$orient eq $expected}] "[$inst getName] orientation $orient (settings $expected)"

      # The signal pins must face the central channel
      set pin_x 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
      }
      set pin_x [expr {$pin_x / max(1, $pins)}]
      set facing [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
      set wanted [expr {$side eq "west" ? "east" : "west"}]
      verdict [expr {$facing eq $wanted}] "[$inst getName] pin edge faces $facing (channel to the $wanted)"

      # The stack must sit flush with its core edge
      if {$side eq "west"} {
        set gap [um [expr {[$box xMin] - [$core xMin]}]]
      } else {
        set gap [um [expr {[$core xMax] - [$box xMax]}]]
      }
      verdict [expr {abs($gap) < 0.001}] [format "%s %.3f um from the %s core edge" [$inst getName] $gap $side]
    }
    set top_gap [um [expr {[$core yMax] - [[$upper getBBox] yMax]}]]
    verdict [expr {abs($top_gap) < 0.001}] [format "$side stack %.3f um from the north core edge" $top_gap]
    set between [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set aligned [expr {[[$upper getBBox] xMin] == [[$lower getBBox] xMin]}]
    set planned_gap [dict get $settings ENGINE_MACRO_GAP]
    verdict [expr {abs($between - $planned_gap) < 0.001 && $aligned}] \
      [format "$side stack gap %.3f um (%.3f), aligned %d" $between $planned_gap $aligned]
    if {$side eq "west"} {
      set name [string map {\\ {}} [$lower getName]]
      verdict [regexp {\[0\]\.[^.]+\.u_macro$} $name] "lower west macro $name is plane 0"
    }
  }

  # Check the pins
  set off_edge 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] != [$die yMin]} {
        puts "      [$bterm getName] is not on the south edge"
        incr off_edge
      }
    }
  }
  verdict [expr {$off_edge == 0 && $pin_count > 0}] "pins on the south edge: [expr {$pin_count - $off_edge}] of $pin_count"
} else {
  # Check the engine rows
  set engines [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  verdict [expr {[llength $engines] == 8}] "engines: [llength $engines] (8)"
  foreach inst $engines {
    regexp {([0-9]+)$} [$inst getName] -> index
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    verdict [expr {[$inst getOrient] eq $expected}] "[$inst getName] orientation [$inst getOrient] ($expected)"
  }

  # Check the channels between neighbours in each row
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
      set left_box [[lindex $engines $left] getBBox]
      set right_box [[lindex $engines $right] getBBox]
      set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
      verdict [expr {$channel >= 0 && $channel <= 12.0}] [format "channel u_engine_%d to u_engine_%d %.3f um (at most 12)" $left $right $channel]
    }
  }

  # Check the pin edges
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[regexp {^(ing|clk$|rst_n$)} $name]} {
      set edge south
      set ok [expr {[$box yMin] == [$die yMin]}]
    } elseif {[regexp {^egr} $name]} {
      set edge north
      set ok [expr {[$box yMax] == [$die yMax]}]
    } else {
      set edge "west or east"
      set ok [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    }
    if {!$ok} {
      verdict 0 "$name on the $edge edge"
    }
    dict incr edges $edge
  }
  dict for {edge count} $edges {
    puts "      $count pins checked for the $edge edge"
  }
}

if {$failures} {
  puts "FAIL: $failures floorplan checks failed"
  exit 1
}
puts "PASS: floorplan of $level"
