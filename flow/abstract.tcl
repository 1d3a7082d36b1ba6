# Engine hand-off views

# Pick the corner and the source database
# Hand-off views come from the routed engine, one session a corner, because with several corners loaded every view
# gets the slow clock-to-output and hides hold at the top. Without CORNER, one early view of the placed engine is written
# at the slow corner into early/, so that a top placement can be judged before the engine is routed.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "pcd_engine"}]
set out $::env(OUT_DIR)
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
  set ::env(CORNERS) $corner
  set stage 6_final
  set view_dir $out
  set lib_file $view_dir/${design}_$corner.lib
  set library ${design}_$corner
} else {
  set corner SS
  set ::env(CORNERS) SS
  set stage 3_place
  set view_dir $out/early
  file mkdir $view_dir
  set lib_file $view_dir/$design.lib
  set library $design
}
source $::env(FLOW_DIR)/corners.tcl
read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the routed wires, or estimate them before routing
if {$stage eq "6_final"} {
  if {![file exists $out/6_final.spef]} {
    error "no extracted parasitics at $out/6_final.spef"
  }
  read_spef $out/6_final.spef
} else {
  estimate_parasitics -placement
}

# Read the constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, about 25 ps.
set ::pcd_block_views 1
set ::clock_tree_built [expr {$stage eq "6_final"}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Keep the shift arcs in the model
# The top times its own scan_shift mode through these views, so the scan ports and scan_en are left timed here.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# Write the Liberty
write_timing_model -library_name $library -cell_name $design $lib_file
puts "Views: wrote $lib_file from $stage at $corner"

# Write the LEF from the typical session, or with the early view
if {$corner eq "TT" || $stage ne "6_final"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Views: wrote $view_dir/$design.lef from $stage"
}
