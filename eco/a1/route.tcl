# REVISION A1: ROUTING OF THE PATCH'S NETS ALONE
# A scratch session from the patched DEF. The router also moves neighbouring nets and clock trunks on an
# incremental route, whatever their wire type, so every net that the patch leaves alone becomes a special
# net here, each of its wire shapes a special wire, and only the patch's nets are left to route. Their
# wiring is then spliced into the patched DEF (scripts/splice_def.py); nothing else of this session is kept.
#   DEF_FILE     patched DEF (eco/a1/edit.tcl)
#   NETS_FILE    the nets that the patch routes whole, one a line
#   TAPS_FILE    the nets that only gained pins: net, instance and pin, one a line
#   OUT_DIR      where route.def and the router's reports go
#   MIN_ROUTING_LAYER, PATCH_TOP_LAYER   the layers that the patch may use
#   SRAM_LEFS    the LEF files of the SRAMs that the block holds
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(OUT_DIR)
file mkdir $out
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set ::base_cells {}
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]]} { lappend ::base_cells [$inst getName] }
}

proc fail {message} {
  puts "A1 ROUTE FAIL: $message"
  exit 1
}

set handle [open $::env(NETS_FILE)]
set patch [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set patch $name 1
}
close $handle
set handle [open $::env(TAPS_FILE)]
set taps [dict create]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line name instance pin
  dict lappend taps $name [list $instance $pin]
}
close $handle

# HELD NETS
# Each wire shape goes over as a special box of the same layer and rectangle; each via as the same via at
# the same origin.
set held 0
set held_shapes 0
set held_wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[dict exists $patch [$net getName]]} { continue }
  if {[dict exists $taps [$net getName]]} { continue }
  set wire [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  foreach bterm [$net getBTerms] { $bterm setSpecial }
  incr held
  if {$wire eq "NULL"} { continue }
  set swire [odb::dbSWire_create $net ROUTED]
  lappend held_wires $swire
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set box [$via getBBox]
      } else {
        set box [$via getBBox]
      }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "held: $held nets, $held_shapes shapes made special"

# TAPS
# A net that only gained pins keeps its wires as special wires of its own, leaves its old pins out of this
# session, and gets a pin of its own on its nearest Metal2 or Metal3 wire, 4 um long at most. The router
# then joins only the new pins to that pin, and the tap's wiring is added to the net's.
proc old_pin_boxes {iterms} {
  set boxes {}
  foreach iterm $iterms {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "Metal1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc touches {rect boxes} {
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box a1 b1 a2 b2
    if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} { return 1 }
  }
  return 0
}

proc add_tap {net pins} {
  set sx 0
  set sy 0
  set new {}
  foreach pin $pins {
    lassign $pin instance name
    set iterm [[$::block findInst $instance] findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend new $iterm
  }
  set cx [expr {$sx / [llength $pins]}]
  set cy [expr {$sy / [llength $pins]}]
  set old_pins_iterms {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $new} {
      lappend old_pins_iterms $iterm
      $iterm disconnect
    }
  }
  set pin_boxes [old_pin_boxes $old_pins_iterms]
  set swire [odb::dbSWire_create $net ROUTED]
  lappend ::held_wires $swire
  set best {}
  set best_distance 1e12
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      if {[[$via getBottomLayer] getName] eq "Metal1" && [touches $rect $pin_boxes]} {
        # The old pin's access via stays out of this session; its Metal2 pad stays as a wire of the net.
        foreach vbox [$via getBoxes] {
          if {[[$vbox getTechLayer] getName] eq "Metal2"} {
            odb::dbSBox_create $swire [$vbox getTechLayer] \
              [expr {[$shape xMin] - [$box xMin] + [$vbox xMin]}] [expr {[$shape yMin] - [$box yMin] + [$vbox yMin]}] \
              [expr {[$shape xMin] - [$box xMin] + [$vbox xMax]}] [expr {[$shape yMin] - [$box yMin] + [$vbox yMax]}] NONE
          }
        }
        continue
      }
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      continue
    }
    set layer [$shape getTechLayer]
    if {[$layer getName] eq "Metal1" && [touches $rect $pin_boxes]} { continue }
    odb::dbSBox_create $swire $layer {*}$rect NONE
    # A tap lands on a wire, never on a pin's patch.
    if {[$layer getName] ni {Metal2 Metal3} || [$shapes isPatch]} { continue }
    lassign $rect x1 y1 x2 y2
    set px [expr {min(max($cx, $x1), $x2)}]
    set py [expr {min(max($cy, $y1), $y2)}]
    set distance [expr {hypot($px - $cx, $py - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $layer $rect $px $py]
    }
  }
  odb::dbWire_destroy [$net getWire]
  if {$best eq {}} { fail "[$net getName] has no Metal2 or Metal3 wire to tap" }
  lassign $best layer rect px py
  lassign $rect x1 y1 x2 y2
  set half 2000
  if {$x2 - $x1 >= $y2 - $y1} {
    set a [expr {max($x1, min($px - $half, $x2 - 2 * $half))}]
    set pin [list $a $y1 [expr {min($x2, $a + 2 * $half)}] $y2]
  } else {
    set a [expr {max($y1, min($py - $half, $y2 - 2 * $half))}]
    set pin [list $x1 $a $x2 [expr {min($y2, $a + 2 * $half)}]]
  }
  set bterm [odb::dbBTerm_create $net "a1_tap_[$net getName]"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin
  $bpin setPlacementStatus PLACED
  puts [format "tap: %s, %d new pins, on %s at %.2f %.2f um, %.1f um from their centre" [$net getName] \
    [llength $pins] [$layer getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$best_distance / 1000.0}]]
}
foreach name [dict keys $taps] {
  add_tap [$block findNet $name] [dict get $taps $name]
}

