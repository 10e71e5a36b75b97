# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers. Each
# SRAM's clock pin is therefore taken off before the tree is built and hung afterwards on the leaf of the
# register nearest to it on the same clock net.
set block [ord::get_db_block]
set ::sram_clock_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set best 0
  foreach sink [$net getITerms] {
    set register [$sink getInst]
    if {![[$register getMaster] isSequential] || [[$sink getMTerm] getName] ne "CLK"
        || [string match spare_* [$register getName]]} {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend ::sram_clock_taps [list $pin $nearest]
  $pin disconnect
}
puts "sram clock pins: [llength $::sram_clock_taps] taken off before the tree"
