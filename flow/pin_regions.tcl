# Port registers at the die edge

# Move each pin register into the border strip under its own pin
# The ingress and egress pins sit 170 um from the spine, past the engines, and the registers at the pins have less
# than half a cycle to them. In the strip, the long wire falls on the register-to-register side of each crossing.
# The global placer ignores regions, so the registers are packed here after it, a few rows deep beside their pins,
# legalised with everything else and then fixed.
set core [$block getCoreArea]
set strip_rows $::env(PIN_STRIP_ROWS)
set site [ord::microns_to_dbu 0.054]

proc pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Pair each register with the pin it serves
set pairs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^g_ingress\[(\d)\]\.u_port\.pin_data_q\[(\d+)\]_reg$} $name -> port bit]} {
    lappend pairs [list $inst ing${port}_data\[$bit\] south]
  } elseif {[regexp {^g_ingress\[(\d)\]\.u_port\.pin_(valid|last)_q_reg$} $name -> port field]} {
    lappend pairs [list $inst ing${port}_$field south]
  } elseif {[regexp {^g_ingress\[(\d)\]\.u_port\.pin_credit_reg$} $name -> port]} {
    lappend pairs [list $inst ing${port}_credit south]
  } elseif {[regexp {^g_egress\[(\d)\]\.u_port\.pin_data\[(\d+)\]_reg$} $name -> port bit]} {
    lappend pairs [list $inst egr${port}_data\[$bit\] north]
  } elseif {[regexp {^g_egress\[(\d)\]\.u_port\.pin_(valid|last)_reg$} $name -> port field]} {
    lappend pairs [list $inst egr${port}_$field north]
  } elseif {[regexp {^g_egress\[(\d)\]\.u_port\.pin_first_reg$} $name -> port]} {
    lappend pairs [list $inst egr${port}_last north]
  }
}
if {[llength $pairs] != 4 * 131 + 2 * 259} {
  error "found [llength $pairs] pin registers, expected [expr {4 * 131 + 2 * 259}]"
}

# Collect the strip rows of each side, nearest the edge first
set rows_south {}
set rows_north {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  lappend all_rows [list $y [$row getOrient]]
}
set all_rows [lsort -unique -integer -index 0 $all_rows]
set rows_south [lrange $all_rows 0 [expr {$strip_rows - 1}]]
set rows_north [lreverse [lrange $all_rows end-[expr {$strip_rows - 1}] end]]

# Pack the registers of each side in pin order over the strip rows
foreach side {south north} {
  set side_pairs [lmap pair $pairs {expr {[lindex $pair 2] eq $side ? $pair : [continue]}}]
  set targets [lmap pair $side_pairs {list [lindex $pair 0] [pin_center $block [lindex $pair 1]]}]
  set targets [lsort -integer -index 1 $targets]
  set rows [expr {$side eq "south" ? $rows_south : $rows_north}]
  set cursors [lrepeat [llength $rows] [$core xMin]]
  set index 0
  foreach target $targets {
    lassign $target inst x
    set row [expr {$index % [llength $rows]}]
    lassign [lindex $rows $row] y orient
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x - $width / 2, [lindex $cursors $row])}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset cursors $row [expr {$x + $width}]
    incr index
  }
  puts "Pin registers: [llength $targets] on the $side strip over [llength $rows] rows"
}
