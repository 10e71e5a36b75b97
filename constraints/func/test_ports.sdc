# RESETS
# Both resets are asserted asynchronously and reach only the first stage of their synchronizer while
# test_mode is low. Each keeps a bound of one period of its own clock, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# SCAN PORTS
# scan_en stays free here, so that the flow repairs hold on the shift paths too.
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Chain 15 holds the axi domain.
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[15]}]
