# REVISION A1: THE SPLICED LAYOUT
# Reads the patched DEF with the patch's wiring spliced in, and checks it whole before the flow's final
# report and GDS take it: no antenna violation, no open or dead end, and no violation of the router's
# rules anywhere. Writes the database that the final stage reads.
#   DEF_FILE     spliced DEF
#   OUTPUT_ODB   database for the final stage
#   OUT_DIR      where the reports go
#   SRAM_LEFS    the LEF files of the SRAMs that the block holds
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(OUT_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc fail {message} {
  puts "A1 LAYOUT FAIL: $message"
  exit 1
}

set antennas [check_antennas -verbose]
puts "antenna violations: $antennas"
if {$antennas != 0} { fail "$antennas antenna violations" }
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
if {$faults != 0} { fail "$faults wiring faults" }
detailed_route -check_only -output_drc $out/final_drc.rpt -verbose 1
if {[file exists $out/final_drc.rpt] && [file size $out/final_drc.rpt] > 0} {
  fail "the router's check finds violations, see $out/final_drc.rpt"
}
puts "router check: no violations"
write_db $::env(OUTPUT_ODB)
