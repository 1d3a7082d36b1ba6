# Global placement and placement timing

source $::env(FLOW_DIR)/views.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)

read_db $out/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

proc progress {text} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $text"
}

# Place timing-driven
progress "global placement"
set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {![info exists ::env(PLACE_TIMING)] || $::env(PLACE_TIMING)} {
  lappend place_args -timing_driven
}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# Repair slew, load and fanout
progress "repair_design"
estimate_parasitics -placement
repair_design

# Open the band under the bottom macros once the cells are spread
# The band's blockages keep global placement from drawing the top's logic down to its ingress pin registers. The
# band keeps its taps, which the legalizer's checks refuse under a blockage, and later stages put the clock tree's
# band repeaters and repair buffers there, so the blockages go before legalization.
set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}}]]
set opened 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $lowest} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Placement: $opened blockages under the bottom macros removed"

# Legalise
# Long-wire buffers over the top's engines lie far from a legal site, so the top widens the legalizer's search.
progress "detailed placement"
set legalize_args {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)] && $::env(PLACE_MAX_DISPLACEMENT) ne ""} {
  set legalize_args [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose

# Stitch the scan chains and regroup the scan enable tree by location
progress "scan stitching"
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Buffer the new chain nets
# Chains start and end at ports, so a stitched net can cross the block and needs repair after stitching.
estimate_parasitics -placement
repair_design
detailed_placement {*}$legalize_args
check_placement -verbose

# Connect the new cells' supplies
global_connect

# Report timing at the slow corner
progress "timing report"
estimate_parasitics -placement
set report $out/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]

# Count cells and area
set cells 0
set flops 0
set taps 0
set buffers 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|TIE|HB)} $name]} {
      incr buffers
    }
    if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Write the figures
set figures [open $out/place_figures.txt w]
foreach {key value} [list \
  design $design \
  cells $cells \
  cells_without_buffers [expr {$cells - $buffers}] \
  flops $flops \
  taps $taps \
  slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
  cell_area_um2 [format %.1f $cell_area] \
  core_area_um2 [format %.1f $core_area] \
  utilisation_pct [format %.2f $util] \
  wns_ps [format %.1f $wns] \
  tns_ps [format %.1f $tns] \
  hold_ws_ps [format %.1f $whs]] {
  puts $figures "$key $value"
  puts "Figure $key: $value"
}
close $figures

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
