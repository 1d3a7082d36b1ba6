# Egress output stage placement

# Each port's stage registers and clock gates are fixed in the band between the top engines and the north edge,
# before global placement, so that egrJ_ready and the pin register paths stay local. Data registers go nearest the
# pin of their bit and the control registers and clock gates nearest egrJ_ready. The cells fill the band's rows
# column by column at half density, which leaves room for the stage's multiplexers and buffers around them.
# Expects block, band_low and margin from the floorplan.

set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [ord::microns_to_dbu $band_low] && [$box xMax] - [$box xMin] > [ord::microns_to_dbu 100]} {
    lappend band_rows $row
  }
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
if {[llength $band_rows] < 8} {
  error "only [llength $band_rows] rows in the north band"
}

# Collect the taps and end caps already in the band
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] >= [ord::microns_to_dbu $band_low]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

# Give every stage cell the x of the pin it serves
set pin_x {}
foreach bterm [$block getBTerms] {
  dict set pin_x [$bterm getName] [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
}
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^g_egress\\?\[([0-9]+)\\?\]\.u_port\.u_stage\.(.*)$} $name -> port local]} {
    continue
  }
  if {[regexp {^(pin_data|skid_data)\\?\[([0-9]+)\\?\]_reg$} $local -> kind index]} {
    set x [dict get $pin_x "egr${port}_data\[[expr {$index % 256}]\]"]
  } else {
    set x [dict get $pin_x "egr${port}_ready"]
  }
  lappend targets [list $inst $x]
}
if {![llength $targets]} {
  error "no egress stage cells found"
}

# Group the cells whose pins lie close together
set targets [lsort -integer -index 1 $targets]
set groups {}
set group {}
foreach entry $targets {
  if {[llength $group] && [lindex $entry 1] - [lindex $group end 1] > [ord::microns_to_dbu 20]} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
lappend groups $group

# Reserve for each cell the widest size of its kind and a site on each side
# The resizer may later swap a fixed cell for a stronger one in place, which must not overlap a tap or a neighbour.
set reserves {}
foreach entry $targets {
  set master [[lindex $entry 0] getMaster]
  set kind [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} [$master getName] {}]
  if {![dict exists $reserves $kind]} {
    set widest 0
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {[regexp "^${kind}x\[0-9p\]+(DC)?_ASAP7_75t_" [$other getName]]} {
          set widest [expr {max($widest, [$other getWidth])}]
        }
      }
    }
    dict set reserves $kind [expr {$widest + 2 * [[lindex $band_rows 0] getSpacing]}]
  }
}
set widest_reserve [tcl::mathfunc::max {*}[dict values $reserves]]

# Fill columns at half density, each group centred on its pins
set column_width [expr {max(2 * 1350, $widest_reserve)}]
set rows_per_column [llength $band_rows]
set row_end [lrepeat $rows_per_column 0]
set next_x [ord::microns_to_dbu [expr {$margin + 2.0}]]
set placed 0
foreach group $groups {
  set columns [expr {([llength $group] + $rows_per_column - 1) / $rows_per_column}]
  set centre [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
  set column_x [expr {max($next_x, $centre - $columns * $column_width / 2)}]
  set filled 0
  foreach entry $group {
    lassign $entry inst x
    if {$filled == $rows_per_column} {
      set column_x [expr {$column_x + $column_width}]
      set filled 0
    }
    set row [lindex $band_rows $filled]
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set width [dict get $reserves [regsub {x[0-9p]+(DC)?_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]]

    # Step past any tap or end cap in the row, and past the reserve of the cell before
    set start [expr {max($column_x, [lindex $row_end $filled])}]
    set left [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach cell $blocked {
        lassign $cell xmin ymin xmax
        if {$ymin == [$row_box yMin] && $left < $xmax && $left + $width > $xmin} {
          set left [expr {[$row_box xMin] + (($xmax - [$row_box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    lset row_end $filled [expr {$left + $width}]
    set left [expr {$left + $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr filled
    incr placed
  }
  set next_x [expr {$column_x + $column_width}]
}
puts [format "Egress stages: %d cells fixed in %d rows above y = %.2f um" $placed $rows_per_column $band_low]
