# Top floorplan

source $::env(FLOW_DIR)/views.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design pcd_top
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Swap flops for scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Buffer the ports
# Sign-off wants a buffer between each port and its logic. The first routed top had 83 inputs without one, the
# egress ready pins and scan inputs that run straight into an engine (run 2026-12-23-pcd_top-gds). scan_en is held
# by case analysis here and keeps the root of its own tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Give every tie-off load a tie cell of its own
# Synthesis maps the constants to one tie cell of each kind. At the top the high one fed the reset copies across the
# die, 41 loads on one net with 2.7 ns of slew at their D pins once routed (run 2026-12-26-pcd_top-egress-spread).
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# Speed up the reset assertion to the port registers
# The bound from rst_n to the credit and egress valid registers is one period and runs through two clear-to-output
# arcs, the synchroniser's and a copy's. The kit's only asynchronous flop takes 80 to 120 ps for each at SS in LVT,
# and SLVT gave the path 35 to 40 ps back at placement. The port's input buffer gets the same swap.
set fast_flop [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_SL]
set fast_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $fast_flop
    incr fast_flops
  }
}
set reset_buffer [[[$block findBTerm rst_n] getNet] getITerms]
if {[llength $reset_buffer] != 1} {
  error "expected one buffer on rst_n, found [llength $reset_buffer]"
}
[[lindex $reset_buffer 0] getInst] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
puts "Reset: $fast_flops asynchronous flops and the rst_n buffer set to SLVT"

# Find the engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
set engines [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
if {[llength $engines] != 8} {
  error "expected 8 engines, found [llength $engines]"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]

# Size the spine from its horizontal wiring
# The spine carries about SPINE_TRACKS wires on M4 (48 nm pitch) and M6 (64 nm pitch), filled to SPINE_TRACK_FILL.
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set spine_height [expr {$::env(SPINE_TRACKS) / ($tracks_per_um * $::env(SPINE_TRACK_FILL))}]
set row_height 0.270
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set channel $::env(ENGINE_CHANNEL)
set edge $::env(TOP_EDGE)
set band $::env(TOP_BAND)

# Frame the die around two rows of four engines
# The south and north bands, which hold the ingress and egress pin registers, are TOP_BAND high, and the west and
# east margins TOP_EDGE wide.
set site_width 0.054
set die_width [expr {2 * $edge + 4 * $engine_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {2 * $band + 2 * $engine_height + $spine_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set margin 1.080
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M2-$::env(MAX_LAYER)
puts [format "Top: die %.3f x %.3f um, engine %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $engine_width $engine_height $spine_height $channel]

# Place the engines
# u_engine_0..3 face the spine from the north as R0, u_engine_4..7 from the south as MX.
set top_y [expr {$band + $engine_height + $spine_height}]
foreach inst $engines {
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$edge + $column * ($engine_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $top_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $band] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Add keep-outs around the engines
set halo [ord::microns_to_dbu $::env(ENGINE_HALO)]
foreach inst $engines {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block the channels between engines when asked
# Soft blockages empty the channels but pack the crossbars into the middle of the spine, so the build sets none
# and spreads the spine by its placement density instead.
set channel_blockages 0
if {$::env(CHANNEL_BLOCKAGE) ne "none"} {
  foreach row_y [list $band $top_y] {
    for {set column 0} {$column < 3} {incr column} {
      set x_low [expr {$edge + $column * ($engine_width + $channel) + $engine_width}]
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $row_y] \
        [ord::microns_to_dbu [expr {$x_low + $channel}]] [ord::microns_to_dbu [expr {$row_y + $engine_height}]]]
      if {$::env(CHANNEL_BLOCKAGE) eq "soft"} {
        $blockage setSoft
      }
      incr channel_blockages
    }
  }
}
puts "Top: $channel_blockages $::env(CHANNEL_BLOCKAGE) placement blockages over the channels"

# Insert well taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(ENGINE_HALO) \
  -halo_width_y $::env(ENGINE_HALO)

# Close the south band under the bottom engines to global placement
# Global routing uses M7 over the engines only for a few nets and sends the rest through the channels, so a cell in
# the band under an engine that talks to the spine gets a long route around it. The band stays open at each channel
# mouth for the ingress pin registers. It keeps its taps, because placement removes these blockages once it has
# placed, so that the clock tree's band repeaters and later buffers can stand there.
set mouth $::env(SOUTH_MOUTH_WIDTH)
set open_x {}
for {set column 1} {$column < 4} {incr column} {
  set centre [expr {$edge + $column * ($engine_width + $channel) - $channel / 2.0}]
  lappend open_x [expr {$centre - $mouth / 2.0}] [expr {$centre + $mouth / 2.0}]
}
set band_top [ord::microns_to_dbu $band]
foreach {x_low x_high} [list $edge {*}$open_x [expr {$die_width - $edge}]] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] 0 [ord::microns_to_dbu $x_high] $band_top
}
puts [format "Top: south band closed to global placement but for %.1f um at each channel mouth" $mouth]

# Collect the pin groups
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc matching {ports pattern} {
  lmap name $ports {expr {[regexp $pattern $name] ? $name : [continue]}}
}
set ingress [matching $ports {^ing[0-9]+_}]
set egress [matching $ports {^egr[0-9]+_}]
set west [concat [matching $ports {^scan_en$}] [matching $ports {^scan_in}]]
set east [matching $ports {^scan_out}]
set centre [matching $ports {^(clk|rst_n)$}]
set placed [concat $ingress $egress $west $east $centre]
set missing [lmap name $ports {expr {[lsearch -exact $placed $name] < 0 ? $name : [continue]}}]
if {[llength $missing]} {
  error "ports without a pin group: $missing"
}

# List the M3 and M5 tracks in front of each channel
set track_grid {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set mouths {}
for {set column 1} {$column < 4} {incr column} {
  set right [expr {$edge + $column * ($engine_width + $channel)}]
  set mouth_slots {}
  dict for {layer grid} $track_grid {
    lassign $grid offset pitch
    set slots {}
    for {set x [expr {$offset + ceil(($right - $channel + 0.5 - $offset) / $pitch) * $pitch}]} {$x < $right - 0.5} {set x [expr {$x + $pitch}]} {
      lappend slots [list $x $layer]
    }
    dict set mouth_slots $layer $slots
  }
  lappend mouths $mouth_slots
}

# Spread a pin group evenly over its tracks
proc place_on_slots {names slots y} {
  global track_grid
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins for [llength $slots] tracks"
  }
  set slots [lsort -real -index 0 $slots]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * [llength $slots] / [llength $names])}]] x layer
    set width [lindex [dict get $track_grid $layer] 2]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.4] -force_to_die_boundary
    incr index
  }
}

