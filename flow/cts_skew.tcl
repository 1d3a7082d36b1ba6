# Register clock skew

# The port budgets count from the mean clock arrival of the registers, and every register on a port path must be
# clocked within 5% of the period of that mean at each corner. The tree left the ingress input flops up to 120 ps
# late at SS, the credit flops 121 ps late and the egress stage's control registers 95 ps late, and the gated and
# free registers of the egress stage 130 ps apart at FF, which hold repair could not bridge on their scan paths. So
# each group of registers on one leaf that is off the mean by more than its tolerance gets a driver of its own: beside
# the leaf and delayed when the group is early, through a buffer at an earlier tap of the tree when it is late.
# The groups are balanced at the slow corner, because their branches carry more wire than the tree's and came out
# 63 ps early at SS when balanced at FF.
# Expects block, block_pins, corners, clock_rise_arrival and the procedures of clock_edit.tcl and clock_gating.tcl
# from cts.tcl, and PORT_SKEW_PS and REGISTER_SKEW_PS as the skew allowed at SS for port registers and for the others.
# Without REGISTER_SKEW_PS only the port registers are moved.

set port_tolerance [expr {$::env(PORT_SKEW_PS) * 1e-12}]
set register_tolerance ""
if {[info exists ::env(REGISTER_SKEW_PS)] && $::env(REGISTER_SKEW_PS) ne ""} {
  set register_tolerance [expr {$::env(REGISTER_SKEW_PS) * 1e-12}]
}
set slow [lindex $corners 0]
set port_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Find the registers behind the functional ports
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|scan_.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict set port_registers [$inst getName] $inst
}

# Group the registers that are off the mean by their leaf and side
set mean [register_mean_arrival $slow]
set early_groups {}
set late_groups {}
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set iterm [$inst findITerm CLK]
  if {[$master isBlock] || [string match ICG* [$master getName]] || $iterm eq "NULL"} {
    continue
  }
  set time [clock_rise_arrival $pin $slow]
  if {$time eq ""} {
    continue
  }
  lappend registers [$inst getName]
  set limit [expr {[dict exists $port_registers [$inst getName]] ? $port_tolerance : $register_tolerance}]
  if {$limit eq ""} {
    continue
  }
  set offset [expr {$time - $mean}]
  if {$offset < -$limit} {
    dict lappend early_groups [$iterm getNet] $iterm
  } elseif {$offset > $limit} {
    dict lappend late_groups [$iterm getNet] $iterm
  }
}
puts "Clock tree: [dict size $port_registers] port registers of [llength $registers], [dict size $early_groups] early\
  and [dict size $late_groups] late groups at $slow"

# Name the gated branch that a clock net belongs to
# A register moved to a tap behind another clock gate, or upstream of its own, loses its gating. The first routed top
# put 878 gated egress registers on taps of the free tree, and sign-off's equivalence check found their next states
# changed (run 2026-12-23-pcd_top-gds). Buffers pass their input's branch on, and any other driver starts one.
proc clock_branch {net} {
  return [[lindex [unbuffered_source $net] 0] getName]
}

# List the tree's buffers as taps, leaving out the blocks' branches
set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [string match clkblock_* [$inst getName]]} {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set time [clock_rise_arrival [get_pins [$inst getName]/Y] $slow]
  if {$time ne ""} {
    lappend taps [list $net $time {*}[$inst getLocation] [clock_branch $net]]
  }
}

# Give each group a driver at its centre, fed from its own leaf when early and from a tap when late
# A late group's first tap allows 18 ps for the driver and 0.3 ps a micron of wire, and lies on the group's own
# branch. Each round then times the design and moves every group still late to a tap that is earlier by its excess.
proc nearest_tap {x y latest branch} {
  global taps
  set best {}
  foreach tap $taps {
    lassign $tap net time tap_x tap_y tap_branch
    if {$tap_branch ne $branch} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$time <= $latest && ($best eq {} || $distance < [lindex $best 2])} {
      set best [list $net $time $distance $tap_x $tap_y]
    }
  }
  return $best
}

