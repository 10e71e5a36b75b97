source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The unit of a pin is its instance's first two levels of hierarchy, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port $name"
  }
  set levels [split [regsub {/[^/]*$} $name {}] .]
  set units {}
  foreach level [lrange $levels 0 1] {
    if {![string match u_* $level] && [llength $units] > 0} {
      break
    }
    lappend units $level
    if {![string match u_* $level]} {
      break
    }
  }
  return [join $units .]
}

# SUMMARY
set failing [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 100000 \
  -endpoint_path_count 1]
set hold_failing [find_timing_paths -path_delay min -corner fast -slack_max 0.0 -group_path_count 100000 \
  -endpoint_path_count 1]
puts "period $::env(PERIOD) ns, [file tail $::env(ODB_FILE)], parasitics [file tail $::env(SLOW_SPEF)]"
proc worst {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set setup [worst max slow]
set hold [worst min fast]
set tns 0.0
foreach path $failing {
  set tns [expr {$tns + [get_property $path slack]}]
}
puts [format "setup worst slack %.3f ns, slow corner" $setup]
puts [format "setup tns %.3f ns" $tns]
puts "setup failing endpoints [llength $failing]"
puts [format "hold worst slack %.3f ns, fast corner" $hold]
puts "hold failing endpoints [llength $hold_failing]"

# WORST TEN SETUP PATHS
puts "\nworst setup paths at the slow corner"
puts [format "%-9s %-34s %-34s %s" slack "start unit" "end unit" endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
foreach path [lrange $paths 0 9] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%+9.3f %-34s %-34s %s" [get_property $path slack] [unit_of $start] [unit_of $end] \
    [get_full_name $end]]
}
