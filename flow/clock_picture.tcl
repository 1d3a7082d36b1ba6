# Placement and clock structure for a picture

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set channel [open $::env(SHAPES) w]

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Write the die and each block's outline
set die [$block getDieArea]
puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "block $corners"
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }

  # Name each cell's unit by the first part of its name
  set name [$inst getName]
  set output [$inst findITerm Y]
  set unit other
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    set unit clock
  } elseif {[regexp {^[gu]_([a-z_]+)} $name -> prefix]} {
    set unit $prefix
  }
  puts $channel "cell $unit $corners"
}

# Write a segment from each structure driver to each of its loads
set segments 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq {} || ![regexp {^clk(spine|block)_} [$driver getName]]} {
    continue
  }
  set from [$driver getBBox]
  foreach load $loads {
    set to [$load getBBox]
    puts $channel "wire [microns [expr {([$from xMin] + [$from xMax]) / 2}]] [microns [expr {([$from yMin] + [$from yMax]) / 2}]]\
      [microns [expr {([$to xMin] + [$to xMax]) / 2}]] [microns [expr {([$to yMin] + [$to yMax]) / 2}]]"
    incr segments
  }
}
close $channel
puts "Clock picture: $segments segments of the clock structure written to $::env(SHAPES)"
