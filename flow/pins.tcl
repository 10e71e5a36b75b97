# The base's pin step up to release 1.4 (commit 7fcab6a). No layout runs it now: the base, LP and s125
# place every signal pin at its released place from flow/slot_pins.tcl.

# EDGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set channel_left [expr {$die_right - $::env(FLOORPLAN_EAST_CHANNEL)}]

proc ports_of {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# WEST, STREAMS IN AND CORRECTION OUT
set_io_pin_constraint -pin_names [ports_of {smp_* fft_* corr_*}] -region left:*

# EAST, MSC AND FAC OUT
set_io_pin_constraint -pin_names [ports_of {msc_* fac_*}] -region right:*

# NORTH, AXI OVER THE EAST CHANNEL
set_io_pin_constraint -pin_names [ports_of {s_axi_* axi_clk axi_rst_n}] -region top:$channel_left-$die_right

# SOUTH, CLOCK, RESET AND TEST OVER THE EAST CHANNEL
set_io_pin_constraint -pin_names [ports_of {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}] \
  -region bottom:$channel_left-$die_right
