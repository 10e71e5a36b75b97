read_db $::env(ODB_FILE)

# VIA RESISTANCE
# The database holds the via values of the platform's setRC.tcl (2 ohm a cut), a tenth of those in the
# technology LEF. Extraction takes the LEF's values, as sign-off's own extraction does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handle [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
set changed 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "via resistance $layer $ohms ohm"
    incr changed
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $handle
if {$changed == 0} {
  error "no via resistance found in $platform/lef/sg13g2_tech.lef"
}

# EXTRACTION
# The platform's rules hold one nominal model. The corners scale its capacitance afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
