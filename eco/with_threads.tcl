# Flow stage at the session's thread count

# Cap the thread count of a flow script
# corners.tcl sets 8 threads for the A0 runs, and a B0 run must keep to the count that it was given.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}
flow_set_thread_count $::env(THREADS)

source $::env(STAGE_SCRIPT)
