source [file join [file dirname [info script]] load.tcl]

# A routed design is timed with its clock trees and its extracted wires, a design after the tree with its
# clock trees and estimated wires.
set routed [info exists ::env(SPEF_FILE)]
if {$routed || [info exists ::env(POST_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}

# SUMMARY
puts "period $::env(PERIOD) ns, [file tail $::env(ODB_FILE)]"
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
proc worst_slack {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}
foreach corner {slow fast} {
  set setup [worst_slack max $corner]
  set hold [worst_slack min $corner]
  puts [format "corner %s: worst setup slack %.3f, worst hold slack %.3f" $corner $setup $hold]
}

# SRAM READ PATHS
# Each macro's output runs straight into its wrapper's read register.
puts "\nSRAM read paths, worst setup slack at the slow corner"
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach macro [lsort $macros] {
  set path [find_timing_paths -through [get_pins $macro/A_DOUT*] -path_delay max -corner slow]
  if {$path eq ""} {
    error "no timed path from $macro"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-20s %-40s %8.3f" $macro $endpoint [get_property $path slack]]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
