# Constraint checks on the placed database

source $::env(FLOW_DIR)/views.tcl
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set failures 0

# Check for unconstrained endpoints and missing delays
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  puts "check_setup: [lindex $error 0]"
  foreach object [lrange $error 1 20] {
    puts "  $object"
  }
}
puts "check_setup: [llength $errors] problems"
if {[llength $errors]} {
  incr failures
}

# Check every supply pin for a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
puts "Supply pins without a net: $floating"
if {$floating} {
  incr failures
}

if {$failures} {
  puts "FAIL: $failures constraint checks failed"
  exit 1
}
puts "PASS: constraints and supplies"
