source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# OUTLINE
# The report stops before timing anything when the database's die or core is not the settings' own.
proc settings_value {name count} {
  set values [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {[llength $values] != $count || 0 in [lmap value $values {string is double -strict $value}]} {
    puts "CLOCK REPORT STOP: $name does not hold $count numbers of the settings"
    exit 1
  }
  return $values
}
proc shown {values} {
  lmap value $values {string trimright [string trimright [format %.3f $value] 0] .}
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stops 0
foreach {label rect key} [list die [$block getDieArea] DIE_AREA core [$block getCoreArea] CORE_AREA] {
  set wanted [settings_value CHECK_$key 4]
  set found [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / $dbu}}]
  foreach have $found want $wanted {
    if {abs($have - $want) > 0.005} {
      puts "CLOCK REPORT STOP: the database's $label ([shown $found]) is not the settings' $key ([shown $wanted])\
        ($::env(ODB_FILE))"
      incr stops
      break
    }
  }
}
if {$stops > 0} {
  exit 1
}
set bound [settings_value PORT_SKEW_BOUND 1]

read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}

# CLOCK PINS
# Only flops count as registers. A clock gate's own clock pin is judged by its gating check, and the gates sit
# higher in the tree than their flops, so they are counted apart. Any other kind of endpoint stops the report.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}
set gates_seen {}

proc clock_pin_of {pin} {
  global flops gates_seen
  set inst [get_cells -of_objects [get_pins $pin]]
  set name [get_full_name $inst]
  if {[get_pins -quiet "$name/GCLK"] ne ""} {
    dict set gates_seen $name 1
    return ""
  }
  if {![dict exists $flops $name] || [get_pins -quiet "$name/CLK"] eq ""} {
    error "$name ([get_property $inst ref_name]) is neither a flop nor a clock gate"
  }
  return [get_pins "$name/CLK"]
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
  set clock_pin [clock_pin_of [get_property $path endpoint]]
  if {$clock_pin ne ""} {
    lappend port_pins [get_full_name $clock_pin]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    set clock_pin [clock_pin_of $start]
    if {$clock_pin ne ""} {
      lappend port_pins [get_full_name $clock_pin]
    }
  }
}
set port_gates [dict size $gates_seen]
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

# A port register further than the bound from its clock's mean takes more than the constraints' setup
# uncertainty from a port budget that counts from the mean.
set misses 0
puts "PORT REGISTERS (flops; $port_gates clock gates on port paths left out, bound $bound ns off the mean)"
foreach corner {slow fast} {
  foreach clock {core_clk axi_clk} {
    set mean [summary "$clock port registers" $clock_pins($clock) $corner]
    foreach pin $clock_pins($clock) {
      set off [expr {[arrival $pin $corner] - $mean}]
      if {abs($off) > $bound} {
        puts [format "%-6s %s off the %s mean by %+.3f ns" $corner [get_full_name $pin] $clock $off]
        incr misses
      }
    }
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
        set start_pin [clock_pin_of $start]
        set end_pin [clock_pin_of [get_property $path endpoint]]
        if {$start_pin ne "" && $end_pin ne ""} {
          lappend starts [get_full_name $start_pin]
          lappend ends [get_full_name $end_pin]
        }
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

if {$misses > 0} {
  puts "\nCLOCK REPORT FAIL: $misses port register pins more than $bound ns off their clock's mean"
  exit 1
}
puts "\nclock report passed: every port register within $bound ns of its clock's mean"
