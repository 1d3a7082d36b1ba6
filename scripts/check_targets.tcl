# Target figures of a placed or routed level

set level $::env(LEVEL)

# Take the latest stage unless ODB names a database
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb_path $::env(ODB)
} else {
  set odb_path ""
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists build/$level/$stage.odb]} {
      set odb_path build/$level/$stage.odb
      break
    }
  }
  if {$odb_path eq ""} {
    puts "FAIL: no placed database for $level under build/$level"
    exit 1
  }
}
if {![file exists $odb_path]} {
  puts "FAIL: no database at $odb_path"
  exit 1
}
set stage [file rootname [file tail $odb_path]]
set routed_stage [expr {$stage in {5_route 6_final}}]
set failures 0
set missing 0
set not_judged 0

proc figure {name value limit ok} {
  global failures
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %-34s %-22s limit %s" $verdict $name $value $limit]
}

proc cannot {name reason} {
  global missing
  incr missing
  puts [format "FAIL  %-34s cannot be computed: %s" $name $reason]
}

proc not_applicable {name reason} {
  global not_judged
  incr not_judged
  puts [format "N/A   %-34s %s" $name $reason]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Load the timing views only for a routed stage
if {$routed_stage} {
  set defaults [list FLOW_DIR [pwd]/flow LIB_DIR [pwd]/build/lib FLOW_HOME /opt/orfs/flow SDC_FILE constraints/$level.sdc]
  foreach {name value} $defaults {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  if {$level eq "pcd_top" && ![info exists ::env(ENGINE_LEF)]} {
    set ::env(ENGINE_LEF) [pwd]/build/pcd_engine/pcd_engine.lef
  } elseif {$level eq "pcd_engine"} {
    unset -nocomplain ::env(ENGINE_LEF)
  }
  set ::env(CORNERS) {SS FF}
  source $::env(FLOW_DIR)/corners.tcl
  set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 3}]
}
read_db $odb_path
set block [ord::get_db_block]
puts "Targets of $level in $odb_path ([clock format [file mtime $odb_path] -format {%Y-%m-%d %H:%M}])"

# Sort the instances
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_cells 0
set hold_area 0.0
set engines {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    if {[$master getName] eq "pcd_engine"} {
      lappend engines $inst
    }
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER ENDCAP} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }

  # Count the buffers that hold repair inserted, which it names hold and a number
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Cells: %d standard cells, %.1f um2, %d macros or blocks" $cells $cell_area $macros]

# SLVT share
if {$cells == 0} {
  cannot "SLVT share of cells" "no standard cells in the database"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  figure "SLVT share of cells" [format "%.1f%% (%d)" $share $slvt] "35%" [expr {$share <= 35.0}]
}

# Hold buffer share
if {$cell_area == 0} {
  cannot "hold buffer share of cell area" "no cell area"
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
  set note [expr {$stage in {2_floorplan 3_place} ? ", no hold repair before the clock tree" : ""}]
  figure "hold buffer share of cell area" [format "%.2f%% (%d cells)" $share $hold_cells] "under 10%$note" \
    [expr {$share < 10.0}]
  if {$hold_cells == 0 && $stage ni {2_floorplan 3_place}} {
    puts "      note: no instance named hold*, so hold repair inserted nothing or named its buffers otherwise"
  }
}

# Trace each chain from its scan_in port, through buffers and inverters
proc next_in_chain {net} {
  set found {}
  set frontier [list $net]
  set visited {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq "pcd_engine" && [string match scan_in* $pin]} {
        lappend found [list engine [$inst getName]]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      } else {
        lappend found [list other "[$inst getName]/$pin"]
      }
    }
  }
  return $found
}

# Keep the chain's own ends
# Other loads matter only behind a scan_in port, where the top's func constraints drop setup.
proc chain_ends {found} {
  lmap entry $found {expr {[lindex $entry 0] eq "other" ? [continue] : $entry}}
}

set strays {}
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    incr scan_inputs
    foreach entry [next_in_chain [$bterm getNet]] {
      if {[lindex $entry 0] eq "other"} {
        lappend strays [lindex $entry 1]
      }
    }
  }
}
if {$scan_inputs == 0} {
  cannot "scan_in loads other than SI" "no scan_in port"
} else {
  set shown [expr {[llength $strays] ? "[llength $strays], [lindex $strays 0]" : 0}]
  figure "scan_in loads other than SI" $shown "0" [expr {[llength $strays] == 0}]
}

