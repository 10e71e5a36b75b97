read_db $::env(ODB_FILE)

# Fill cells have no signal pin and are left out of both netlists. Antenna diodes stay, as the
# parasitics name their pins.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_cells $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(POWER_NETLIST_FILE)
