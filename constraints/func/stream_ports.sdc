# SAMPLE AND CELL STREAMS IN
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {smp_* fft_*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# MSC AND FAC OUT
set east_outputs [get_ports {msc_* fac_*}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# CORRECTION WORDS OUT
set correction_outputs [get_ports {corr_*}]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $correction_outputs
set_output_delay {*}$core_outside -min 0.0 $correction_outputs
