# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 carries the block's supply pins. TopMetal2 is left to the chip, which crosses these
# straps with its own rails. The rails meet TopMetal1 through stacked vias, so the Metal5 straps run
# midway between two rails, where they block none of those vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 3.6 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The stock grid stops at the SRAMs, whose VDD!, VDDARRAY! and VSS! stripes run upright on Metal4.
# Metal5 straps cross every stripe, with one strap low enough to meet the periphery's VDD!.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_*} -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
