# PERIOD
if {[info exists ::PERIOD]} {
  set core_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
  set core_period $::env(PERIOD)
} else {
  set core_period 8.81
}
set axi_period [expr {2.0 * $core_period}]

# The flow reads a copy of this file from its results folder, so the parts are then found below the working folder.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file isdirectory [file join $sdc_dir func]]} {
  set sdc_dir [file join [pwd] constraints]
}

source [file join $sdc_dir func clocks.sdc]
source [file join $sdc_dir boundary.sdc]

# Functional mode holds the synchronizer bypass of both resets off, because the chip ties test_mode low
# outside test. The bypass is timed in scan_shift.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir func stream_ports.sdc]
source [file join $sdc_dir func axi_ports.sdc]
source [file join $sdc_dir func test_ports.sdc]
