# Vt swaps in place on the routed database

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
set out $::env(OUT_DIR)
set source $::env(SWAP_SOURCE)
set started [clock seconds]

read_db $out/$source.odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the extracted wires and the constraints
foreach corner $corners {
  read_spef -corner $corner $out/$source.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the shift paths too
# Leaving scan_en free lets the hold checks see the scan-in paths of the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Report the worst slacks
proc report_slacks {label} {
  foreach corner $::corners {
    puts [format "Figure swap_%s_wns_%s_ps: %.1f" $label $corner [sta::worst_slack -max -scene $corner]]
    puts [format "Figure swap_%s_tns_%s_ps: %.1f" $label $corner [sta::total_negative_slack -max -scene $corner]]
    puts [format "Figure swap_%s_whs_%s_ps: %.1f" $label $corner [sta::worst_slack -min -scene $corner]]
    puts [format "Figure swap_%s_ths_%s_ps: %.1f" $label $corner [sta::total_negative_slack -min -scene $corner]]
  }
}
report_slacks before

# Margins in ps
# The slew target is the level's repair target, so that a slower cell leaves room for B0's lower limit.
set setup_margin [expr {$::env(SETUP_MARGIN_PS) * 1.0}]
set hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
set slew_target [expr {$::env(SLEW_TARGET_PS) * 1.0}]

# Step the cells of each failing endpoint's path to another Vt
# The Vt flavours of a cell share its layout apart from the implant, so a swap keeps every wire. Cells are tried from
# the endpoint back. A step is kept when the endpoint gains, the other check through the cell stays at or above the
# lower of its margin and its value before, and the cell's output net stays under the slew target or no worse than
# before. A swap makes the timer's paths stale, so each endpoint's path is found afresh.
set swapped {}
proc swap_endpoints {side scene margin step other_side other_scene other_margin} {
  set count 0
  set ends [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  puts "Routed swap: [llength $ends] endpoints under $margin ps of $side slack at $scene"
  foreach endpoint_name [lmap end $ends {get_full_name [$end pin]}] {
    set endpoint [timer_endpoint $endpoint_name]
    lassign [path_cells $endpoint $side $scene] slack cells
    dict for {name item} $cells {
      if {$slack >= $margin} {
        break
      }
      lassign $item pin master
      set other [vt_step $master $step]
      if {$other eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set other_before [pin_slack $pin $other_side -through $other_scene]
      set slew_before [net_slew $net]
      replace_cell $name $other
      set gained [pin_slack $endpoint $side -to $scene]
      set slew [net_slew $net]
      if {$gained > $slack && [pin_slack $pin $other_side -through $other_scene] >= min($other_margin, $other_before) &&
          $slew <= max($::slew_target, $slew_before)} {
        puts [format "Routed swap: %s %s to %s, %s slack at %s of %s %.1f to %.1f ps" $name $master $other $side \
          $scene $endpoint_name $slack $gained]
        lappend ::swapped $name
        incr count
        set slack $gained
      } else {
        replace_cell $name $master
      }
    }
  }
  return $count
}

# Mend setup at SS by faster cells, then hold at FF and SS by slower ones
set faster [swap_endpoints max SS $setup_margin 1 min {SS FF} $hold_margin]
set slower_fast [swap_endpoints min FF $hold_margin -1 max SS $setup_margin]
set slower_slow [swap_endpoints min SS $hold_margin -1 max SS $setup_margin]
puts "Figure swap_setup_cells: $faster"
puts "Figure swap_hold_cells: [expr {$slower_fast + $slower_slow}]"
report_slacks after

# Check the wires of the swapped cells
foreach name [lsort -unique $swapped] {
  foreach iterm [[$block findInst [db_name $name]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "routed swap: net [$net getName] on $name has no wires after its swap"
    }
  }
}

puts "Routed swap: [llength [lsort -unique $swapped]] cells swapped, stage took [expr {[clock seconds] - $started}] s"
write_db $out/5_3_swap.odb