set routed 0
foreach name [dict keys $patch] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  if {[$net getWire] ne "NULL"} { fail "$name still has wires" }
  incr routed
}
puts "to route: $routed nets"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(PATCH_TOP_LAYER)
# Antennas are judged on the spliced layout, where each tap joins a driven net. Here a tap's pin has no
# driver, so the global router's diodes for it are taken out again, and the detailed router cures none.
set cells_before [llength [$block getInsts]]
global_route -guide_file $out/route.guide -verbose
foreach inst [$block getInsts] {
  if {[string match ANTENNA_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp"
      && [$inst getPlacementStatus] ne "FIRM" && [lsearch -exact $::base_cells [$inst getName]] < 0} {
    puts "scratch: the global router's diode [$inst getName] goes again"
    odb::dbInst_destroy $inst
  }
}
if {[llength [$block getInsts]] != $cells_before} { fail "the global router added cells" }
# Vias on the cells' Metal1 pins stay inside the pins, so that the Metal1 mask stays as it is.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(PATCH_TOP_LAYER) \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
  -droute_end_iter 64 -verbose 1 -skip_antennas -output_drc $out/route_drc.rpt
if {[llength [$block getInsts]] != $cells_before} { fail "the detailed router added cells" }
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
  fail "the router left violations, see $out/route_drc.rpt"
}
foreach name [concat [dict keys $patch] [dict keys $taps]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "$name has no wire"
  }
}
# METAL1
# Metal1 of the patch's wiring, via pads included, should lie inside the Metal1 pins that it joins, so that
# the Metal1 mask stays as it is. The router keeps vias inside pins where it can; each pad that leaves its
# pin is listed in metal1.txt, with the part that lies outside, and the mask list then names Metal1. In a
# trial that barred such parts and routed the net again, the router took the pin's other bar, whose pad left
# it too, and then found no way in at all (runs/revision_a1.rst).
proc inside {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 >= $a1 && $y1 >= $b1 && $x2 <= $a2 && $y2 <= $b2} { return 1 }
  }
  return 0
}
# The parts of a box that lie outside the pin rectangle that it overlaps most.
proc outside_parts {box boxes} {
  lassign $box x1 y1 x2 y2
  set best {}
  set best_area -1
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    set area [expr {max(0, min($x2, $a2) - max($x1, $a1)) * max(0, min($y2, $b2) - max($y1, $b1))}]
    if {$area > $best_area} { set best_area $area; set best $other }
  }
  if {$best_area <= 0} { return [list $box] }
  lassign $best a1 b1 a2 b2
  set parts {}
  if {$y1 < $b1} { lappend parts [list $x1 $y1 $x2 $b1] }
  if {$y2 > $b2} { lappend parts [list $x1 $b2 $x2 $y2] }
  if {$x1 < $a1} { lappend parts [list $x1 [expr {max($y1, $b1)}] $a1 [expr {min($y2, $b2)}]] }
  if {$x2 > $a2} { lappend parts [list $a2 [expr {max($y1, $b1)}] $x2 [expr {min($y2, $b2)}]] }
  return $parts
}

proc metal1_outside {names} {
  set found {}
  set shape [odb::dbShape]
  foreach name $names {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] eq "Metal1"} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$origin_box xMin]}]
        set dy [expr {[$shape yMin] - [$origin_box yMin]}]
        foreach vbox [$via getBoxes] {
          if {[[$vbox getTechLayer] getName] eq "Metal1"} {
            lappend boxes [list [expr {[$vbox xMin] + $dx}] [expr {[$vbox yMin] + $dy}] [expr {[$vbox xMax] + $dx}] [expr {[$vbox yMax] + $dy}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        if {![inside $box $pins]} { lappend found [list $name $box [outside_parts $box $pins]] }
      }
    }
  }
  return $found
}
set outside [metal1_outside [concat [dict keys $patch] [dict keys $taps]]]
set handle [open $out/metal1.txt w]
foreach item $outside {
  lassign $item name box parts
  puts $handle "$name\tvia pad $box\toutside its pin $parts"
}
close $handle
puts "metal1 shapes outside pins: [llength $outside]"

# Only the patch's wiring leaves this session.
foreach swire $held_wires {
  odb::dbSWire_destroy $swire
}
write_def $out/route.def
