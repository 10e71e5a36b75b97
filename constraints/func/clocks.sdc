# CLOCKS
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set core_setup 0.265
set axi_setup 0.529
set hold_margin 0.05
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -hold $hold_margin [get_clocks core_clk]
set_clock_uncertainty -setup $axi_setup [get_clocks axi_clk]
set_clock_uncertainty -hold $hold_margin [get_clocks axi_clk]

# The two clock ports enter on the south and north edges from separate branches of the chip's clock tree.
# Paths between the domains get the capturing clock's figure plus this skew allowance, both ways.
set port_skew 0.1
set_clock_uncertainty -setup [expr {$axi_setup + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {$hold_margin + $port_skew}] -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$core_setup + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {$hold_margin + $port_skew}] -from [get_clocks axi_clk] -to [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
