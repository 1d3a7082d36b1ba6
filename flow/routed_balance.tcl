# Clock balance on the extracted routes

# The global route stage balances the top's clock leaves on the router's estimates, but the detailed router
# detoured the spine's clock nets further than the bands', and on the extracted wires both bands came out early at
# SS: the south band's registers by 82.3 ps on average against the spine's and the north band's by 55.7 ps. Every
# ingress data input then missed setup, by up to 85.9 ps (run 2026-12-26-pcd_top-egress-spread). So each band's
# region chain gains or loses whole delay buffers towards the spine's mean over the corners. The buffers stand
# beside the region's root, and their nets are routed with the repair's other changes.
# Expects the session of routed_repair.tcl, inside its incremental global route.

source $::env(FLOW_DIR)/clock_edit.tcl
set slow [lindex $corners 0]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
sta::worst_slack_cmd max

# Measure the spine and each band at every corner
set spine_pins [clock_net_registers [[[$block findInst clkspine_spine] findITerm Y] getNet]]
set targets {}
foreach corner $corners {
  dict set targets $corner [pins_mean_arrival $spine_pins $corner]
}
set bands {}
foreach region {south north} {
  set driver [$block findInst clkspine_$region]
  if {$driver eq "NULL"} {
    error "routed balance: no region driver clkspine_$region"
  }
  set pins [clock_net_registers [[$driver findITerm Y] getNet]]
  set means {}
  foreach corner $corners {
    dict set means $corner [pins_mean_arrival $pins $corner]
  }
  lappend bands [list $region $driver $pins $means]
}

# Move each band by whole buffers on its mean gap over the corners
# A delay buffer adds about 22 ps at SS and 14 ps at FF, while the spine's wire-heavy leaves shrink less from SS to
# FF, so a gap read at one corner alone can leave the band off at the other.
foreach band $bands {
  lassign $band region driver pins means
  set gap 0.0
  set text {}
  foreach corner $corners {
    set gap [expr {$gap + ([dict get $targets $corner] - [dict get $means $corner]) / [llength $corners]}]
    lappend text [format "%.1f against %.1f ps at %s" [expr {[dict get $means $corner] * 1e12}] \
      [expr {[dict get $targets $corner] * 1e12}] $corner]
  }
  set steps [expr {max(round($gap / 18e-12), -[chain_length clkspine_pad_$region])}]
  if {$steps != 0} {
    shift_chain clkspine_pad_$region $driver $steps
  }
  puts "Routed balance: $region band, [llength $pins] registers at [join $text {, }], [format %+d $steps] delay buffers"
}

# Bring each engine's registers to the spine's mean
# The global route stage's balance moved the spine's leaves later and left the engines' branches as the clock tree
# stage had set them, so the engines came out early at both corners: paths into them missed setup by up to 227.6 ps
# at SS, and their outputs into the egress crossbar missed hold by up to 172.7 ps at FF (run
# 2026-12-26-pcd_top-egress-relay). The engines' own register latency at each corner is read from the engine's
# clock report. A BUFx4 in a chain adds about 22 ps at SS and 14 ps at FF.
set latency [block_register_latency $::env(ENGINE_CLOCK_REPORT) $corners]
foreach move [balance_block_branches $targets $latency 18e-12] {
  lassign $move name gap steps
  puts [format "Routed balance: %s registers %.1f ps before the spine's mean over %s, %+d delay buffers" \
    $name [expr {$gap * 1e12}] $corners $steps]
}

# Report the bands as now timed
sta::worst_slack_cmd max
foreach band $bands {
  lassign $band region driver pins means
  foreach corner $corners {
    puts [format "Routed balance: %s band now at %.1f ps at %s" $region [expr {[pins_mean_arrival $pins $corner] * 1e12}] $corner]
  }
}
