# Scan enable tree by location

set block [ord::get_db_block]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Deal the loads of one tree level over its buffers
# The loads are ordered along north-south strips, so each buffer gets a short run of neighbours, and sits at their centre.
proc regroup_strips {drivers entries} {
  set groups [llength $drivers]
  set strips [expr {max(1, int(round(sqrt($groups))))}]
  set entries [lsort -integer -index 1 $entries]
  set per_strip [expr {int(ceil([llength $entries] / double($strips)))}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lsort -integer -index 2 [lrange $entries [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  set index 0
  foreach driver $drivers {
    set group [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    incr index
    if {![llength $group]} {
      continue
    }
    set net [[$driver findITerm Y] getNet]
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    $driver setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $driver setPlacementStatus PLACED
  }
}

# Keep the loads of the bands along the top's edges apart
# A group that mixed the north band with the spine had its buffer between them and a net across an engine, where
# global routing has no layer. With SCAN_ENABLE_BAND, the loads within that many um of the north or south die edge
# get buffers of their own, in proportion to their count.
proc regroup {drivers entries} {
  if {![info exists ::env(SCAN_ENABLE_BAND)] || $::env(SCAN_ENABLE_BAND) eq "" || [llength $drivers] < 4} {
    regroup_strips $drivers $entries
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set band [ord::microns_to_dbu $::env(SCAN_ENABLE_BAND)]
  set parts [dict create north {} south {} rest {}]
  foreach entry $entries {
    set y [lindex $entry 2]
    dict lappend parts [expr {$y > [$die yMax] - $band ? "north" : $y < [$die yMin] + $band ? "south" : "rest"}] $entry
  }
  set first 0
  foreach part {north south rest} {
    set loads [dict get $parts $part]
    if {![llength $loads]} {
      continue
    }
    set share [expr {max(1, int(round([llength $drivers] * double([llength $loads]) / [llength $entries])))}]
    if {$part eq "rest" || $first + $share > [llength $drivers] - 1} {
      set share [expr {$part eq "rest" ? [llength $drivers] - $first : 1}]
    }
    regroup_strips [lrange $drivers $first [expr {$first + $share - 1}]] $loads
    incr first $share
  }
}

# Regroup each level from the leaves up
set level 0
while {1} {
  set drivers [lsort -dictionary [lmap inst [$block getInsts] \
    {expr {[string match scan_en_tree_${level}_* [$inst getName]] ? $inst : [continue]}}]]
  if {[llength $drivers] <= 1} {
    break
  }
  set loads {}
  foreach driver $drivers {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [centre $iterm]
      }
    }
  }
  regroup $drivers $loads
  puts "Scan enable tree: level $level regrouped, [llength $loads] loads under [llength $drivers] buffers"
  incr level
}
