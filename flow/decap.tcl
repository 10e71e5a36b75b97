# DECAP CELLS
# Decap cells go in before detailed routing, so that the router keeps its Metal1 clear of them (rule M1.b).
# Plain fill cells take only the stretches of fewer than four sites later on.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set decap_large [$db findMaster sg13g2_decap_8]
set decap_small [$db findMaster sg13g2_decap_4]
lassign $::env(DECAP_CAP_FF) large_cap small_cap
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set large_sites [expr {[$decap_large getWidth] / $site_width}]
set small_sites [expr {[$decap_small getWidth] / $site_width}]
set reach [expr {int(15.0 * $dbu)}]

# ROWS
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_of {}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] [llength $rows]
  lappend rows $row
  set taken([llength $rows]) {}
}
proc rows_at {y} {
  if {[dict exists $::decap_row_of $y]} {
    return [dict get $::decap_row_of $y]
  }
  return {}
}
set ::decap_row_of $row_of

# TAKEN SITES
# Cells and placement blockages take their part of each row. Detailed placement counts the partial
# blockages at the mouths of the SRAM gaps as closed too.
set hot_kinds {clock acs multiplier}
set ::decap_hot [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    foreach index [rows_at $y] {
      lappend taken([expr {$index + 1}]) [list [$box xMin] [$box xMax]]
    }
  }

  set name [$inst getName]
  set kind ""
  if {[string match u_fac.u_viterbi.u_acs.* $name]} {
    set kind acs
  } elseif {[regexp {^u_estimator\.u_(gain_ref\.(rom_|ph1_position|pilot_)|freq_interp\.(tap_|channel_))} $name]} {
    set kind multiplier
  } elseif {[string match clkbuf_leaf_* $name]} {
    set kind clock
  }
  if {$kind ne ""} {
    dict lappend ::decap_hot $kind,[$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row_y [dict keys $row_of] {
    if {$row_y + $row_height > [$box yMin] && $row_y < [$box yMax]} {
      foreach index [dict get $row_of $row_y] {
        lappend taken([expr {$index + 1}]) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# HOT STRETCHES
# A stretch is hot for a kind when a cell of that kind lies in its row or the rows above and below it,
# within 15 um of it.
proc stretch_kind {row_y left right} {
  foreach kind $::decap_hot_kinds {
    foreach y [list [expr {$row_y - $::decap_row_height}] $row_y [expr {$row_y + $::decap_row_height}]] {
      if {![dict exists $::decap_hot $kind,$y]} {
        continue
      }
      foreach spot [dict get $::decap_hot $kind,$y] {
        lassign $spot spot_left spot_right
        if {$spot_left < $right && $spot_right > $left} {
          return $kind
        }
      }
    }
  }
  return other
}
set ::decap_hot_kinds $hot_kinds
set ::decap_row_height $row_height

# FREE STRETCHES
set stretches {}
for {set index 1} {$index <= [llength $rows]} {incr index} {
  set row [lindex $rows [expr {$index - 1}]]
  set box [$row getBBox]
  set cursor [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken($index)] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    if {$left > $cursor} {
      set first [expr {($cursor - [$box xMin] + $site_width - 1) / $site_width}]
      set last [expr {(min($left, [$box xMax]) - [$box xMin]) / $site_width}]
      if {$last - $first >= $small_sites} {
        set start [expr {[$box xMin] + $first * $site_width}]
        set end [expr {[$box xMin] + $last * $site_width}]
        lappend stretches [list [stretch_kind [$box yMin] $start $end] $row $first [expr {$last - $first}]]
      }
    }
    set cursor [expr {max($cursor, $right)}]
  }
}

# PLACEMENT
# Stretches beside the clock leaves, the add-compare-select registers and the multipliers go first. Each
# stretch takes the mix of large and small decaps that gives it the most capacitance.
foreach kind [concat $hot_kinds other] {
  set count($kind) 0
  set cap($kind) 0.0
}
set regions [dict create]
set core [$block getCoreArea]
set west_edge [expr {[$core xMin] + int($::env(FLOORPLAN_WEST_CHANNEL) * $dbu)}]
set east_edge [expr {[$core xMax] - int($::env(FLOORPLAN_EAST_CHANNEL) * $dbu)}]
set lower_top [$core yMax]
set upper_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[string match gdl_* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set lower_top [expr {min($lower_top, [[$inst getBBox] yMin])}]
  }
  if {[regexp {^(cm0|cm1|gr)_bg} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set upper_bottom [expr {max($upper_bottom, [[$inst getBBox] yMax])}]
  }
}
set serial 0
foreach kind [concat $hot_kinds other] {
  foreach stretch $stretches {
    lassign $stretch stretch_kind row first sites
    if {$stretch_kind ne $kind} {
      continue
    }
    set best_large 0
    set best_small 0
    for {set small 0} {$small * $small_sites <= $sites && $small < $large_sites} {incr small} {
      set large [expr {($sites - $small * $small_sites) / $large_sites}]
      if {2 * $large + $small > 2 * $best_large + $best_small} {
        set best_large $large
        set best_small $small
      }
    }
    set box [$row getBBox]
    set x [expr {[$box xMin] + $first * $site_width}]
    set y [$box yMin]
    set placed_cap 0.0
    foreach {master number value} [list $decap_large $best_large $large_cap $decap_small $best_small $small_cap] {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master decap_$serial]
        incr serial
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set placed_cap [expr {$placed_cap + $value}]
      }
    }
    incr count($kind) [expr {$best_large + $best_small}]
    set cap($kind) [expr {$cap($kind) + $placed_cap}]
    if {$x <= $west_edge} {
      set region "west channel"
    } elseif {[$box xMin] + $first * $site_width >= $east_edge} {
      set region "east channel"
    } elseif {$y < $lower_top} {
      set region "lower band"
    } elseif {$y >= $upper_bottom} {
      set region "upper band"
    } else {
      set region "beside rows C1 and C2"
    }
    if {![dict exists $regions $region]} {
      dict set regions $region 0.0
    }
    dict set regions $region [expr {[dict get $regions $region] + $placed_cap}]
  }
}
global_connect

# REPORT
foreach kind [concat $hot_kinds other] {
  puts [format "decap beside %-10s %7d cells %10.1f pF" $kind $count($kind) [expr {$cap($kind) / 1000.0}]]
}
set total 0.0
dict for {region value} $regions {
  puts [format "decap in %-24s %10.1f pF" $region [expr {$value / 1000.0}]]
  set total [expr {$total + $value}]
}
puts [format "decap total: %d cells, %.1f pF" $serial [expr {$total / 1000.0}]]
