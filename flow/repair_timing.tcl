source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# DESIGN RULES
repair_design -verbose

# SETUP
# Buffers are never taken out here, because the stitched scan chains run through some of them.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3

write_db $::env(OUTPUT_ODB)
