# MACRO ROWS FROM THE SETTINGS
# FLOORPLAN_ROWS lists the rows from north to south as name:orientation:alignment:members, and
# FLOORPLAN_SPACES the spaces between them. Each SRAM is found by its master and named by the wrapper
# instance around it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set row_pitch [expr {[[[lindex [$block getRows] 0] getBBox] dy] / $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro([lindex [split [$inst getName] .] 0]) $inst
  }
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
}

# ROW TABLE
set rows {}
foreach entry $::env(FLOORPLAN_ROWS) {
  lassign [split $entry :] name orientation alignment members
  if {$orientation ni {R0 MX} || $alignment ni {west east}} {
    error "row $name: orientation $orientation or alignment $alignment is not known"
  }
  set insts {}
  set width 0.0
  set height 0.0
  foreach member [split $members ,] {
    if {![info exists macro($member)]} {
      error "row $name: no SRAM in wrapper $member"
    }
    lappend insts $macro($member)
    lassign [size_of $macro($member) $dbu] macro_width macro_height
    set width [expr {$width + $macro_width}]
    set height [expr {max($height, $macro_height)}]
  }
  set width [expr {$width + ([llength $insts] - 1) * $::env(FLOORPLAN_ROW_GAP)}]
  lappend rows [list $name $orientation $alignment $insts $width $height]
}
set placed [llength [concat {*}[lmap row $rows {lindex $row 3}]]]
if {$placed != [array size macro]} {
  error "the rows hold $placed SRAMs of [array size macro]"
}
set spaces $::env(FLOORPLAN_SPACES)
if {[llength $spaces] != [llength $rows] - 1} {
  error "[llength $spaces] spaces for [llength $rows] rows"
}
set total [expr {[tcl::mathop::+ {*}$spaces] + [tcl::mathop::+ {*}[lmap row $rows {lindex $row 5}]]}]
if {abs($total - ($core_top - $core_bottom)) > 0.005} {
  error "rows and spaces take $total um of the core's [expr {$core_top - $core_bottom}] um"
}

# PLACES
# Row N lies on the core's north edge and row S on its south edge. Pins face the bands: R0 keeps them on
# the bottom edge and MX turns them to the top, and a row's macros share the edge away from their pins, so
# a shorter macro leaves its room to the band that it faces.
set row_left [expr {$core_left + $::env(FLOORPLAN_WEST_CHANNEL)}]
set row_right [expr {$core_right - $::env(FLOORPLAN_EAST_CHANNEL)}]
set top $core_top
foreach row $rows space [concat $spaces 0] {
  lassign $row name orientation alignment insts width height
  set x [expr {$alignment eq "west" ? $row_left : $row_right - $width}]
  # A row narrower or wider than the span between the channel settings leaves its far channel wider or
  # narrower beside it; it must stay within the core.
  if {$x < $core_left || $x + $width > $core_right} {
    error "row $name of $width um does not fit in the core"
  }
  set west_side [expr {$x - $core_left}]
  set east_side [expr {$core_right - $x - $width}]
  set bottom [expr {$top - $height}]
  foreach inst $insts {
    lassign [size_of $inst $dbu] macro_width macro_height
    set y [expr {$orientation eq "R0" ? $top - $macro_height : $bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $::env(FLOORPLAN_ROW_GAP)}]
  }
  set phase [expr {fmod($bottom - $core_bottom, $row_pitch)}]
  puts [format "row %-3s %s %-4s y %8.2f to %8.2f, row phase %.2f um, channels %.2f and %.2f um, space below %.2f um" \
    $name $orientation $alignment $bottom $top $phase $west_side $east_side $space]
  set top [expr {$bottom - $space}]
}
