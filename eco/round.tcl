set eco_dir [file dirname [info script]]
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow fastroute.tcl]
set block [ord::get_db_block]
set round $::env(ROUND)
set work $::env(ROUND_DIR)
set started [clock seconds]
file mkdir $work

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# Sign-off extracts with the kit's nominal rules and scales all capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. Each round extracts the same way, so that its slack can be set beside sign-off's.
# EXTRACTION_SETUP may name a file of extractor settings, sourced ahead of each extraction (the speed grade's).
proc extract_corners {name} {
  global platform work
  if {[info exists ::env(EXTRACTION_SETUP)] && $::env(EXTRACTION_SETUP) ne ""} {
    source $::env(EXTRACTION_SETUP)
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $work/$name.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $work/$name.spef > $work/${name}_$corner.spef
    read_spef -corner $corner $work/${name}_$corner.spef
    file delete $work/${name}_$corner.spef
  }
  file delete $work/$name.spef
}

# TIMING SUMMARY
proc endpoint_slacks {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      lappend slacks $slack
    }
  }
  return $slacks
}

proc worst_slack {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc timing_summary {label} {
  set failing_setup [endpoint_slacks max slow]
  set failing_hold [concat [endpoint_slacks min slow] [endpoint_slacks min fast]]
  set summary [dict create \
    setup_wns [worst_slack max slow] \
    setup_tns [tcl::mathop::+ 0.0 {*}$failing_setup] \
    hold_wns_slow [worst_slack min slow] \
    hold_wns_fast [worst_slack min fast] \
    failing_setup [llength $failing_setup] \
    failing_hold [llength $failing_hold]]
  puts [format "round %s %s: setup WNS %.3f TNS %.3f (%d ends), hold WNS %.3f slow %.3f fast (%d ends)" \
    $::round $label [dict get $summary setup_wns] [dict get $summary setup_tns] [dict get $summary failing_setup] \
    [dict get $summary hold_wns_slow] [dict get $summary hold_wns_fast] [dict get $summary failing_hold]]
  return $summary
}

# Registers and macros go by their first two levels of hierarchy, ports by their own name.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return "port $name"
  }
  set levels [lrange [split [string range $name 0 [expr {$slash - 1}]] .] 0 end-1]
  if {[llength $levels] == 0} {
    return "(top)"
  }
  return [join [lrange $levels 0 1] .]
}

proc paths_by_unit {delay corner count} {
  set groups {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1] {
    set key [list [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] ends worst
      dict set groups $key [list [incr ends] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [list {*}$value {*}$key]
  }
  puts [format "\n%-6s %8s  %-40s %s" ends worst "start unit" "end unit"]
  foreach row [lsort -real -index 1 $rows] {
    lassign $row ends worst start end
    puts [format "%-6d %8.3f  %-40s %s" $ends $worst $start $end]
  }
}

# CELLS AND NETS
# A cell's entry holds its master, place and orientation. Fill is left out.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Signal nets with two pins or more that carry no wire.
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return $pins
}

# TIMING BEFORE THE ROUND
extract_corners before
set before [timing_summary before]
puts "\nworst setup endpoints at the slow corner, by start and end unit"
paths_by_unit max slow 200
puts "\nworst hold endpoints at the fast corner, by start and end unit"
paths_by_unit min fast 50

# CLOCK NETWORK
# Everything from the clock ports to the register and SRAM clock pins is frozen while timing is repaired:
# buffers, the balance chain of axi_clk, the clock gates and the leaf nets that carry the SRAM clock pins.
set clock_nets {}
set clock_cells {}
set queue [lmap port {core_clk axi_clk} { [$block findBTerm $port] getNet }]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach net [dict keys $clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [dict keys $clock_cells] {
  $inst setDoNotTouch 1
}
puts "clock network: [dict size $clock_cells] cells and [dict size $clock_nets] nets left untouched"

# REPAIR
# Only sizes and buffers, so that the logic stays as frozen. Buffers are never taken out, because the scan
# chains run through some of them.
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental
repair_timing -setup -sequence "sizeup,buffer" -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_buffer_removal -verbose

foreach net [dict keys $clock_nets] {
  $net setDoNotTouch 0
}
foreach inst [dict keys $clock_cells] {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells find places.
set places_repaired [cell_places]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] \
        && [dict get $places_before $name] eq [dict get $places_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set places_after [cell_places]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $places_before $name]
  if {[lindex $old 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $old 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
foreach name [dict keys $places_before] {
  if {![dict exists $places_after $name]} {
    lappend removed $name
  }
}
puts [format "round %s changes: %d resized, %d added, %d removed, %d moved" \
  $round [llength $resized] [llength $added] [llength $removed] [llength $moved]]

# Nets whose pins changed, moved or were resized lose their wires and are routed again.
set touched {}
foreach name [lsort -unique [concat $added $resized $moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name count} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $count} {
    dict set touched $name 1
  }
}

# The repair also strips the wires of nets whose changes it took back.
foreach name [unwired_nets] {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "round $round: [dict size $touched] nets to route again"

# DECAP
# The fill taken out ahead of the repair held the decaps too. They go back into the free sites before the
# touched nets are routed, as in the base.
proc insert_decaps {} {
  source [file join $::eco_dir .. flow decap.tcl]
}
insert_decaps

# ROUTING
global_route -end_incremental
if {[dict size $touched] > 0} {
  set drc_report $work/route_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1 -output_drc $drc_report
  for {set pass 1} {[check_antennas] > 0 && $pass <= 3} {incr pass} {
    repair_antennas -ratio_margin 30
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 1 -output_drc $drc_report
  }
  if {[check_antennas] > 0} {
    error "round $round: antenna violations remain after three repairs"
  }
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "round $round: the router left violations, see $drc_report"
  }
}
set open [unwired_nets]
if {[llength $open]} {
  error "round $round: [llength $open] nets have no wire, among them [lrange $open 0 4]"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER THE ROUND
extract_corners after
set after [timing_summary after]
puts "\nworst setup endpoints at the slow corner after the round, by start and end unit"
paths_by_unit max slow 50

# CONVERGENCE
# A round that leaves failing ends must have gained on them, or the rounds stop here.
set failing [expr {[dict get $after failing_setup] + [dict get $after failing_hold]}]
if {$failing == 0} {
  set status closed
} elseif {[dict get $after setup_tns] > [dict get $before setup_tns] \
            || [dict get $after failing_hold] < [dict get $before failing_hold]} {
  set status again
} else {
  set status stuck
}

# RECORD
set table [open $::env(ROUNDS_TABLE) a]
set seconds [expr {[clock seconds] - $started}]
foreach {label summary} [list before $before after $after] {
  puts $table [join [list $round $label \
    [format %.3f [dict get $summary setup_wns]] [format %.3f [dict get $summary setup_tns]] \
    [format %.3f [dict get $summary hold_wns_slow]] [format %.3f [dict get $summary hold_wns_fast]] \
    [dict get $summary failing_setup] [dict get $summary failing_hold] \
    [llength $resized] [llength $added] [llength $removed] [llength $moved] $seconds $status] \t]
}
close $table

write_db $::env(OUTPUT_ODB)
write_sdc [file rootname $::env(OUTPUT_ODB)].sdc
set status_file [open $work/status w]
puts $status_file $status
close $status_file
puts "round $round: $status after $seconds s"
