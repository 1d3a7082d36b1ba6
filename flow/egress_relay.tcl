# Egress relays at the channel ends

# Each egress data bit leaves its port buffer's read multiplexer in the spine and reaches its output stage under its
# pin, up to 120 um beside the channel that the port crosses in. Placement reads wire length as if the engines were
# not there, so it put a bit's multiplexer below the bit's pin, 106 um beside the channel, and the routed net ran to
# the channel and back out along the band. That took 520 ps of the 862 ps from the read select, and the path missed
# setup by 197.7 ps on 965 endpoints (run 2026-12-26-pcd_top-egress-spread). So each bit that crosses gets two
# buffers fixed inside its channel, one at the spine's end and one at the band's end. The wire runs straight up
# the channel between them, and placement draws the multiplexers to the spine's end.
# Expects block, engine_width, engine_height, channel, edge and top_y from the floorplan.

set relay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set relay_halo $::env(ENGINE_HALO)

# Reserve the widest buffer and a site on each side, so that the resizer can size a relay up in place
set reserve 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[LR]$} [$master getName]] && [$master getWidth] <= [ord::microns_to_dbu 1.0]} {
      set reserve [expr {max($reserve, [$master getWidth])}]
    }
  }
}

# Rows that reach into a strip of the channel, the nearest to one end first
# The engines cut the rows, so a channel's rows end at the engines' keep-outs.
proc channel_rows {x_low x_high y_low y_high nearest} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      lappend rows $row
    }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  return [expr {$nearest eq "low" ? $rows : [lreverse $rows]}]
}

# Put cells into the fewest rows nearest one end of a strip, column by column in the order given, each on a free site
proc fill_strip {cells all_rows x_low x_high reserve} {
  set block [ord::get_db_block]
  set site [[lindex $all_rows 0] getSpacing]
  set origin [[[lindex $all_rows 0] getBBox] xMin]
  set step [expr {$reserve + 2 * $site}]
  set first [expr {$origin + (($x_low - $origin + $site - 1) / $site) * $site}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set depth [expr {int(ceil([llength $cells] / double(($x_high - $first) / $step)))}]
  while {1} {
    set rows [lrange $all_rows 0 [expr {$depth - 1}]]
    set slots {}
    for {set x $first} {$x + $step <= $x_high} {incr x $step} {
      foreach row $rows {
        set box [$row getBBox]
        set free [expr {$x >= [$box xMin] && $x + $step <= [$box xMax]}]
        foreach span [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}] {
          if {$x < [lindex $span 1] && $x + $step > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend slots [list $x $row]
        }
      }
    }
    if {[llength $slots] >= [llength $cells]} {
      break
    }
    if {$depth >= [llength $all_rows]} {
      error "egress relays: [llength $cells] cells for [llength $slots] slots in the whole channel"
    }
    incr depth
  }
  foreach inst $cells slot [lrange $slots 0 [expr {[llength $cells] - 1}]] {
    lassign $slot x row
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
  return $depth
}

# Insert and fix the relays of each port
# Net names in the database escape the brackets of the generate blocks and buses.
# Port 0 crosses in the west channel between the top engines and port 1 in the east one. The bits are taken in the
# order of their pins, so that the west half of the port leaves each strip on its west side.
set relays 0
foreach port {0 1} column {1 3} {
  set right [expr {$edge + $column * ($engine_width + $channel)}]
  set x_low [ord::microns_to_dbu [expr {$right - $channel + $relay_halo}]]
  set x_high [ord::microns_to_dbu [expr {$right - $relay_halo}]]
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "g_egress\\\[$port\\\].u_port.head_data\\\[$bit\\\]"
  }
  lappend names "g_egress\\\[$port\\\].u_port.head_last" "g_egress\\\[$port\\\].u_port.head_first"
  for {set bit 128} {$bit < 256} {incr bit} {
    lappend names "g_egress\\\[$port\\\].u_port.head_data\\\[$bit\\\]"
  }
  set band_end {}
  set spine_end {}
  set x_centre [expr {$right - $channel / 2.0}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "egress relays: no net $name"
    }
    set suffix [string map {g_egress egress_relay . _ \\ {} \[ _ \] {}} $name]
    # Each buffer goes in at the driver's end of the net, so the spine's relay goes in first
    set spine_relay [insert_buffer -buffer_cell [$relay_master getName] -net [get_nets $name] \
      -location [list $x_centre [expr {$top_y + 2.0}]] -buffer_name ${suffix}_spine -net_name ${suffix}_spine]
    set band_relay [insert_buffer -buffer_cell [$relay_master getName] -net [get_nets $name] \
      -location [list $x_centre [expr {$top_y + $engine_height - 2.0}]] -buffer_name ${suffix}_band -net_name ${suffix}_band]
    lappend band_end [sta::sta_to_db_inst $band_relay]
    lappend spine_end [sta::sta_to_db_inst $spine_relay]
  }
  set bottom [ord::microns_to_dbu [expr {$top_y + $relay_halo}]]
  set top [ord::microns_to_dbu [expr {$top_y + $engine_height - $relay_halo}]]
  set spine_depth [fill_strip $spine_end [channel_rows $x_low $x_high $bottom $top low] $x_low $x_high $reserve]
  set band_depth [fill_strip $band_end [channel_rows $x_low $x_high $bottom $top high] $x_low $x_high $reserve]
  puts "Egress relays: port $port, [llength $names] bits in $spine_depth rows at the spine's end and $band_depth at the band's"
  incr relays [expr {2 * [llength $names]}]
}
puts [format "Egress relays: %d buffers fixed at the ends of the two outer channels" $relays]
