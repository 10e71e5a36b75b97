# DESIGN RULES AFTER TIMING REPAIR
# Timing repair at global route can rebuild logic far from an SRAM output (A_DOUT at 73 fF against a limit
# of 64 fF in one run), so capacitance and slew are repaired once more behind it. That repair resizes cells
# on hold-padded paths too (an SRAM data input missed hold by 9 ps at sign-off), so hold is repaired again.
global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# ANTENNAS
# The flow's own repair works to the limit. A second round keeps 30 % below the ratios, because the
# detailed routes come out longer than the global ones.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "global route timing"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
