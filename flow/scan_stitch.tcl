# SCAN FLOPS BY DOMAIN
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The clock port of a flop is found by walking its clock net back through buffers and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [[$iterm getInst] getName] does not trace back to a port"
}

set flops(core_clk) {}
set flops(axi_clk) {}
set heads(core_clk) {}
set heads(axi_clk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {![info exists flops($domain)]} {
    error "[$inst getName] is clocked from $domain, which has no scan chain"
  }
  # Synchronizer stages lead their domain's first chain in stage order, so no chain ends on a first stage.
  if {[regexp {reset_sync\.stages.*\[([0-9]+)\]} [$inst getName] -> stage]} {
    lappend heads($domain) [list $stage $inst]
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list [expr {$x / $dbu}] [expr {$y / $dbu}] $inst]
}

# ORDER BY LOCATION
# Flops are taken in horizontal strips, alternately west to east and east to west, and each domain's
# run is cut into equal chains. Chain 15 is the axi domain's, as the constraints assume.
set strip 60.0
proc serpentine {entries strip} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc split_even {insts count} {
  set chains {}
  set total [llength $insts]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $insts $first $last]
  }
  return $chains
}

proc head_of {entries} {
  set insts {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

set chains [split_even [serpentine $flops(core_clk) $strip] 15]
lset chains 0 [concat [head_of $heads(core_clk)] [lindex $chains 0]]
lappend chains [concat [head_of $heads(axi_clk)] [serpentine $flops(axi_clk) $strip]]

# STITCH
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties every scan output low. Once the output takes the chain's last flop, the tie logic
  # that drove it is left without a load and goes.
  set output [$block findBTerm "scan_out\[$index\]"]
  set dead [$output getNet]
  $output disconnect
  $output connect $previous
  while {[llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1} {
    set driver [[lindex [$dead getITerms] 0] getInst]
    set upstream NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    if {$upstream eq "NULL"} {
      break
    }
    set dead $upstream
  }
  puts "scan chain $index: [llength $chain] flops"
  incr index
}
