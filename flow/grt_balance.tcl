# Clock balance on the global routes

# The clock tree stage balances the top's leaves on placement estimates. On the router's wires the leaves' mean
# arrivals spread from 687 to 786 ps at SS, the spine's east half latest, because the spine's clock nets are detoured
# through the congested spine while the bands' run in the open (run 2026-12-26-pcd_top-grt-balance). So each leaf's
# delay chains are shortened or lengthened towards the registers' mean arrival at SS on the routes. A region's own
# chain moves every leaf of the region, so a late leaf without delay buffers of its own is moved earlier through
# its region's chain.
# Expects the session and procedures of route.tcl.

source $::env(FLOW_DIR)/clock_edit.tcl
set block [ord::get_db_block]
set slow [lindex $corners 0]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
# A BUFx4 delay buffer in a chain adds about 22 ps at SS on the routes.
set unit 22e-12

# Read the engine's register latency at each corner from its clock report
set engine_latency [block_register_latency $::env(ENGINE_CLOCK_REPORT) $corners]

# Find the leaves of the region trees
# A node of a region tree drives children named after it, and a leaf drives none.
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkspine_(south|spine|north)(_[01])+$} $name -> region] && [$block findInst ${name}_0] eq "NULL"} {
    dict lappend leaves $region $inst
  }
}

# Group each leaf's registers into those of its gates and those of its free driver
set groups {}
dict for {region region_leaves} $leaves {
  foreach leaf $region_leaves {
    set free_pins {}
    set free [$block findInst [$leaf getName]_free]
    if {$free ne "NULL"} {
      set free_pins [clock_net_registers [[$free findITerm Y] getNet]]
    }
    set gated_pins [lmap pin [clock_net_registers [[$leaf findITerm Y] getNet]] \
      {expr {[lsearch -exact $free_pins $pin] < 0 ? $pin : [continue]}}]
    lappend groups [list $region $leaf $gated_pins $free $free_pins]
  }
}

# Shift regions, leaves and free drivers, with the changed nets routed again after each round
# Arrivals read inside an incremental route leave the changed clock nets on estimates, and the first trial's leaves
# came out up to 33 ps from the target once those nets were routed, so each round ends its incremental route.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  set target [register_mean_arrival $slow]
  set block_targets {}
  foreach corner $corners {
    dict set block_targets $corner [register_mean_arrival $corner]
  }

  # Steps each group needs, and the most that a region must move its leaves earlier
  set steps [dict create]
  set region_shift [dict create south 0 spine 0 north 0]
  foreach group $groups {
    lassign $group region leaf gated_pins free free_pins
    if {[llength $gated_pins]} {
      set gated_steps [expr {round(($target - [pins_mean_arrival $gated_pins $slow]) / $unit)}]
      dict set steps gated[$leaf getName] $gated_steps
      set reach [expr {$gated_steps + [chain_length [$leaf getName]_pad]}]
      dict set region_shift $region [expr {min([dict get $region_shift $region], $reach)}]
    }
    if {[llength $free_pins]} {
      dict set steps free[$leaf getName] [expr {round(($target - [pins_mean_arrival $free_pins $slow]) / $unit)}]
    }
  }

  # Apply them, the region's first
  global_route -start_incremental
  set moved 0
  dict for {region shift} $region_shift {
    set shift [expr {max($shift, -[chain_length clkspine_pad_$region])}]
    dict set region_shift $region $shift
    if {$shift != 0} {
      shift_chain clkspine_pad_$region [$block findInst clkspine_$region] $shift
      incr moved
    }
  }
  foreach group $groups {
    lassign $group region leaf gated_pins free free_pins
    set name [$leaf getName]
    set leaf_shift 0
    if {[dict exists $steps gated$name]} {
      set leaf_shift [expr {[dict get $steps gated$name] - [dict get $region_shift $region]}]
      set leaf_shift [expr {min(max($leaf_shift, -[chain_length ${name}_pad]), 8)}]
      if {$leaf_shift != 0} {
        shift_chain ${name}_pad $leaf $leaf_shift
        incr moved
      }
    }
    if {[dict exists $steps free$name]} {
      set free_shift [expr {[dict get $steps free$name] - [dict get $region_shift $region] - $leaf_shift}]
      set free_shift [expr {min(max($free_shift, -[chain_length ${name}_free_pad]), 8)}]
      if {$free_shift != 0} {
        shift_chain ${name}_free_pad $free $free_shift
        incr moved
      }
    }
  }

  # Move the engines' branches with the registers
  # The leaves' move takes the registers' mean later, and the engines, left where the clock tree stage set them,
  # came out early at both corners: paths into them missed setup by up to 227.6 ps at SS and their outputs missed
  # hold by up to 172.7 ps at FF (run 2026-12-26-pcd_top-egress-relay).
  foreach move [balance_block_branches $block_targets $engine_latency 18e-12] {
    lassign $move name gap steps
    if {$steps != 0} {
      incr moved
    }
  }
  detailed_placement {*}$legalize_args
  set overflow [route_with_overflow balance_$round -end_incremental -congestion_iterations $incremental_iterations]
  puts [format "Clock balance: round %d, target %.1f ps at %s, %d chains changed, overflow %d" $round \
    [expr {$target * 1e12}] $slow $moved $overflow]
  if {!$moved} {
    break
  }
}

# Report each leaf against the target
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set target [register_mean_arrival $slow]
foreach group $groups {
  lassign $group region leaf gated_pins free free_pins
  foreach kind {gated free} pins [list $gated_pins $free_pins] {
    if {[llength $pins]} {
      puts [format "Clock balance: %s %s registers %d at %.1f ps, target %.1f ps" [$leaf getName] $kind [llength $pins] \
        [expr {[pins_mean_arrival $pins $slow] * 1e12}] [expr {$target * 1e12}]]
    }
  }
}

# Report timing on the balanced routes
# Timing is not repaired again here. At the top, repair_timing on global-route parasitics stopped with EST-0104
# (inconsistent parasitics state) in the route stage's own session and in a new one, and crashed in dbJournal with
# the routing layers held to M7 (run 2026-12-26-pcd_top-grt-balance), while the engine's routes, which have no
# overflow, repair in a new session.
report_route_timing grt_balance
