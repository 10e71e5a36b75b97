# DESIGN
# The block is timed from its database, or the timing model from a netlist that holds only the model.
set model [info exists ::env(MODEL_FILE)]
if {$model} {
  read_liberty $::env(MODEL_FILE)
  read_verilog $::env(WRAPPER_FILE)
  link_design $::env(WRAPPER_NAME)
} else {
  source [file join [file dirname [info script]] corner.tcl]
}

# CONSTRAINTS
# The mode's clocks, uncertainty, derates, case analysis and loads, without drivers or port budgets.
read_sdc $::env(SDC_FILE)

# LEAST PERIOD OF EACH CLOCK
# The model holds it as a minimum_period check on its clock pin, uncertainty included.
set clocks [lsort -unique [lmap {port clock} $::env(COMPARE_PORTS) {set clock}]]
if {$model} {
  foreach clock $clocks {
    with_output_to_variable text {report_check_types -min_period -verbose -digits 4 -net [get_nets $clock]}
    if {[regexp {\s(\S+)\s+period\s+(\S+)\s+min period} $text -> clock_period least]} {
      puts [format "figure %s period %.4f" $clock [expr {-$least}]]
    } else {
      puts "missing $clock period: no minimum period check"
    }
  }
} else {
  # Clock gates' enables count as data pins, as the model's period check counts them.
  set gate_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
  foreach clock $clocks {
    set gate_pins {}
    foreach cell $gate_cells {
      set clock_pin [get_pins [get_full_name $cell]/CLK]
      if {[lsearch -exact [lmap c [get_property $clock_pin clocks] {get_full_name $c}] $clock] >= 0} {
        lappend gate_pins [get_pins [get_full_name $cell]/GATE]
      }
    }
    set path [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
                -to [concat [all_registers -clock $clock -data_pins] $gate_pins] -path_delay max]
    if {$path eq ""} {
      puts "missing $clock period: no register to register path"
      continue
    }
    # Gate enables come back as a path group of their own, so the worst of the groups counts.
    set worst [lindex $path 0]
    foreach candidate $path {
      if {[get_property $candidate slack] < [get_property $worst slack]} {
        set worst $candidate
      }
    }
    set period [get_property [get_clocks $clock] period]
    puts [format "figure %s period %.4f %s" $clock [expr {$period - [get_property $worst slack]}] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# PORT FIGURES
# Each port counts from its clock's edge. setup and hold are the port's checks, late and early the
# arrival at an output.
foreach {port clock} $::env(COMPARE_PORTS) {
  set object [get_ports -quiet $port]
  if {$object eq ""} {
    puts "missing $port: no such port"
    continue
  }
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    set period [get_property [get_clocks $clock] period]
    foreach {figure delay} {setup max hold min} {
      set path [find_timing_paths -from $object -path_delay $delay]
      if {$path eq ""} {
        puts "missing $port $figure: no path"
        continue
      }
      set capture [get_full_name [get_property $path endpoint_clock]]
      if {$capture ne $clock} {
        puts "missing $port $figure: captured by $capture"
        continue
      }
      set slack [get_property $path slack]
      set value [expr {$figure eq "setup" ? $period - $slack : -$slack}]
      puts [format "figure %s %s %.4f %s" $port $figure $value [get_full_name [get_property $path endpoint]]]
      report_checks -from $object -path_delay $delay -format full_clock_expanded -digits 4
    }
  } else {
    set_output_delay 0 -clock $clock $object
    foreach {figure delay} {late max early min} {
      set path [find_timing_paths -to $object -path_delay $delay]
      if {$path eq ""} {
        puts "missing $port $figure: no path"
        continue
      }
      set launch [get_full_name [get_property $path startpoint_clock]]
      if {$launch ne $clock} {
        puts "missing $port $figure: launched by $launch"
        continue
      }
      puts [format "figure %s %s %.4f %s" $port $figure [get_property $path arrival] \
        [get_full_name [get_property $path startpoint]]]
      report_checks -to $object -path_delay $delay -format full_clock_expanded -digits 4
    }
  }
}
