# CLOCKS
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set shift_setup 1.2
set hold_margin 0.05
set_clock_uncertainty -setup $shift_setup [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# The tester drives both clock ports in phase, but they reach the block over separate branches.
set port_skew 0.1
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup [expr {$shift_setup + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {$hold_margin + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
