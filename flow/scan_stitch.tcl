# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_base [expr {[info exists ::env(SCAN_BASE)] ? $::env(SCAN_BASE) : 0}]
set chain_limit 500

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total == 0} {
  error "no scan flops to stitch"
}

# Find the middle of the spine between the engine rows
# At the top, the scan ports stand on the west and east edges along the spine, so each chain starts and ends there.
set pivot ""
if {[info exists ::env(SCAN_PIVOT)] && $::env(SCAN_PIVOT) eq "spine"} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
  }
  set rows [lsort -integer -unique $rows]
  if {[llength $rows] != 4} {
    error "expected two rows of engines, found edges at $rows"
  }
  set pivot [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
}

# Cut the block into one vertical strip a chain
# Each chain runs north along the west half of its strip and back south along the east half, so it starts and ends at
# the south edge. Around a pivot, it runs south from the pivot along the west half, north along the whole east half,
# and back south to the pivot along the west half.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  if {$pivot eq ""} {
    set north [lsort -integer -index 2 $west]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [concat $north $south]
  } else {
    set below [lsort -integer -decreasing -index 2 [lmap flop $west {expr {[lindex $flop 2] < $pivot ? $flop : [continue]}}]]
    set above [lsort -integer -decreasing -index 2 [lmap flop $west {expr {[lindex $flop 2] >= $pivot ? $flop : [continue]}}]]
    set east [lsort -integer -index 2 [lrange $strip $half end]]
    lappend chains [concat $below $east $above]
  }
}

# Connect scan_in through the chain to scan_out
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set longest [expr {max($longest, [llength $members])}]
  set port_index [expr {$chain_base + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $port_index"
  }
  set previous [$scan_in getNet]
  foreach entry $members {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Give scan_out a net of its own driven by the last flop
  # Synthesis tied the RTL's scan_out low through a buffer, which must go with
  # its net, or the written netlist keeps a second driver named scan_out.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set input_nets {}
        foreach pin [$driver getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend input_nets [$pin getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach tie_net $input_nets {
          if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
              odb::dbNet_destroy $tie_net
            }
          }
        }
      }
    }
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain_out_$port_index"]
  $scan_out connect $out_net

  # Buffer the chain's end at the last flop and again at the pin
  # repair_design leaves a net on a port alone, and the first routed engines had scan outputs at up to 302 ps
  # behind a buffer 127 um from the pin. The wire across the block is now an internal net that the repairs see.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_buffer_$port_index"]
  set cross_net [odb::dbNet_create $block "scan_chain_end_$port_index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $cross_net
  set last_box [[lindex $members end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_chain_port_$port_index"]
  [$port_buffer findITerm A] connect $cross_net
  [$port_buffer findITerm Y] connect $out_net
  set pin_box [$scan_out getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth] * 2)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
}
# Leave an over-long chain to the floorplan check, so the placement can still be timed
if {$longest > $chain_limit} {
  puts "Warning: longest scan chain has $longest flops, over $chain_limit"
}
puts "Scan stitching: $total flops in $chain_count chains from port $chain_base, longest $longest"
