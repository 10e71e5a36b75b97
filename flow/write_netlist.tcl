read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# FUNCTIONAL VIEW
# The scan outputs come off a copy, because the source ties them low and only the layout drives them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog $::env(FUNCTIONAL_NETLIST_FILE)