set chains 0
set longest 0
set broken {}
set engine_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set found [chain_ends [next_in_chain $net]]
    if {[llength $found] != 1} {
      set end "broken after $length flops at [$net getName], reaching [llength $found] ends"
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "engine"} {
      set end engine
      break
    }
    if {$kind eq "port"} {
      set end [expr {$target eq "scan_out\[$port\]" ? "port" : "leaves at $target"}]
      break
    }
    incr length
    if {$length > 100000} {
      set end "loops"
      break
    }
    set net [[$target findITerm QN] getNet]
  }
  if {$end eq "engine"} {
    incr engine_chains
  } elseif {$end eq "port"} {
    incr chains
    set longest [expr {max($longest, $length)}]
  } else {
    lappend broken "scan_in\[$port\] $end"
  }
}
if {$engine_chains} {
  puts "Scan: $engine_chains chains enter the engines and are judged in the engine's database"
}
if {[llength $broken]} {
  cannot "scan chain length" "[llength $broken] chains do not reach their scan_out ([lindex $broken 0])"
} elseif {$chains == 0} {
  cannot "scan chain length" "no stitched chain"
} else {
  figure "scan chain length" "$longest flops ($chains chains)" "500 flops" [expr {$longest <= 500}]
}

set core [$block getCoreArea]
if {$level eq "pcd_engine"} {
  # Utilisation and shape of the engine
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  figure "engine utilisation" [format "%.2f%%" $utilisation] "54% +/- 3" [expr {abs($utilisation - 54.0) <= 3.0}]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  figure "engine core aspect" [format "%.3f (%.1f x %.1f um)" $aspect [um [$core dx]] [um [$core dy]]] \
    "0.9 to 1.1" [expr {$aspect >= 0.9 && $aspect <= 1.1}]
} else {
  # Channels between neighbouring engines in each row
  if {[llength $engines] != 8} {
    cannot "channel between engines" "[llength $engines] engine instances, not 8"
  } else {
    set rows {}
    foreach inst $engines {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set widest -1.0
    set channels 0
    set overlap 0
    dict for {y row} $rows {
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
      foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        puts [format "      channel %s to %s: %.3f um" [$left getName] [$right getName] $width]
        set widest [expr {max($widest, $width)}]
        if {$width < 0} {
          incr overlap
        }
        incr channels
      }
    }
    if {$channels != 6} {
      cannot "channel between engines" "$channels channels in [dict size $rows] rows, not 6 in 2"
    } else {
      figure "widest channel between engines" [format "%.3f um" $widest] "12 um" [expr {$widest <= 12.0 && !$overlap}]
    }
  }
}

# IR drop from the sign-off report, if there is one
set ir_limit [expr {$level eq "pcd_engine" ? 1.0 : 2.0}]
set report [file join [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}] $level report.json]
if {![file exists $report] && $stage ne "6_final"} {
  not_applicable "IR drop" "no sign-off report at $report, and stage $stage is not final"
} elseif {![file exists $report]} {
  cannot "IR drop" "no sign-off report at $report"
} else {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set drops [regexp -all -inline {"ir_drop_pct"\s*:\s*([0-9.eE+-]+)} $text]
  if {![llength $drops]} {
    cannot "IR drop" "$report has no ir_drop_pct"
  } else {
    set worst 0.0
    foreach {match value} $drops {
      set worst [expr {max($worst, $value)}]
    }
    figure "IR drop" [format "%.2f%% (%s)" $worst [clock format [file mtime $report] -format {%m-%d %H:%M}]] \
      "$ir_limit%" [expr {$worst <= $ir_limit}]
  }
}

# B0 exposure at the slow and fast corners
set exposure_names {"B0 nets over 100 ps slew at SS" "B0 endpoints under 5 ps hold at FF"}
set spef [file rootname $odb_path].spef
if {!$routed_stage} {
  foreach name $exposure_names {
    not_applicable $name "stage $stage is not routed yet"
  }
} elseif {![file exists $spef]} {
  foreach name $exposure_names {
    if {$stage eq "6_final"} {
      cannot $name "no extracted parasitics at $spef"
    } else {
      not_applicable $name "no extracted parasitics for $stage yet"
    }
  }
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # Count the level's instances and its nets over 100 ps at the slow corner
  source $::env(FLOW_DIR)/b0_counts.tcl
  set instances [countable_instances $block]
  set allowed [expr {int(0.04 * $instances)}]
  lassign [nets_over_slew 100.0] slow_nets net_count
  figure [lindex $exposure_names 0] "$slow_nets nets" "$allowed (4% of $instances)" [expr {$slow_nets <= $allowed}]

  # Count endpoints with under 5 ps of hold slack at the fast corner
  set thin [thin_hold_endpoints 5.0]
  figure [lindex $exposure_names 1] "$thin endpoints" "$allowed (4% of $instances)" [expr {$thin <= $allowed}]
}

# Summarise
if {$failures || $missing} {
  puts "FAIL: $level targets, $failures over their limit, $missing not computed"
  exit 1
}
if {$not_judged && [info exists ::env(FINAL)] && $::env(FINAL)} {
  puts "FAIL: $level targets, $not_judged figures not judged at a final check"
  exit 1
}
puts "Done: $level targets, none over its limit, $not_judged not judged at this stage"
exit 0
