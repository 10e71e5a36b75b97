read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The scan outputs come off, so that both netlists are compared in functional mode alone.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Fill has no function and no pins.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    dict set fill [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $fill] $::env(NETLIST_FILE)
