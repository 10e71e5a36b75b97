# gatesyn tools/synth.tcl NETLIST SOURCES..
set root [file dirname [file dirname [file normalize [info script]]]]
set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count 4

# LIBRARIES
# Scan flops are left to the layout flow, which swaps every flop after the floorplan.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity, so that equivalence and sign-off's RTL check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top sardinia_fac {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages [file join [file dirname $netlist] stages]
report_results
report_cell_usage
report_design_area
write_netlist $netlist
