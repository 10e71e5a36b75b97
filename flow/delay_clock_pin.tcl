# DATABASE
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  error "no instance $::env(INSTANCE)"
}
set master [[ord::get_db] findMaster $::env(DELAY_CELL)]
if {$master eq "NULL"} {
  error "no cell $::env(DELAY_CELL)"
}

# DELAY CHAIN
# The clock pin leaves the tree's leaf net and hangs behind a chain of delay cells placed on the register.
set clock_term [$inst findITerm CLK]
set net [$clock_term getNet]
$clock_term disconnect
set location [$inst getLocation]
for {set stage 0} {$stage < $::env(STAGES)} {incr stage} {
  set delay [odb::dbInst_create $block $master clock_delay_$stage]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  [$delay findITerm X] connect $net
}
$clock_term connect $net
global_connect
puts "[$inst getName] CLK behind $::env(STAGES) $::env(DELAY_CELL)"
write_db $::env(OUTPUT_ODB)
