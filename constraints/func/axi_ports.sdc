# AXI4-LITE
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
