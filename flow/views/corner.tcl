# DATABASE
read_db $::env(ODB_FILE)

# LIBRARIES OF ONE CORNER
# A view is timed with one corner loaded. With both loaded, the fast model took the slow corner's least
# clock periods.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(CORNER) {
  slow {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
  }
  fast {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "CORNER must be slow or fast, not $::env(CORNER)"
  }
}
set macro_names {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_names [$master getName]
    }
  }
}
foreach name [lsort -unique $macro_names] {
  read_liberty $sram_views/${name}_$sram_corner.lib
}

# PARASITICS
read_spef $::env(SPEF_FILE)
