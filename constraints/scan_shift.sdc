# PERIOD
set core_period 40.0
set axi_period 40.0

# The flow reads a copy of this file from its results folder, so the parts are then found below the working folder.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file isdirectory [file join $sdc_dir scan_shift]]} {
  set sdc_dir [file join [pwd] constraints]
}

source [file join $sdc_dir scan_shift clocks.sdc]
source [file join $sdc_dir boundary.sdc]

# Shift mode is defined by the tester holding both test inputs high. scan_en selects the scan input of
# every flop and opens every clock gate, and test_mode drives both resets straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir scan_shift ports.sdc]
