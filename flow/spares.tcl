# SPARE CELLS
# Groups of spare gates and one spare flop stand on a regular grid over the core, wherever the group fits
# on free rows away from the SRAMs and the blocked gaps. Detailed placement then legalizes them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pitch_x $::env(SPARE_PITCH_X)
set pitch_y $::env(SPARE_PITCH_Y)
set clearance 10.0

# GROUP
# Each entry is a master, a count and the input pins that are tied low. The flop's clock pin joins core_clk.
set group {
  {sg13g2_inv_2    2 {A}}
  {sg13g2_buf_4    1 {A}}
  {sg13g2_nand2_2  2 {A B}}
  {sg13g2_nor2_2   2 {A B}}
  {sg13g2_a21oi_2  1 {A1 A2 B1}}
  {sg13g2_o21ai_1  1 {A1 A2 B1}}
  {sg13g2_mux2_2   1 {A0 A1 S}}
  {sg13g2_xor2_1   1 {A B}}
  {sg13g2_dfrbp_1  1 {D RESET_B}}
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set spare_clock [$block findNet core_clk]
if {$spare_clock eq "NULL"} {
  error "spare cells: no core_clk net"
}

# FREE AREA
# A grid point is used when its group's box, with a clearance, lies on rows and clear of macros and hard
# placement blockages.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend ::spare_obstacles [$blockage getBBox]
  }
}
set ::spare_rows {}
foreach row [$block getRows] {
  lappend ::spare_rows [$row getBBox]
}

proc box_is_free {left bottom right top} {
  foreach box $::spare_obstacles {
    if {$left < [$box xMax] && $right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
      return 0
    }
  }
  set covered 0
  foreach row $::spare_rows {
    if {$left >= [$row xMin] && $right <= [$row xMax] && $bottom < [$row yMax] && $top > [$row yMin]} {
      incr covered [expr {min($top, [$row yMax]) - max($bottom, [$row yMin])}]
    }
  }
  return [expr {$covered >= $top - $bottom}]
}

