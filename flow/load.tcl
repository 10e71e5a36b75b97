# DATABASE
read_db $::env(ODB_FILE)

# LIBRARIES BY CORNER
# The SRAM views are found from the macros that the database holds.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_names {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_names [$master getName]
    }
  }
}
foreach name [lsort -unique $macro_names] {
  read_liberty -corner slow $sram_views/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_views/${name}_fast_1p32V_m55C.lib
}

# WIRES
# A variant may give wire and via values of its own, per corner.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
