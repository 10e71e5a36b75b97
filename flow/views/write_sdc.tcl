source [file join [file dirname [info script]] .. load.tcl]

# The port budgets count from the mean clock arrival at every corner, so both corners are loaded with
# their own parasitics.
set ::clock_tree_built 1
read_spef -corner slow $::env(SLOW_SPEF_FILE)
read_spef -corner fast $::env(FAST_SPEF_FILE)
read_sdc $::env(SDC_FILE)
write_sdc $::env(OUTPUT_SDC)