# Give each ingress port the tracks of one channel
# A port whose pins spread over two channels has its shared logic pulled between them, over the engine in between.
# Ingress ports 0 and 3 take the outer channels on M5, and ports 1 and 2 share the centre channel, port 1 on M5
# around clk and rst_n and port 2 on M3.
set centre_slots [dict get [lindex $mouths 1] M5]
set middle [expr {[llength $centre_slots] / 2}]
set clock_first [expr {$middle - [llength $centre] / 2}]
set clock_last [expr {$clock_first + [llength $centre] - 1}]
set ingress_slots [list \
  [dict get [lindex $mouths 0] M5] \
  [lreplace $centre_slots $clock_first $clock_last] \
  [dict get [lindex $mouths 1] M3] \
  [dict get [lindex $mouths 2] M5]]
for {set port 0} {$port < 4} {incr port} {
  place_on_slots [matching $ports "^ing${port}_"] [lindex $ingress_slots $port] 0.2
}
place_on_slots $centre [lrange $centre_slots $clock_first $clock_last] 0.2

# Spread each egress port along the north edge around its outer channel
# Port 0 is centred on the west channel between the top engines and port 1 on the east one. Each data bit gets a
# pin of its own over the engines, so that its stage registers stand under it and the band carries no pin wires
# along its length. With all of a port's pins in front of its channel, the stage's registers and the port
# buffers filled 70 um of the band on each side of the mouth and overflowed its horizontal tracks. egrJ_valid,
# egrJ_last and egrJ_ready take the middle of the span, in front of the channel. The pins are on M3, which carries
# no power strap.
set egress_span $::env(EGRESS_SPAN)
lassign [dict get $track_grid M3] offset pitch
foreach port {0 1} column {1 3} {
  set centre [expr {$edge + $column * ($engine_width + $channel) - $channel / 2}]
  set slots {}
  for {set x [expr {$offset + ceil(($centre - $egress_span / 2 - $offset) / $pitch) * $pitch}]} {$x <= $centre + $egress_span / 2} {set x [expr {$x + $pitch}]} {
    lappend slots [list $x M3]
  }
  set data [matching $ports "^egr${port}_data"]
  set names [concat [lrange $data 0 127] [matching $ports "^egr${port}_(valid|last|ready)$"] [lrange $data 128 end]]
  if {[llength $names] != [llength [matching $ports "^egr${port}_"]]} {
    error "egress port $port: [llength $names] pins ordered of [llength [matching $ports "^egr${port}_"]]"
  }
  place_on_slots $names $slots [expr {$die_height - 0.2}]
}
puts [format "Pins: %d ingress, one channel a port, and %d egress over %.1f um a port" [llength $ingress] [llength $egress] $egress_span]

# Place the scan pins on the west and east edges along the spine
set spine_low [expr {$band + $engine_height}]
foreach side {west east} {
  set names [set $side]
  set pitch [expr {floor($spine_height / [llength $names] / 0.048) * 0.048}]
  set x [expr {$side eq "west" ? 0.2 : $die_width - 0.2}]
  set position 0
  foreach name $names {
    set y [expr {0.012 + round(($spine_low + ($position + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    incr position
  }
}

# Fix the egress output stages under the north pins
set band_low [expr {$top_y + $engine_height + $::env(ENGINE_HALO)}]
source $::env(FLOW_DIR)/egress_stage_place.tcl

# Fix a relay for each egress bit at both ends of its channel
if {$::env(EGRESS_RELAY)} {
  source $::env(FLOW_DIR)/egress_relay.tcl
}

# Build the power grid
source $::env(FLOW_DIR)/pdn_top.tcl

write_db $out/2_floorplan.odb
write_sdc $out/2_floorplan.sdc
