# Flat timing of the top with every engine

set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/pcd_top"}]
set engine_dir [expr {[info exists ::env(ENGINE_SIGNOFF)] ? $::env(ENGINE_SIGNOFF) : "build/signoff/pcd_engine"}]
set engines [expr {[info exists ::env(ENGINE_INSTANCES)] ? $::env(ENGINE_INSTANCES) : \
  "u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5 u_engine_6 u_engine_7"}]
set lib_dir $::env(LIB_DIR)
set failures 0

proc progress {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

# Check the inputs
set inputs [list $top_dir/layout/final.v $engine_dir/layout/final.v $top_dir/parasitics/$corner.spef \
  $engine_dir/parasitics/$corner.spef]
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL  missing input $path"
    exit 1
  }
}

# Read the kit's cells and the SRAM at one corner
# The engine is read as its netlist, never as its timing model.
progress "reading $corner Liberty"
suppress_msg 1212
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]]
    read_liberty [lindex $files end]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Link the engine netlist under the top's
progress "reading netlists"
read_verilog $engine_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design pcd_top

# Annotate the top and each engine copy
progress "reading parasitics"
read_spef $top_dir/parasitics/$corner.spef
foreach instance $engines {
  read_spef -path $instance $engine_dir/parasitics/$corner.spef
}

# Read the top's constraints for the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/pcd_top.sdc
set_propagated_clock [all_clocks]

# Require every loaded net to be annotated
# A net without parasitics would be timed as an ideal wire, which hides the very boundary delays this check is for.
# A driver whose net has no load has no wire to extract, so it is counted apart. The skew step left clock buffers
# with no sinks in run 2026-12-23-pcd_top-gds.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [split [sta::redirect_string_end] \n]
set header [lsearch -all -inline -regexp $listing {^Found}]
if {![regexp {Found (\d+) unannotated drivers} [lindex $header 0] -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} [join $header] -> partial]} {
  fail "annotation report not understood"
} else {
  set loaded {}
  set unloaded 0
  foreach line $listing {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
      continue
    }
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "Annotation: $unannotated drivers without parasitics, $unloaded of them with no load; $partial partly annotated"
  if {[llength $loaded] || $partial > 0} {
    fail "[llength $loaded] loaded drivers without parasitics, $partial partly annotated"
    puts [join [lrange $loaded 0 20] \n]
  }
}

# Convert the slacks that sta reports in the Liberty's time unit to ps
proc in_ps {value} {
  return [expr {$value * [sta::time_ui_sta 1.0] * 1e12}]
}

# Time the whole design
progress "timing $mode at $corner"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Figure flat_setup_%s_%s_ps: %.1f" $mode $corner [in_ps $setup]]
puts [format "Figure flat_hold_%s_%s_ps: %.1f" $mode $corner [in_ps $hold]]

# Time the paths that cross an engine boundary
set boundary {}
foreach instance $engines {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {![string match */clk $name]} {
      lappend boundary $pin
    }
  }
}
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/flat_${mode}_$corner.rpt"}]
file mkdir [file dirname $report_file]
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded > $report_file
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded >> $report_file
report_checks -path_delay max -group_path_count 3 >> $report_file
report_checks -path_delay min -group_path_count 3 >> $report_file
# Take the worst path over every path group
# One path comes back for each group, and the asynchronous group (rst_n into the engines' reset registers) comes
# first, so the first path alone once gave +6,201 ps where a core_clk path missed by 227.9 ps (run
# 2026-12-26-pcd_top-egress-spread).
proc worst_slack_of {paths} {
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
foreach {side key} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if {![llength $paths]} {
    fail "no $key path crosses an engine boundary"
    continue
  }
  set slack [worst_slack_of $paths]
  puts [format "Figure flat_boundary_%s_%s_%s_ps: %.1f" $key $mode $corner [in_ps $slack]]
  if {$slack < 0} {
    fail [format "boundary %s slack %.1f ps in %s at %s" $key [in_ps $slack] $mode $corner]
  }
}
# Time the engine inputs that a spine register drives through wire alone
set register_inputs {}
foreach instance $engines {
  foreach pattern {rst_n cfg_* egr_credit ctl_wait_ok ctl_wait_no ctl_close_ack ctl_release} {
    lappend register_inputs {*}[get_pins $instance/$pattern]
  }
}
report_checks -path_delay min -through $register_inputs -group_path_count 5 -format full_clock_expanded >> $report_file
set paths [find_timing_paths -path_delay min -through $register_inputs -group_path_count 1]
if {![llength $paths]} {
  fail "no hold path through the engines' register-driven inputs"
} else {
  set slack [worst_slack_of $paths]
  puts [format "Figure flat_register_inputs_hold_%s_%s_ps: %.1f" $mode $corner [in_ps $slack]]
}

if {$setup < 0} {
  fail [format "setup slack %.1f ps in %s at %s" [in_ps $setup] $mode $corner]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps in %s at %s" [in_ps $hold] $mode $corner]
}
puts "Paths: $report_file"

if {$failures} {
  puts "FAIL  flat timing, $mode at $corner: $failures findings"
  exit 1
}
puts "PASS  flat timing, $mode at $corner"
exit 0
