source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}

# CLOCK PINS
proc clock_pin_of {pin} {
  set inst [get_cells -of_objects [get_pins $pin]]
  set name [get_full_name $inst]
  foreach candidate {CLK A_CLK} {
    set clock [get_pins -quiet "$name/$candidate"]
    if {$clock ne ""} {
      return $clock
    }
  }
  error "no clock pin on $name"
}

# Late arrival of the rising clock edge at a clock pin.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -digits 4 -scene $corner $pin}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  error "no arrival at [get_full_name $pin]"
}

proc summary {label pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin $corner]
  }
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-6s %-34s %5d  insertion %.3f to %.3f, mean %.3f, skew %.3f, off the mean %.3f ns" \
    $corner $label $count $low $high $mean [expr {$high - $low}] $spread]
  return $mean
}

# PORT REGISTERS
# Registers behind data inputs and ahead of outputs, by clock. Clock, reset and test inputs are left out,
# because scan_en and test_mode reach every register.
set skipped {core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_full_name [clock_pin_of [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    lappend port_pins [get_full_name [clock_pin_of $start]]
  }
}
foreach clock {core_clk axi_clk} {
  set clock_pins($clock) {}
}
foreach name [lsort -unique $port_pins] {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name is clocked by [llength $clocks] clocks"
  }
  lappend clock_pins([get_full_name [lindex $clocks 0]]) $pin
}

puts "PORT REGISTERS"
foreach corner {slow fast} {
  foreach clock {core_clk axi_clk} {
    summary "$clock port registers" $clock_pins($clock) $corner
  }
}

# CROSSING REGISTERS
# The two trees are compared at the registers that launch and capture the paths between the clocks.
puts "\nCROSSING REGISTERS"
foreach corner {slow fast} {
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set starts {}
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -corner $corner \
                    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
        lappend starts [get_full_name [clock_pin_of $start]]
        lappend ends [get_full_name [clock_pin_of [get_property $path endpoint]]]
      }
    }
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      puts "$corner $launch to $capture: no register-to-register path"
      continue
    }
    set launch_mean [summary "$launch launching to $capture" [get_pins [lsort -unique $starts]] $corner]
    set capture_mean [summary "$capture capturing from $launch" [get_pins [lsort -unique $ends]] $corner]
    puts [format "%-6s tree skew %s to %s: %.3f ns (launch mean less capture mean)" \
      $corner $launch $capture [expr {$launch_mean - $capture_mean}]]
  }
}
