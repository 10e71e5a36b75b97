read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# PORTS
# The list that the abstract is checked against, with the number of cell pins on each port's net.
set handle [open $::env(PORT_FILE) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set cell_pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  puts $handle "[$bterm getName] [$bterm getIoType] [$bterm getSigType] $cell_pins"
}
close $handle
