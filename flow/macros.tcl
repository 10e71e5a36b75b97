# CORE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# MACROS BY WRAPPER
# Each SRAM is found by its master and named by the wrapper instance around it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro([lindex [split [$inst getName] .] 0]) $inst
  }
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]
}

# Pins face the bands: R0 keeps them on the bottom edge and MX turns them to the top. A row's
# macros share the line given, as their top edge or their bottom edge.
proc place_row {insts orientation edge line left gap dbu} {
  set x $left
  foreach inst $insts {
    lassign [size_of $inst $dbu] width height
    set y [expr {$edge eq "top" ? $line - $height : $line}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
  }
}

# ROWS
foreach {row names} {
  n  {cm0_fg cm1_fg gr_fg}
  c1 {cm0_bg cm1_bg gr_bg}
  c2 {gdl_fg gdl_bg}
  s  {trp_fg trp_bg vit}
} {
  set insts($row) {}
  set width($row) 0.0
  set height($row) 0.0
  foreach name $names {
    lappend insts($row) $macro($name)
    lassign [size_of $macro($name) $dbu] macro_width macro_height
    set width($row) [expr {$width($row) + $macro_width}]
    set height($row) [expr {max($height($row), $macro_height)}]
  }
}

# Rows start at the west channel. Row N fills the span to the east channel and sets the gap for all rows.
set row_left [expr {$core_left + $::env(FLOORPLAN_WEST_CHANNEL)}]
set row_right [expr {$core_right - $::env(FLOORPLAN_EAST_CHANNEL)}]
set gap [expr {($row_right - $row_left - $width(n)) / ([llength $insts(n)] - 1)}]
if {$gap < 20.0 || $gap > 40.0} {
  error "row gap of $gap um lies outside 20 to 40 um, so the channel widths need another look"
}

# Rows C1 and C2 stand back to back with one cell row of seam between them. Rows N and S lie on the
# core's edges, and row S keeps each macro on the edge, so the space above vit joins the lower band.
set seam 3.78
set row_c2_bottom [expr {$core_bottom + $height(s) + $::env(FLOORPLAN_LOWER_BAND)}]
set row_c1_bottom [expr {$row_c2_bottom + $height(c2) + $seam}]

place_row $insts(n) R0 top $core_top $row_left $gap $dbu
place_row $insts(c1) MX bottom $row_c1_bottom $row_left $gap $dbu
place_row $insts(c2) R0 bottom $row_c2_bottom $row_left $gap $dbu
place_row $insts(s) MX bottom $core_bottom $row_left $gap $dbu
