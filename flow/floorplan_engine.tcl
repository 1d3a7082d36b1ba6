# Engine floorplan

source $::env(FLOW_DIR)/views.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design pcd_engine
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Swap flops for scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Buffer the inputs
# Sign-off wants a buffer between each input and its logic. Outputs leave their pin registers directly. scan_en is
# held by case analysis here and keeps the root of its own tree, and scan_in has no load until the chains are stitched.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# Size the core from the netlist
# Placement, the clock tree and routing add cells, so the cell area is grown by AREA_GROWTH before sizing.
set target_util $::env(CORE_UTIL)
set growth $::env(AREA_GROWTH)
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_fraction 0.012
set side [expr {sqrt(($cell_area * (1.0 + $growth + $tap_fraction) + $macro_area) / $target_util)}]
set site_width 0.054
set row_height 0.270
set margin 1.080
set core_width [expr {ceil($side / $site_width) * $site_width}]

# Pick a row count that puts the macro tops on the M4 pin grid at the core edge
# The macro pins sit on a 48 nm grid from the macro origin, so place_macro would move an off-grid stack past the core.
set macro_height_dbu [[[lindex $macros 0] getMaster] getHeight]
set rows [expr {int(ceil($side / $row_height))}]
while {([ord::microns_to_dbu $margin] + $rows * [ord::microns_to_dbu $row_height] - $macro_height_dbu) % [ord::microns_to_dbu 0.048] != 0} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Sizing: cells %.1f um2, macros %.1f um2, growth %.2f, core %.3f x %.3f um" \
  $cell_area $macro_area $growth $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M2-$::env(MAX_LAYER)

# Find the hard-decision macro
# The hard-decision plane is index 0 of the plane memory's macro loop, and the others hold the zone count bits.
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set hard {}
foreach inst $macros {
  if {[regexp {\[0\]\.[^.]+\.u_macro$} [string map {\\ {}} [$inst getName]]]} {
    set hard $inst
    break
  }
}
if {$hard eq {}} {
  error "no macro of plane 0 among [llength $macros] macros"
}
set others [lsearch -all -inline -not -exact $macros $hard]
puts "Hard-decision macro: [$hard getName]"

# Stack the macros at the north corners
# The LEF has its pins on the left edge, so the west stack is mirrored to face the central channel.
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set macro_master [$hard getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set west $::env(WEST_ORIENT)
set east $::env(EAST_ORIENT)

# Leave a gap between the two macros of a stack
# Abutted, the upper macro's lowest M4 pin sits against the lower macro's obstruction, which no route can fix.
set gap $::env(MACRO_GAP)
set lower_y [expr {$core_ury - 2 * $macro_height - $gap}]
set upper_y [expr {$core_ury - $macro_height}]
set slots [list \
  [list $hard $core_llx $lower_y $west] \
  [list [lindex $others 0] $core_llx $upper_y $west] \
  [list [lindex $others 1] [expr {$core_urx - $macro_width}] $lower_y $east] \
  [list [lindex $others 2] [expr {$core_urx - $macro_width}] $upper_y $east]]
foreach slot $slots {
  lassign $slot inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Add keep-outs around the macros
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
foreach inst $macros {
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  odb::dbBox_create $inst $dx $dy $dx $dy
}

# Insert well taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Place the pins on the south edge
# Pins follow the data through the spine from west to east: scan in, ingress, configuration, clock, control, egress, scan out.
set groups {^scan_in ^rst_n ^in_ ^cfg_ ^clk$ ^scan_en ^ctl_ ^egr_ ^scan_out}
set ordered {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach pattern $groups {
  foreach name $ports {
    if {[regexp $pattern $name] && [lsearch -exact $ordered $name] < 0} {
      lappend ordered $name
    }
  }
}
if {[llength $ordered] != [llength $ports]} {
  error "ports outside the pin order: [lmap name $ports {expr {[lsearch -exact $ordered $name] < 0 ? $name : [continue]}}]"
}
set track 0.048
set first [expr {$core_llx + 2.0}]
set span [expr {$core_urx - 2.0 - $first}]
set step [expr {floor($span / ([llength $ordered] - 1) / $track) * $track}]
set index 0
foreach name $ordered {
  set x [expr {0.012 + round(($first + $index * $step - 0.012) / $track) * $track}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
  incr index
}
puts [format "Pins: %d on the south edge, %.3f um apart" [llength $ordered] $step]

# Build the power grid
source $::env(FLOW_DIR)/pdn_engine.tcl

write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc
