source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow load.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# TREE WALK
# Each register's clock pin is followed up through the tree's buffers and inverters to the first clock gate
# or to the port. Anything else on the way stops the report.
proc is_gate {master} {
  return [string match sg13g2_*lgcp* $master]
}

proc is_tree_cell {master} {
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]}]
}

proc source_of {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [list port [[lindex [$net getBTerms] 0] getName] 0]
  }
  set depth 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate $master]} {
      return [list gate [$inst getName] $depth]
    }
    if {![is_tree_cell $master]} {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
    incr depth
    set input [$inst findITerm A]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName] $depth]
    }
  }
}

set free_pins {}
set axi_free 0
array set gated_pins {}
array set gate_depth {}
set tree_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_gate $master] || ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lassign [source_of [$clock getNet]] kind name depth
  set pin "[$inst getName]/CLK"
  if {$kind eq "port"} {
    if {$name eq "core_clk"} {
      lappend free_pins $pin
    } else {
      incr axi_free
    }
  } else {
    lappend gated_pins($name) $pin
    lappend gate_depth($name) $depth
  }
}
foreach inst [$block getInsts] {
  if {[is_tree_cell [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
    }
  }
}

# ARRIVALS
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -digits 4 -scene $corner [get_pins $pin]}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  error "no arrival at $pin"
}

proc stats {pins corner} {
  set times {}
  foreach pin $pins {
    lappend times [arrival $pin $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set gated_total 0
foreach gate [array names gated_pins] {
  incr gated_total [llength $gated_pins($gate)]
}
puts "CLOCK GATES"
puts [format "core_clk registers: %d free, %d behind %d gates; axi_clk: %d free; %d tree buffers and inverters on clock nets" \
  [llength $free_pins] $gated_total [llength [array names gated_pins]] $axi_free $tree_cells]

foreach corner {slow fast} {
  lassign [stats $free_pins $corner] free_mean free_low free_high
  set free($corner) $free_mean
  puts [format "%-5s free leaves: mean %.3f ns, %.3f to %.3f" $corner $free_mean $free_low $free_high]
}

# ENABLE SLACK
# Setup of each gate's enable at the slow corner and hold at the fast one, at its GATE pin.
proc enable_slack {gate delay corner} {
  set paths [find_timing_paths -to [get_pins "$gate/GATE"] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts "\n[format {%-64s %5s %5s %8s %8s %8s %8s %8s %8s %8s %8s} gate flops depth gate_slw mean_slw off_slw gate_fst mean_fst off_fst en_setup en_hold]"
set worst_off(slow) 0.0
set worst_off(fast) 0.0
set weighted(slow) 0.0
set weighted(fast) 0.0
foreach gate [lsort [array names gated_pins]] {
  set pins $gated_pins($gate)
  set depth [tcl::mathfunc::max {*}$gate_depth($gate)]
  set row [format "%-64s %5d %5d" [string map {\\ {}} $gate] [llength $pins] $depth]
  foreach corner {slow fast} {
    set gate_arrival [arrival "$gate/CLK" $corner]
    lassign [stats $pins $corner] mean low high
    set off [expr {$mean - $free($corner)}]
    if {abs($off) > abs($worst_off($corner))} {
      set worst_off($corner) $off
    }
    set weighted($corner) [expr {$weighted($corner) + $mean * [llength $pins]}]
    append row [format " %8.3f %8.3f %8.3f" $gate_arrival $mean $off]
  }
  append row [format " %8s %8s" [enable_slack $gate max slow] [enable_slack $gate min fast]]
  puts $row
}
foreach corner {slow fast} {
  puts [format "%-5s gated leaves: mean %.3f ns, %+.3f against the free leaves; worst gate %+.3f" $corner \
    [expr {$weighted($corner) / $gated_total}] [expr {$weighted($corner) / $gated_total - $free($corner)}] \
    $worst_off($corner)]
}
