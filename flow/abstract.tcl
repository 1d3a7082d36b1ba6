# Hand-off views of a level

# Pick the corner and the source database
# Hand-off views come from the routed database, one session a corner, because with several corners loaded every view
# gets the slow clock-to-output and hides hold at the next level up. The top's views read the engine's of the same
# corner (ENGINE_LEF). Without CORNER, one early view of the placed engine is written at the slow corner into early/,
# so that a top placement can be judged before the engine is routed.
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
# write_timing_model would count the clock port's driving cell into every arc, about 25 ps. The engine's SDC leaves
# its drivers out under ::pcd_block_views, and the top's sets them for sign-off in any case, so set_driving_cell is
# skipped while the SDC is read.
set ::pcd_block_views 1
set ::clock_tree_built [expr {$stage eq "6_final"}]
set skipped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "Views: $skipped_drivers set_driving_cell commands of the SDC skipped"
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
  set lef_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Obstruct the routing layers over the whole outline
  # The writer obstructs the core only, and the top's detailed router once ran a clock net on M6 along the strip
  # between the core and the outline into an engine's VDD strap. The supply straps lie under the new obstruction, and
  # the signal pins on the edges were already under the old one. The engine routes M1 to M6 and the top M1 to M7.
  set top_level [string range [expr {[info exists ::env(MAX_LAYER)] ? $::env(MAX_LAYER) : "M6"}] 1 end]
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
    error "no OBS section in $lef_file"
  }
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {ord::dbu_to_microns $dbu}]]
  set kept {}
  set routing 0
  foreach line [split [string range $lef {*}$body] \n] {
    if {[regexp {LAYER\s+(\S+)} $line -> layer]} {
      set routing [expr {[regexp {^M([0-9])$} $layer -> level] && $level <= $top_level}]
    }
    if {!$routing} {
      lappend kept $line
    }
  }
  for {set level 1} {$level <= $top_level} {incr level} {
    lappend kept "    LAYER M$level ;" "     $outline"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [string replace $lef {*}$body [join $kept \n]]
  close $channel
  puts "Views: wrote $lef_file from $stage, M1 to M$top_level obstructed over the outline"
}
