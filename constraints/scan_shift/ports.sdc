# PORTS BY CLOCK
# Chain 15 and the AXI port belong to axi_clk, every other port to core_clk.
set core_inputs {}
set axi_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk axi_clk scan_en test_mode}} {
    continue
  }
  if {[string match s_axi_* $name] || $name in {axi_rst_n scan_in[15]}} {
    lappend axi_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set core_outputs {}
set axi_outputs {}
foreach port [all_outputs] {
  if {[string match s_axi_* [get_full_name $port]] || [get_full_name $port] eq "scan_out\[15\]"} {
    lappend axi_outputs $port
  } else {
    lappend core_outputs $port
  }
}

# TESTER BUDGETS
# The tester drives and strobes every port within 10 ns of the clock edge, a quarter of the shift period.
# The resets come straight from their ports here, as ordinary timed inputs.
set tester_budget 10.0
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$axi_outside -max $tester_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$axi_outside -max $tester_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
