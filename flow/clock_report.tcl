# Clock skew and insertion delay across both levels

source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]

read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[file exists $out/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Rise arrival of a clock pin at one corner, early or late
proc clock_rise_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
      set time [expr {$time eq "" ? [$path arrival] : [tcl::mathfunc::$side $time [$path arrival]]}]
    }
  }
  $paths finish
  return $time
}

# Mean of the early and late arrival, as sign-off takes it for its register mean and port skew
proc clock_mid_arrival {pin corner} {
  return [expr {([clock_rise_arrival $pin $corner min] + [clock_rise_arrival $pin $corner max]) / 2.0}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Sort the clock pins into registers, SRAMs and engines
set registers {}
set srams {}
set engines {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} {
    lappend registers $pin
  } elseif {[string match fakeram* [$master getName]]} {
    lappend srams $pin
  } else {
    lappend engines $pin
  }
}
puts "Clock report: $design at $stage, [llength $registers] registers, [llength $srams] SRAMs, [llength $engines] engines"

# Find the registers behind the functional ports
# Sign-off counts the port budgets from the mean arrival and holds these registers to its port skew bound.
set inputs [lmap port [all_inputs] {expr {[regexp {^(clk|rst_n|scan_.*)$} [get_full_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  dict set port_clock_pins [$inst getName] [get_pins "[$inst getName]/CLK"]
}

# Read the engine insertion delay from its own report
# The engine views time each arc from the clock pin, so its leaves sit this much after the pin.
set engine_delay {}
if {[llength $engines]} {
  set engine_report [file dirname $::env(ENGINE_LEF)]/clock_report.txt
  if {![file exists $engine_report]} {
    error "no engine clock report at $engine_report"
  }
  set channel [open $engine_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^registers (\S+) min (\S+) max (\S+) mean (\S+)} $line -> corner low high mean]} {
      dict set engine_delay $corner [list [expr {$low * 1e-12}] [expr {$high * 1e-12}] [expr {$mean * 1e-12}]]
    }
  }
  close $channel
}

# Measure each corner
set lines {}
foreach corner $corners {
  set early {}
  set late {}
  set middle {}
  foreach pin $registers {
    set low [clock_rise_arrival $pin $corner min]
    set high [clock_rise_arrival $pin $corner max]
    if {$low ne "" && $high ne ""} {
      lappend early $low
      lappend late $high
      lappend middle [expr {($low + $high) / 2.0}]
    }
  }
  if {![llength $late]} {
    error "no propagated clock reaches the registers at $corner"
  }
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  lappend lines "registers $corner min [ps $low] max [ps $high] mean [ps $mean] skew [ps [expr {$high - $low}]] spread [ps $spread]"

  # Find the slowest clock pin transition
  # Sign-off holds clock pins to 60 ps at the typical corner, so the report runs with TT loaded too.
  set scene [sta::find_scene $corner]
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [concat $registers $srams $engines] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]
      if {![string is double -strict $slew]} {
        error "no clock slew at [get_full_name $pin] for $corner"
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
  }
  lappend lines [format "clock_slew %s worst %.1f at %s" $corner $worst_slew $worst_slew_pin]

  # Measure the port registers against the mean
  if {[dict size $port_clock_pins]} {
    set worst 0.0
    set worst_name ""
    dict for {name pin} $port_clock_pins {
      set offset [expr {[clock_mid_arrival $pin $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    lappend lines "ports $corner count [dict size $port_clock_pins] worst [ps $worst] at $worst_name"
  }

  foreach pin $srams {
    set time [clock_rise_arrival $pin $corner max]
    lappend lines "sram $corner [get_full_name [$pin instance]] arrival [ps $time] lead [ps [expr {$mean - $time}]]"
  }

  # Check the SRAM input hold that the lead is for
  if {[llength $srams]} {
    set inputs [get_pins -of_objects [lmap pin $srams {$pin instance}] -filter "direction == input"]
    set worst 1.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$path slack])}]
    }
    lappend lines "sram_hold $corner worst [ps $worst]"
  }

  # Add each engine's own tree to its pin
  set all_low $low
  set all_high $high
  foreach pin $engines {
    if {![dict exists $engine_delay $corner]} {
      error "the engine clock report has no line for $corner"
    }
    lassign [dict get $engine_delay $corner] inner_low inner_high inner_mean
    set time [clock_mid_arrival $pin $corner]
    set leaf_mean [expr {$time + $inner_mean}]
    set all_low [expr {min($all_low, [clock_rise_arrival $pin $corner min] + $inner_low)}]
    set all_high [expr {max($all_high, [clock_rise_arrival $pin $corner max] + $inner_high)}]
    lappend lines "engine $corner [get_full_name [$pin instance]] pin [ps $time] leaves [ps $leaf_mean] against_spine [ps [expr {$leaf_mean - $mean}]]"
  }
  if {[llength $engines]} {
    lappend lines "both_levels $corner min [ps $all_low] max [ps $all_high] skew [ps [expr {$all_high - $all_low}]]"
  }
}

# Count hold buffers on the SRAM inputs
if {[llength $srams]} {
  set buffered 0
  foreach pin [get_pins -of_objects [lmap pin $srams {$pin instance}] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      if {[string match hold* [get_full_name [$driver instance]]]} {
        incr buffered
      }
    }
  }
  lappend lines "sram_inputs_on_hold_buffers $buffered"
}

# Write the report
set channel [open $out/clock_report.txt w]
foreach line $lines {
  puts $channel $line
  puts "Clock report: $line"
}
close $channel
