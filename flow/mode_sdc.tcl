# Plain SDC of one mode

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set mode $::env(MODE)

read_db $out/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Read the constraints in the mode
# The port budgets count from the mean clock arrival, which the SDC finds on the extracted tree at every corner
# loaded and writes as a reference pin, so this session loads the slow and fast corners as sign-off judges them.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the SDC
set sdc_file $out/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_file

# Carry the clear-arc setting over
# write_sdc drops Tcl variables, and the top's bound on the reset assertion runs through flop clear pins.
if {$::sta_preset_clear_arcs_enabled} {
  set channel [open $sdc_file a]
  puts $channel "\n# The reset assertion bounds run through flop clear pins, which OpenSTA times only with this set."
  puts $channel "set ::sta_preset_clear_arcs_enabled 1"
  close $channel
}
puts "Mode SDC: wrote $sdc_file from $::env(SDC_FILE) in $mode at [join $corners {, }]"