# GRID
# A group stands in two rows, so its box is half the cells' width wide.
set width 0.0
set tied_inputs 0
foreach entry $group {
  lassign $entry name count pins
  set width [expr {$width + $count * [[$db findMaster $name] getWidth] / $dbu}]
  incr tied_inputs [expr {$count * [llength $pins]}]
}
set tie_count [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_width [expr {($width + $tie_count * [$tie_master getWidth] / $dbu) / 2.0 + 2.0}]
set group_height [expr {2 * [[lindex $::spare_rows 0] dy] / $dbu}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
# Grid points stand at the middle of each pitch from the core's south-west corner, or where SPARE_GRID_X and
# SPARE_GRID_Y put them (first point, step and count, in um), as a floorplan with narrow channels needs.
set columns [expr {int(floor(([$core xMax] / $dbu - $core_left) / $pitch_x))}]
set lines [expr {int(floor(([$core yMax] / $dbu - $core_bottom) / $pitch_y))}]
proc grid_point {grid index start pitch} {
  if {[llength $grid]} {
    return [expr {[lindex $grid 0] + $index * [lindex $grid 1]}]
  }
  return [expr {$start + ($index + 0.5) * $pitch}]
}
set grid_x {}
set grid_y {}
if {[info exists ::env(SPARE_GRID_X)]} {
  set grid_x $::env(SPARE_GRID_X)
  set columns [lindex $grid_x 2]
}
if {[info exists ::env(SPARE_GRID_Y)]} {
  set grid_y $::env(SPARE_GRID_Y)
  set lines [lindex $grid_y 2]
}

# SHIFT OFF A BLOCKED POINT
# With SPARE_SHIFT set, a group whose grid point is blocked goes to the nearest free place, in sites and
# rows, whose box stays within that fraction of the grid step around the point. The clearance is kept inside
# that bound as well, because detailed placement still moves the cells.
set shifts {{0.0 0.0}}
if {[info exists ::env(SPARE_SHIFT)]} {
  set step_x [expr {[llength $grid_x] ? [lindex $grid_x 1] : $pitch_x}]
  set step_y [expr {[llength $grid_y] ? [lindex $grid_y 1] : $pitch_y}]
  set reach_x [expr {$::env(SPARE_SHIFT) * $step_x - $group_width / 2 - $clearance}]
  set reach_y [expr {$::env(SPARE_SHIFT) * $step_y - $group_height / 2 - $clearance}]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
  set row_height [expr {$group_height / 2}]
  set candidates {}
  for {set row [expr {-int($reach_y / $row_height)}]} {$row <= int($reach_y / $row_height)} {incr row} {
    for {set site [expr {-int($reach_x / $site_width)}]} {$site <= int($reach_x / $site_width)} {incr site} {
      set dx [expr {$site * $site_width}]
      set dy [expr {$row * $row_height}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  set shifts {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lappend shifts [lrange $candidate 1 2]
  }
}

set spare_count 0
set group_count 0
set skipped 0
set moved 0
set margin [expr {int($clearance * $dbu)}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {[grid_point $grid_x $column $core_left $pitch_x] - $group_width / 2}]
    set point_y [expr {[grid_point $grid_y $line $core_bottom $pitch_y] - $group_height / 2}]
    set free 0
    foreach shift $shifts {
      lassign $shift dx dy
      set x [expr {$point_x + $dx}]
      set y [expr {$point_y + $dy}]
      if {[box_is_free [expr {int($x * $dbu) - $margin}] [expr {int($y * $dbu) - $margin}] \
            [expr {int(($x + $group_width) * $dbu) + $margin}] [expr {int(($y + $group_height) * $dbu) + $margin}]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      incr skipped
      continue
    }
    if {$dx != 0.0 || $dy != 0.0} {
      puts [format "spare group %d_%d moved %.2f um across and %.2f um up off its grid point" $line $column $dx $dy]
      incr moved
    }

    # CELLS
    # Two rows of cells, left to right, with the tie cells first.
    set prefix spare_${line}_${column}
    set cursor_x $x
    set cursor_y $y
    set tie_nets {}
    set index 0
    set cells {}
    for {set tie 0} {$tie < $tie_count} {incr tie} {
      set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
      set net [odb::dbNet_create $block ${prefix}_low_$tie]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
      lappend cells [list $inst {}]
    }
    foreach entry $group {
      lassign $entry name count pins
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend cells [list $name $pins]
      }
    }
    set tie_index 0
    set tie_used 0
    foreach cell $cells {
      lassign $cell item pins
      if {[string match sg13g2_* $item]} {
        set inst [odb::dbInst_create $block [$db findMaster $item] ${prefix}_[string range $item 7 end]_$index]
        incr index
        foreach pin $pins {
          if {$tie_used == $tie_fanout} {
            incr tie_index
            set tie_used 0
          }
          [$inst findITerm $pin] connect [lindex $tie_nets $tie_index]
          incr tie_used
        }
        if {[[$inst getMaster] isSequential]} {
          [$inst findITerm CLK] connect $spare_clock
        } else {
          $inst setDoNotTouch 1
        }
        incr spare_count
      } else {
        set inst $item
        $inst setDoNotTouch 1
      }
      set cell_width [expr {[[$inst getMaster] getWidth] / $dbu}]
      if {$cursor_x + $cell_width > $x + $group_width} {
        set cursor_x $x
        set cursor_y [expr {$y + $group_height / 2}]
      }
      $inst setLocation [expr {int($cursor_x * $dbu)}] [expr {int($cursor_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cursor_x [expr {$cursor_x + $cell_width}]
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr group_count
  }
}
global_connect
puts "spare cells: $group_count groups, $spare_count spare cells, $skipped grid points skipped, pitch $pitch_x x $pitch_y um"
if {[info exists ::env(SPARE_SHIFT)]} {
  puts "spare cells: $moved groups moved off blocked grid points"
}
