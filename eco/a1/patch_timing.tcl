# REVISION A1: TIMING OF THE PATCHED PATHS
# One corner and one mode a session, with sign-off's parasitics of that corner. Prints, for every register
# pin that the patch reconnected, the worst setup and hold slack into it and the path's start.
#   ODB_FILE, CORNER, SPEF_FILE   database, corner and its parasitics (flow/views/corner.tcl)
#   SDC_FILE, PERIOD, MODE        constraints of the mode
#   PATCH_TABLE                   patch.tsv of eco/a1/edit.tcl
source [file join [file dirname [info script]] .. .. flow views corner.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set handle [open $::env(PATCH_TABLE)]
gets $handle
set endpoints {}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] instance cell pin
  if {$pin ni {D SCD}} { continue }
  if {[lsearch -exact $endpoints [list $instance $pin]] < 0} { lappend endpoints [list $instance $pin] }
}
close $handle

proc slack_into {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return [list - -] }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} { return [list - -] }
  return [list [format %.3f $slack] [get_full_name [get_property $path startpoint]]]
}

puts [format "PATCH TIMING %s %s %s ns" $::env(MODE) $::env(CORNER) $::env(PERIOD)]
foreach endpoint $endpoints {
  lassign $endpoint instance name
  set cell [get_cells [string map {\\ {}} $instance]]
  if {[llength $cell] != 1} { set cell [get_cells $instance] }
  set pin [get_pins -of_objects $cell -filter "name == $name"]
  if {[llength $pin] != 1} { error "no pin $instance/$name" }
  lassign [slack_into $pin max] setup setup_from
  lassign [slack_into $pin min] hold hold_from
  puts [format "%s\t%s\t%s\t%s\t%s\t%s\t%s" $::env(MODE) $::env(CORNER) [get_full_name $pin] $setup $hold $setup_from $hold_from]
}
