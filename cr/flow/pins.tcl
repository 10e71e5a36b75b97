# PINS FROM THE FLOORPLAN
# The base's edges by group: samples, cells and corrections west on Metal3, MSC and FAC east on Metal3,
# AXI4-Lite north and clock, resets and test south on Metal2, over the east channel. Each bus stands in bit
# order, bit 0 first from south to north or from west to east, and each group is one contiguous run centred
# on the band or channel that takes it, as the rows in FLOORPLAN_ROWS and FLOORPLAN_SPACES place them.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# BANDS
# The estimator's band lies below the row that holds cm0_fg, and the lower band above the row that holds
# trp_fg. Row heights come from the SRAMs' masters.
proc master_height {wrapper} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [split [$inst getName] .] 0] eq $wrapper} {
      return [expr {[[$inst getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
    }
  }
  error "no SRAM in wrapper $wrapper"
}
set top $core_top
set index 0
foreach entry $::env(FLOORPLAN_ROWS) {
  lassign [split $entry :] name orientation alignment members
  set height 0.0
  foreach member [split $members ,] {
    set height [expr {max($height, [master_height $member])}]
  }
  set bottom [expr {$top - $height}]
  set space [lindex [concat $::env(FLOORPLAN_SPACES) 0] $index]
  if {"cm0_fg" in [split $members ,]} {
    set estimator_band [expr {$bottom - $space / 2.0}]
  }
  if {"trp_fg" in [split $members ,]} {
    set lower_band [expr {$top + $previous_space / 2.0}]
  }
  set previous_space $space
  set top [expr {$bottom - $space}]
  incr index
}
set between [expr {($estimator_band + $lower_band) / 2.0}]
set east_channel [expr {$core_right - $::env(FLOORPLAN_EAST_CHANNEL) / 2.0}]

# PORT BITS IN ORDER
proc bits {names} {
  set pins {}
  foreach name $names {
    set width [llength [get_ports -quiet "${name}\[*\]"]]
    if {$width == 0} {
      if {[llength [get_ports -quiet $name]] != 1} {
        error "no port $name"
      }
      lappend pins $name
      continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins "${name}\[$bit\]"
    }
  }
  return $pins
}

# RUNS
# Metal3 pins on six tracks of 0.42 um, Metal2 pins on two or four tracks of 0.48 um.
set ::placed {}
proc run {side names centre pitch} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set pins [bits $names]
  set start [expr {$centre - ($pitch * ([llength $pins] - 1)) / 2.0}]
  foreach pin $pins {
    switch $side {
      west  { set layer Metal3; set track 0.42; set x [expr {$die_left + 0.36}]; set size {0.72 0.2} }
      east  { set layer Metal3; set track 0.42; set x [expr {$die_right - 0.36}]; set size {0.72 0.2} }
      north { set layer Metal2; set track 0.48; set y [expr {$die_top - 0.36}]; set size {0.2 0.72} }
      south { set layer Metal2; set track 0.48; set y [expr {$die_bottom + 0.36}]; set size {0.2 0.72} }
    }
    set along [expr {round($start / $track) * $track}]
    if {$side in {west east}} {
      set y $along
    } else {
      set x $along
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size
    lappend ::placed $pin
    set start [expr {$start + $pitch}]
  }
  puts [format "pins %-5s %3d from %s to %s" $side [llength $pins] [lindex $pins 0] [lindex $pins end]]
}

run west {smp_valid smp_tuner smp_i smp_q} $lower_band 2.52
run west {corr_valid_fg corr_word_fg corr_valid_bg corr_word_bg} $between 2.52
run west {fft_valid fft_tuner fft_symbol fft_carrier fft_i fft_q} $estimator_band 2.52
run east {fac_valid fac_tuner fac_word fac_alarm_fg fac_alarm_bg} $lower_band 2.52
run east {msc_valid msc_tuner msc_symbol msc_carrier msc_cell_i msc_cell_q msc_est_i msc_est_q msc_csi} \
  $estimator_band 2.52
run north {axi_clk axi_rst_n s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid
  s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata
  s_axi_rresp s_axi_rvalid s_axi_rready} $east_channel 0.96
run south {core_clk core_rst_n test_mode scan_en scan_in scan_out} $east_channel 1.92

# EVERY PORT ONCE
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[lsort $::placed] ne $ports} {
  error "pins placed [llength $::placed] of [llength $ports] ports, or some twice"
}
