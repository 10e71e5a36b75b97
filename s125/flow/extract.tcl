read_db $::env(ODB_FILE)

# EXTRACTION
# As in each ECO round: the kit's nominal rules, then all capacitance scaled by 1.12 at the slow corner and
# by 0.88 at the fast one, as sign-off does. EXTRACTION_SETUP may name a file of settings for the
# extractor, sourced ahead of it (the speed grade's).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set prefix $::env(SPEF_PREFIX)
if {[info exists ::env(EXTRACTION_SETUP)] && $::env(EXTRACTION_SETUP) ne ""} {
  source $::env(EXTRACTION_SETUP)
}
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $prefix.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
  if {[catch {exec grep -q "^\\*C_UNIT $scale PF" ${prefix}_$corner.spef}]} {
    error "no *C_UNIT of 1 PF in $prefix.spef to scale"
  }
}
file delete $prefix.spef
