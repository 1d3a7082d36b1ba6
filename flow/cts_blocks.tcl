# Hardened block clock branches

# Each block's registers sit MACRO_CLOCK_LEAD (its own mean insertion delay over the slow and fast corners) after its
# clock pin, so the pin must be clocked that much before the spine's registers. Hung on taps of the register tree, blocks far
# from any branch came out up to 126 ps late, and their long wires loaded the root with 81 fF. Each block is therefore
# driven by a branch of its own from the root: a trunk up the centre channel to the middle of the spine, a chain along
# the spine to the block's column, and delay buffers in front of its driver until its pin meets the lead.
# The balance is set on the mean of the slow and fast corners. The block's own tree grows more from FF to SS than the
# spine's repeater trees, so leaves balanced at FF alone came out 80 ps late at SS (run 2026-12-25-pcd_top-spine),
# while a balanced mean leaves them about as late at one corner as early at the other.
# Expects block, corners, drivers, block_pins, lead, clock_rise_arrival and the procedures of clock_edit.tcl from cts.tcl.

set source [lindex [get_property [all_clocks] sources] 0]
set source_bterm [$block findBTerm [get_full_name $source]]
set source_net [$source_bterm getNet]
set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set step [ord::microns_to_dbu 80]

# Chain buffers from one point to another, one every step along x and then y
proc clock_chain {name from_x from_y to_x to_y input_net} {
  global chain_master step
  set net $input_net
  set index 0
  foreach {axis start end} [list x $from_x $to_x y $from_y $to_y] {
    set length [expr {abs($end - $start)}]
    set direction [expr {$end >= $start ? 1 : -1}]
    for {set travelled $step} {$travelled < $length + $step / 2} {incr travelled $step} {
      set along [expr {$start + $direction * min($travelled, $length)}]
      if {$axis eq "x"} {
        set net [clock_buffer $chain_master ${name}_$index $along $from_y $net]
      } else {
        set net [clock_buffer $chain_master ${name}_$index $to_x $along $net]
      }
      incr index
    }
  }
  return $net
}

# Balance on delays without the derates
# Sign-off takes a register's arrival as the mean of its early and late times. Balanced on the late times, the
# blocks' leaves came out about 11 ps late with the 5% derates (run 2026-12-25-pcd_top-spine). The constraints, derates
# included, are read again once the tree is built.
unset_timing_derate

# Find the middle of the spine between the two rows of blocks
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set lower_top [$die yMin]
set upper_bottom [$die yMax]
foreach iterm $block_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] < $die_middle} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set spine_y [expr {($lower_top + $upper_bottom) / 2}]

# Run the trunk from the clock pin to the middle of the spine
set port_box [$source_bterm getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [[$block getCoreArea] yMin]
set root_net [clock_buffer $chain_master clkblock_root $root_x $root_y $source_net]
set spine_net [clock_chain clkblock_trunk $root_x $root_y $root_x $spine_y $root_net]

# Run a chain along the spine to each column of blocks, shared by the block above and the one below
set columns {}
foreach entry $drivers {
  lassign $entry driver iterm
  if {[lsearch -exact $block_pins $iterm] < 0} {
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![dict exists $columns $pin_x]} {
    dict set columns $pin_x [clock_chain clkblock_column_[dict size $columns] $root_x $spine_y $pin_x $spine_y $spine_net]
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [dict get $columns $pin_x]
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# Delay the register tree where a block's branch cannot lead by enough
# The register tree's root buffers are the other inputs on the source net.
set latest 0.0
foreach iterm $block_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set latest [expr {max($latest, [pins_mean_arrival [list $name] $corners])}]
}
set registers [register_mean_arrival $corners]
set needed [expr {$latest + $lead}]
set register_roots {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkblock_root"} {
    lappend register_roots $iterm
  }
}
set root_delays 0
while {$registers < $needed && $root_delays < 20} {
  set delayed [clock_buffer $delay_master clkblock_register_delay_$root_delays $root_x $root_y $source_net]
  foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $delayed
  }
  set register_roots [list [[$block findInst clkblock_register_delay_$root_delays] findITerm A]]
  incr root_delays
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set registers [register_mean_arrival $corners]
}
puts [format "Clock tree: registers at %.1f ps over %s after %d delay buffers at the root, the latest block pin at %.1f ps" \
  [expr {$registers * 1e12}] $corners $root_delays [expr {$latest * 1e12}]]

# Delay each block's driver until its pin leads the registers by the block's own insertion delay
set target [expr {$registers - $lead}]
set groups {}
foreach entry $drivers {
  lassign $entry driver iterm
  if {[lsearch -exact $block_pins $iterm] >= 0} {
    lappend groups [list clkblock_[[$iterm getInst] getName] $driver \
      [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $target]
  }
}
# Guess 30 ps a delay buffer in the first round, since a buffer once added stays. At 15 ps four of the eight blocks
# came out 17 to 24 ps past their target.
pad_clock_groups $groups $corners $delay_master 30e-12
