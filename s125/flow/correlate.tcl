source [file join [file dirname [info script]] .. .. flow load.tcl]

# WIRES
# The fitted values of each corner replace the platform's for the estimates.
if {$::env(LAYER_RC) ne ""} {
  source $::env(LAYER_RC)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
set view $::env(VIEW)
switch -- $view {
  spef {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    error "unknown view $view"
  }
}

# WORST SLACK
proc worst_slack {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    error "no $delay path at the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
puts [format "correlation %s period %s: setup %.4f ns slow, hold %.4f ns fast" \
  $::env(LABEL) $::env(PERIOD) [worst_slack max slow] [worst_slack min fast]]

# HOLD BY ENDPOINT
# Every endpoint within half a nanosecond of a hold miss at the fast corner, to be set beside sign-off's.
set out [open $::env(ENDPOINTS_FILE) w]
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0.5] {
  puts $out [format "%s\t%.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
