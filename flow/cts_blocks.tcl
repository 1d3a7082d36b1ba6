# Balance the hardened blocks' leaves to the registers

# Each block's registers sit MACRO_CLOCK_LEAD (its own mean insertion delay at the fast corner) after its clock pin,
# and its pin has been hung on the earliest branch that reaches that lead. Where no branch is early enough, the
# register tree is delayed at its root with the tree's own buffer until the blocks' leaves and the registers arrive
# together, and where the blocks come out early their drivers are delayed instead. The balance is set at the fast
# corner, and since both paths are mostly cell delay it holds at the slow corner too.
# Expects block, block_pins, lead, fast and clock_rise_arrival from cts.tcl.

set source [lindex [get_property [all_clocks] sources] 0]
set source_net [[$block findBTerm [get_full_name $source]] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

# Mean rise arrival of the register clock pins
proc register_mean_arrival {corner} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set time [clock_rise_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean arrival of the blocks' registers, their pins plus the blocks' own delay
proc block_leaf_arrival {corner} {
  global block_pins lead
  set times {}
  foreach iterm $block_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend times [expr {[clock_rise_arrival [get_pins $name] $corner] + $lead}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Put one delay buffer in front of a list of input pins that share a net
proc insert_delay {iterms name} {
  global block delay_master
  set upstream [[lindex $iterms 0] getNet]
  set delay [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $delay setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  return [$delay findITerm A]
}

# Add delay on the earlier side, one buffer at a time
# The register tree's root buffers are the inputs on the source net. The blocks' side is each block driver's input.
set register_roots {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clkmacro_* [[$iterm getInst] getName]]} {
    lappend register_roots $iterm
  }
}
set inserted 0
while {$inserted < 40} {
  set registers [register_mean_arrival $fast]
  set leaves [block_leaf_arrival $fast]
  set lag [expr {$leaves - $registers}]
  puts [format "Clock tree: block leaves at %.1f ps, registers at %.1f ps at %s" [expr {$leaves * 1e12}] \
    [expr {$registers * 1e12}] $fast]
  if {abs($lag) < 6e-12} {
    break
  }
  if {$lag > 0} {
    set register_roots [list [insert_delay $register_roots clkdelay_$inserted]]
  } else {
    foreach iterm $block_pins {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      insert_delay [list [$driver findITerm A]] clkdelay_${inserted}_[[$iterm getInst] getName]
    }
  }
  incr inserted
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
detailed_placement
puts "Clock tree: $inserted rounds of delay buffers to balance the blocks"
