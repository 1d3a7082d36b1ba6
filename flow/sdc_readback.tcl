# Hand-off SDC read back on its netlist

set design $::env(DESIGN)
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set lib_dir $::env(LIB_DIR)
set corners {SS FF}

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# Read the kit, the SRAM and the engine views at each corner
# The kit's SIMPLE libraries time a few arcs from output pins, and two fast SIMPLE RVT files share one library name,
# so only the newest file of each group is read. The SRAM's one typical view is read at both corners under one name.
puts "Readback: reading Liberty at [join $corners {, }]"
suppress_msg 1212 1111 1140
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]]
      read_liberty -corner $corner [lindex $files end]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  if {[info exists ::env(ENGINE_DIR)]} {
    read_liberty -corner $corner $::env(ENGINE_DIR)/pcd_engine_$corner.lib
  }
}

# Link the netlist
puts "Readback: linking $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $design

# Read the SDC and keep every message
puts "Readback: reading $sdc_file"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  fail "read_sdc stopped: $message"
}
if {$messages ne ""} {
  puts $messages
  fail "read_sdc gave [llength [split $messages \n]] messages on $sdc_file"
}

# Check the mode's case analysis
set channel [open $sdc_file]
set text [read $channel]
close $channel
set expected [expr {$mode eq "scan_shift" ? 1 : 0}]
if {![regexp {set_case_analysis (\d) \[get_ports \{scan_en\}\]} $text -> value]} {
  fail "no case analysis on scan_en in $sdc_file"
}
if {$value != $expected} {
  fail "scan_en is held at $value in $sdc_file, $mode needs $expected"
}
puts "Readback: $sdc_file reads back on $design without a message, scan_en held at $value"
