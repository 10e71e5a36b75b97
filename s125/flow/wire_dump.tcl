read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# LAYERS
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cuts {Via1 Via2 Via3 Via4 TopVia1}

# A via sits on the cut layer above its lower metal, and takes its wire from one metal to the other.
proc via_step {via layer} {
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  set cut_count 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cut_count
    }
  }
  set next [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
  return [list [[$bottom getUpperLayer] getName] $cut_count $next]
}

# WIRES BY NET
set decoder [odb::dbWireDecoder]
set out [open $::env(WIRES_FILE) w]
puts $out [join [concat net kind $metals $cuts] \t]
set nets 0
set multiple_cuts 0
set patches 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [dict create]
  set vias [dict create]
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          set run [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $micron}]
          set name [$layer getName]
          dict set length $name [expr {([dict exists $length $name] ? [dict get $length $name] : 0.0) + $run}]
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign [via_step $via $layer] cut cut_count layer
        dict incr vias $cut
        if {$cut_count > 1} {
          incr multiple_cuts
        }
      } \
      $odb::dbWireDecoder_RECT {
        incr patches
      }
  }
  foreach name [concat [dict keys $length] [dict keys $vias]] {
    if {$name ni [concat $metals $cuts]} {
      error "net [$net getName] has wire on $name, which the dump has no column for"
    }
  }
  set row [list [$net getName] [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]]
  foreach metal $metals {
    lappend row [format %.3f [expr {[dict exists $length $metal] ? [dict get $length $metal] : 0.0}]]
  }
  foreach cut $cuts {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $out [join $row \t]
  incr nets
}
close $out
puts "wire dump: $nets nets, $multiple_cuts vias with more than one cut, $patches patches left out"
