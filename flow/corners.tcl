# Kit views at several corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set corners {SS FF}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# Read the layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(ENGINE_LEF)]} {
  read_lef $::env(ENGINE_LEF)
}

# Read the Liberty of each corner
# views.tcl reads without -corner, which OpenSTA refuses once two corners are defined (STA-0103).
# The kit has two fast SIMPLE RVT files under one library name, so only the newest file of each group is read.
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]]
      read_liberty -corner $corner [lindex $files end]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  if {[info exists ::env(ENGINE_LEF)]} {
    read_liberty -corner $corner [file dirname $::env(ENGINE_LEF)]/pcd_engine_$corner.lib
  }
}

set_thread_count 8