# Share tap buffers between the late groups on a tap net when SHARE_TAPS is set
# At the top, 63 groups of ingress registers in the south band each took a buffer on one trunk net beside the clock
# pin, whose 64 loads slowed the whole tree by about 120 ps after the mean had been taken. Hold repair then ran out
# of buffers (RSZ-0060, run 2026-12-24-pcd_top-rebuild). With sharing, the groups on one tap net within each
# SHARE_TAPS um wide column share one buffer, so that a tap net carries a few more loads and no shared wire runs
# across the die.
set share_taps 0
if {[info exists ::env(SHARE_TAPS)] && $::env(SHARE_TAPS) ne ""} {
  set share_taps [ord::microns_to_dbu $::env(SHARE_TAPS)]
}
set shared_taps [dict create]
proc tap_source {tap name x} {
  global share_taps shared_taps tap_master
  set tap_net [lindex $tap 0]
  set key {}
  if {$share_taps} {
    set key [list [$tap_net getName] [expr {$x / $share_taps}]]
    if {[dict exists $shared_taps $key]} {
      return [dict get $shared_taps $key]
    }
  }
  set source_net [clock_buffer $tap_master $name {*}[lrange $tap 3 4] $tap_net]
  if {$share_taps} {
    dict set shared_taps $key $source_net
  }
  return $source_net
}

set groups {}
set late {}
set index 0
foreach {side group_list} [list early $early_groups late $late_groups] {
  dict for {leaf iterms} $group_list {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set source_net $leaf
    set branch [clock_branch $leaf]
    if {$side eq "late"} {
      set tap {}
      foreach reach {50 100 200 400} {
        set tap [nearest_tap $x $y [expr {$mean - 18e-12 - 0.3e-12 * $reach}] $branch]
        if {$tap ne {} && [ord::dbu_to_microns [lindex $tap 2]] <= $reach} {
          break
        }
      }
      if {$tap eq {}} {
        puts "Clock tree: no tap early enough for the [llength $iterms] registers on [$leaf getName]"
        continue
      }
      # Take the tap through a buffer beside it, so that the long wire to the group does not load the tree
      set source_net [tap_source $tap clkport_${index}_tap $x]
    }
    set label clkport_$index
    set group_net [clock_buffer $port_master $label $x $y $source_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] /CLK}]
    lappend groups [list $label [$block findInst $label] $pins $mean]
    if {$side eq "late"} {
      lappend late [list $label [$block findInst ${label}_tap] $pins $x $y [lindex $tap 1] $branch]
    }
    incr index
  }
}
detailed_placement

# Move the groups that are still late to earlier taps
for {set round 0} {$round < 4 && [llength $late]} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set still_late {}
  foreach entry $late {
    lassign $entry label tap_buffer pins x y tap_time branch
    set excess [expr {[pins_mean_arrival $pins $slow] - $mean}]
    if {$excess <= 4e-12} {
      continue
    }
    set tap [nearest_tap $x $y [expr {$tap_time - $excess - 3e-12}] $branch]
    if {$tap eq {}} {
      continue
    }
    if {$share_taps} {
      set driver [$block findInst $label]
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect [tap_source $tap ${label}_tap_$round $x]
    } else {
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect [lindex $tap 0]
      $tap_buffer setLocation {*}[lrange $tap 3 4]
    }
    lappend still_late [list $label $tap_buffer $pins $x $y [lindex $tap 1] $branch]
  }
  set late $still_late
  detailed_placement
}

# Remove shared tap buffers that every group has left
if {$share_taps} {
  dict for {key net} $shared_taps {
    if {[llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
}

# Delay each group to the mean
if {[llength $groups]} {
  pad_clock_groups $groups $slow $delay_master
}

# Report the spread of the port registers and of all registers at each corner
foreach corner $corners {
  set mean [register_mean_arrival $corner]
  foreach {kind names} [list "port registers" [dict keys $port_registers] registers $registers] {
    set offsets [lmap name $names {expr {([clock_rise_arrival [get_pins $name/CLK] $corner] - $mean) * 1e12}}]
    puts [format "Clock tree: %s from %.1f to %.1f ps of the mean at %s" $kind \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
  }
}
