set block [ord::get_db_block]

# SRAM CLOCK PINS
foreach tap $::sram_clock_taps {
  lassign $tap pin register
  set leaf [[$register findITerm CLK] getNet]
  $pin connect $leaf
  puts "sram clock pins: [[$pin getInst] getName] on [$leaf getName] beside [$register getName]"
}

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock of a few registers without a buffer, straight from the port or from
# a clock gate. Such a net gets buffers for its sinks, at most 8 to a buffer.
set clock_buffer sg13g2_buf_8
set fixes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set rooted [expr {[llength [$net getBTerms]] > 0}]
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[string match sg13g2_*lgcp* [$master getName]]} {
        set rooted 1
      }
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
      continue
    } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK} && ([$master isSequential] || [$master isBlock])} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {!$rooted || [llength $sinks] == 0} {
    continue
  }
  if {[llength $sinks] <= 8} {
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
      -buffer_name clock_mend_$fixes -net_name clock_mend_net_$fixes
    incr fixes
  } else {
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
      set group [lrange $sinks $first [expr {$first + 7}]]
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $group] \
        -buffer_name clock_mend_$fixes -net_name clock_mend_net_$fixes
      incr fixes
    }
  }
  puts "clock without a tree: [$net getName], [llength $sinks] sinks"
}
puts "clock buffers added where no tree was built: $fixes"

# TREE BALANCE
# The axi_clk tree is much shorter than that of core_clk, and left alone it clocked the registers on paths
# between the domains 0.8 to 2.3 ns early. A chain of buffers ahead of the axi_clk tree delays it to the
# mean arrival of core_clk at the slow corner, by placement estimates. After extraction the two trees have
# still differed by about 0.1 ns.
proc mean_arrival {clock corner} {
  set pins [all_registers -clock_pins -clock $clock]
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable text {report_arrival -digits 4 -scene $corner [lindex $pins $index]}
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set total [expr {$total + $late}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set balance_buffer sg13g2_buf_2
set first_gap [expr {[mean_arrival core_clk slow] - [mean_arrival axi_clk slow]}]
set gap $first_gap
set chain 0
while {$gap > 0.05 && $chain < 40} {
  insert_buffer -buffer_cell $balance_buffer -net [get_nets axi_clk] -buffer_name axi_balance_$chain \
    -net_name axi_balance_net_$chain
  incr chain
  estimate_parasitics -placement
  set gap [expr {[mean_arrival core_clk slow] - [mean_arrival axi_clk slow]}]
}
global_connect
puts [format "tree balance: %d buffers ahead of axi_clk, gap %.3f ns before, %.3f ns after at the slow corner, %.3f ns at the fast corner" \
  $chain $first_gap $gap \
  [expr {[mean_arrival core_clk fast] - [mean_arrival axi_clk fast]}]]

# TIMING WITH THE TREE
set ::clock_tree_built 1
set ::PERIOD $::env(CTS_REPAIR_PERIOD)
source $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
