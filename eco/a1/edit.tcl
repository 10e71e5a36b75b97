# REVISION A1: NETLIST PATCH ON THE SPARE CELLS
# Reads the routed base, finds the logic and the spares by query, reconnects them and takes the wires off
# every net whose pins changed. No cell is added, removed, moved or resized. Writes the patched DEF and the
# list of the patch's nets, which eco/a1/route.tcl routes.
#   ODB_FILE   routed base database
#   OUT_DIR    where edit.def, patch_nets.txt and patch.tsv go
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out

# Spare groups (flow/spares.tcl) that the patch takes: the nearest to the logic each part serves. Both
# alarm registers lie nearest to group 4_7, which holds one flop, so tuner 0's takes the next, 3_7.
set group(alarm0) spare_3_7
set group(alarm1) spare_4_7
set group(id)     spare_5_8

proc fail {message} {
  puts "A1 PATCH FAIL: $message"
  exit 1
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "[$inst getName]/$pin is open" }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { fail "[$inst getName] is $master, not $pattern" }
}

# RECORD
# Every pin that the patch moves, with the net it leaves and the net it joins, goes to patch.tsv.
set ::touched [dict create]
set ::losing [dict create]
set ::created [dict create]
set ::gained [dict create]
set ::moves {}
set ::splices {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc spare {group kind} {
  set inst [inst ${group}_$kind]
  if {![string match spare_* [$inst getName]]} { fail "[$inst getName] is no spare" }
  $inst setDoNotTouch 0
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
  set net [odb::dbNet_create $::block $name]
  touch $net
  dict set ::created $name 1
  return $net
}

proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    dict set ::losing [$old getName] 1
    $iterm disconnect
    set from [$old getName]
  } else {
    set from -
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
  dict lappend ::gained [$net getName] "[$inst getName] $pin"
  lappend ::moves [list [$inst getName] [[$inst getMaster] getName] $pin $from [$net getName]]
}

# ALARM LOGIC, ONE GROUP A TUNER
# Base, tuner 0: D = nor2(reset, a22oi(A1 = ~pass, A2 = report_t, B1 = Q, B2 = nand2(report_t, pass))),
#       which is already F_t's rule with Q in place of F_t. ~pass leaves the CRC's OR tree directly and pass
#       is its inverse, so the polarity is checked through the B2 gate.
# Base, tuner 1: D = a21o(A1 = nand2b(A_N = ~report_t, B = pass), A2 = and2(~reset, Q),
#       B1 = nor3(~report_t, reset, pass)), the same rule built otherwise. B1 is fail_t & ~reset, and its
#       reset must share its root with tuner 0's through the reset buffers.
# A1:   F_t next = ~reset & (fail_t | F_t & ~clear_t), on the group's spare flop, held out of reset by a
#       spare inverter on its group's tie-low net. fail_t enters the spare NAND as report_t and ~pass, or
#       for tuner 1 as B1 on both pins, whose reset term the reset input of the AOI absorbs. The alarm
#       register takes old_D & (Q | F_t): on a failing block old_D is 1 and bit 0 rises only with F_t set;
#       otherwise old_D is the base's own next state. Tuner 0's D net reaches Metal4, so there the NOR's
#       a22oi input takes a22oi | ~(Q | F_t) instead, which gives the same D. Tuner 1's register D pin
#       leaves its net, whose wires are local. Nets that only gain a pin keep their wires.
proc buffered_root {net} {
  while 1 {
    set cell [driver $net]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]
        && ![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
      return $net
    }
    set net [pin_net $cell A]
  }
}

set scan_flops {}
foreach {tuner register} {0 {u_fac.u_crc_alarm.fac_alarm[0]$_SDFF_PP0_} 1 {u_fac.u_crc_alarm.fac_alarm[3]$_SDFF_PP0_}} {
  set g $group(alarm$tuner)
  set alarm [inst $register]
  set old_d [pin_net $alarm D]
  set next [driver $old_d]
  set q [pin_net $alarm Q]
  if {[string match sg13g2_nor2_1 [[$next getMaster] getName]]} {
    set aoi NULL
    foreach pin {A B} {
      set source [driver [pin_net $next $pin]]
      if {[string match sg13g2_a22oi_* [[$source getMaster] getName]]} {
        set aoi $source
        set aoi_pin $pin
      } else {
        set reset [pin_net $next $pin]
      }
    }
    if {$aoi eq "NULL"} { fail "no a22oi before [$next getName]" }
    if {[pin_net $aoi B1] ne $q} { fail "[$aoi getName]/B1 is not the alarm register's Q" }
    set pass_n [pin_net $aoi A1]
    set report [pin_net $aoi A2]
    set clear_n [pin_net $aoi B2]
    set clear_gate [driver $clear_n]
    expect_master $clear_gate sg13g2_nand2_*
    set clear_inputs [list [pin_net $clear_gate A] [pin_net $clear_gate B]]
    set report_at [lsearch -exact $clear_inputs $report]
    if {$report_at < 0} { fail "[$clear_gate getName] does not take [$aoi getName]/A2" }
    set pass [lindex $clear_inputs [expr {1 - $report_at}]]
    set pass_inverter [driver $pass]
    expect_master $pass_inverter sg13g2_inv_*
    if {[pin_net $pass_inverter A] ne $pass_n} { fail "[$clear_gate getName] does not take the inverse of [$aoi getName]/A1" }
    set fail_inputs [list $report $pass_n]
    set reset_root($tuner) [buffered_root $reset]
    set form nor2
  } else {
    expect_master $next sg13g2_a21o_*
    set clear_n [pin_net $next A1]
    set clear_gate [driver $clear_n]
    expect_master $clear_gate sg13g2_nand2b_*
    set report_n [pin_net $clear_gate A_N]
    set pass [pin_net $clear_gate B]
    expect_master [driver $pass] sg13g2_inv_*
    set keep_gate [driver [pin_net $next A2]]
    expect_master $keep_gate sg13g2_and2_*
    set keep_inputs [list [pin_net $keep_gate A] [pin_net $keep_gate B]]
    if {[lsearch -exact [lmap net $keep_inputs {buffered_root $net}] $q] < 0} { fail "[$keep_gate getName] does not take the alarm register's Q" }
    set fail_reset [pin_net $next B1]
    set fail_gate [driver $fail_reset]
    expect_master $fail_gate sg13g2_nor3_*
    set others {}
    foreach pin {A B C} {
      set net [pin_net $fail_gate $pin]
      if {$net ne $report_n && $net ne $pass} { lappend others $net }
    }
    if {[llength $others] != 1} { fail "[$fail_gate getName] does not take ~report_t, pass and one more net" }
    set reset [lindex $others 0]
    set reset_root($tuner) [buffered_root $reset]
    if {$reset_root($tuner) ne $reset_root(0)} {
      fail "[$fail_gate getName]'s third input [$reset getName] is not tuner 0's reset"
    }
    set fail_inputs [list $fail_reset $fail_reset]
    set form a21o
  }
  set scan_en [pin_net $alarm SCE]

  set flop [spare $g dfrbp_1_11]
  set f [new_net a1_crc_fail_last_$tuner]
  set reset_b [new_net a1_crc_fail_last_${tuner}_reset_b]
  set fail_n [new_net a1_crc_fail_${tuner}_n]
  set hold_n [new_net a1_crc_fail_last_${tuner}_hold_n]
  set f_next [new_net a1_crc_fail_last_${tuner}_next]
  set f_d [new_net a1_crc_fail_last_${tuner}_d]

  move [spare $g inv_2_0] Y $reset_b
  move $flop RESET_B $reset_b
  move $flop Q $f
  set gate [spare $g nand2_2_3]
  move $gate A [lindex $fail_inputs 0]
  move $gate B [lindex $fail_inputs 1]
  move $gate Y $fail_n
  set gate [spare $g nand2_2_4]
  move $gate A $f
  move $gate B $clear_n
  move $gate Y $hold_n
  set gate [spare $g a21oi_2_7]
  move $gate A1 $fail_n
  move $gate A2 $hold_n
  move $gate B1 $reset
  move $gate Y $f_next
  set mux [spare $g mux2_2_9]
  move $mux A0 $f_next
  move $mux S $scan_en
  move $mux X $f_d
  move $flop D $f_d
  if {$form eq "nor2"} {
    set aoi_net [pin_net $next $aoi_pin]
    set aoi_n [new_net a1_crc_alarm_${tuner}_aoi_n]
    set aoi_new [new_net a1_crc_alarm_${tuner}_aoi]
    set gate [spare $g inv_2_1]
    move $gate A $aoi_net
    move $gate Y $aoi_n
    set gate [spare $g o21ai_1_8]
    move $gate A1 $q
    move $gate A2 $f
    move $gate B1 $aoi_n
    move $gate Y $aoi_new
    move $next $aoi_pin $aoi_new
  } else {
    set alarm_n [new_net a1_crc_alarm_${tuner}_next_n]
    set alarm_d [new_net a1_crc_alarm_${tuner}_next]
    set gate [spare $g o21ai_1_8]
    move $gate A1 $q
    move $gate A2 $f
    move $gate B1 $old_d
    move $gate Y $alarm_n
    set gate [spare $g inv_2_1]
    move $gate A $alarm_n
    move $gate Y $alarm_d
    move $alarm D $alarm_d
  }
  lappend scan_flops [list $mux $f $flop]
}

# SCAN
# Each flop joins the chain link nearest to it whose net lies on Metal1 to Metal3 alone: the chain ends
# reach their ports over Metal4 and Metal5, which a splice at the end would change. The link's driver
# feeds the spare mux, and the flop drives the scan input that the link fed.
proc low_layer_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3}} { return 0 }
  }
  return 1
}

proc nearest_link {flop taken} {
  set origin [$flop getLocation]
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} { continue }
    if {[$inst getName] in $taken} { continue }
    set location [$inst getLocation]
    set distance [expr {hypot([lindex $location 0] - [lindex $origin 0], [lindex $location 1] - [lindex $origin 1])}]
    if {$distance >= $best_distance} { continue }
    set link [[$inst findITerm SCD] getNet]
    if {$link eq "NULL" || ![low_layer_net $link]} { continue }
    set source [driver $link]
    if {![string match sg13g2_sdf* [[$source getMaster] getName]]} { continue }
    set best [list $inst $link $source]
    set best_distance $distance
  }
  if {$best eq {}} { fail "no scan link near [$flop getName]" }
  return $best
}

set taken {}
foreach item $scan_flops {
  lassign $item mux f flop
  lassign [nearest_link $flop $taken] next link source
  lappend taken [$next getName] [$source getName]
  move $mux A1 $link
  move $next SCD $f
  puts "scan: [$source getName] -> [$flop getName] -> [$next getName]"
  lappend ::splices [list [$flop getName] [$source getName] [$next getName]]
}

# ID
# Base: rdata[0] D = inv(a22oi(A1 = read value bit 0, A2 = load, B1 = Q, B2 = hold)).
# A1:   D = old_D | (address 0x000 & load): the ID word's new bit 0 within the existing load, reset and
#       hold. The base has no single net for address 0, so the spares decode it from three nets of the read
#       mux, one each for word-address bits 6 to 11, 4 and 5, and 2 and 3 all at 0. Each is found in the
#       fan-out of its address registers, evaluated over every value of those registers and rejected if it
#       reads any other. Of the nets that qualify, at either polarity, the one whose driver lies nearest to
#       the group is taken.
set rdata [inst {u_axi.s_axi_rdata[0]$_SDFFE_PP0P_}]
set old_d [pin_net $rdata D]
set output_inverter [driver $old_d]
expect_master $output_inverter sg13g2_inv_*
set aoi [driver [pin_net $output_inverter A]]
expect_master $aoi sg13g2_a22oi_*
if {[pin_net $aoi B1] ne [pin_net $rdata Q]} { fail "[$aoi getName]/B1 is not rdata\[0\]'s Q" }
set load [pin_net $aoi A2]

proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} { return [dict get $values $name] }
  set cell NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
  }
  if {$cell eq "NULL"} { error "reads $name, which no cell drives" }
  set master [[$cell getMaster] getName]
  if {[[$cell getMaster] isSequential]} { error "reads [$cell getName]" }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [net_value [pin_net $cell [[$iterm getMTerm] getName]] $values] }
  }
  switch -glob $master {
    sg13g2_inv_*       { return [expr {![lindex $inputs 0]}] }
    sg13g2_buf_*       { return [lindex $inputs 0] }
    sg13g2_and[234]_*  { return [expr {0 ni $inputs}] }
    sg13g2_nand[234]_* { return [expr {0 in $inputs}] }
    sg13g2_or[234]_*   { return [expr {1 in $inputs}] }
    sg13g2_nor[234]_*  { return [expr {1 ni $inputs}] }
  }
  error "cannot evaluate [$cell getName] ($master)"
}

proc decodes {net addresses at_zero} {
  set count [llength $addresses]
  for {set word 0} {$word < (1 << $count)} {incr word} {
    set values [dict create]
    for {set index 0} {$index < $count} {incr index} {
      dict set values [lindex $addresses $index] [expr {($word >> $index) & 1}]
    }
    if {[catch {net_value $net $values} value]} { return 0 }
    if {($value == $at_zero) != ($word == 0)} { return 0 }
  }
  return 1
}

proc address_decode {bits near} {
  set addresses {}
  foreach bit $bits {
    lappend addresses [[pin_net [inst "u_axi.read_word_address\[$bit\]\$_DFFE_PP_"] Q] getName]
  }
  set origin [$near getLocation]
  set frontier $addresses
  set seen [dict create]
  set best {}
  set best_distance 1e12
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach name $frontier {
      foreach iterm [[$::block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set cell [$iterm getInst]
        if {[[$cell getMaster] isSequential]} { continue }
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          set net [$output getNet]
          if {[dict exists $seen [$net getName]]} { continue }
          dict set seen [$net getName] 1
          lappend next [$net getName]
          foreach at_zero {0 1} {
            if {![decodes $net $addresses $at_zero]} { continue }
            set location [$cell getLocation]
            set distance [expr {hypot([lindex $location 0] - [lindex $origin 0], [lindex $location 1] - [lindex $origin 1])}]
            if {$distance < $best_distance
                || ($distance == $best_distance && [string compare [$net getName] [[lindex $best 0] getName]] < 0)} {
              set best [list $net $at_zero]
              set best_distance $distance
            }
          }
        }
      }
    }
    set frontier [lsort $next]
  }
  if {$best eq {}} { fail "no net decodes word-address bits $bits at 0" }
  lassign $best net at_zero
  set cell [driver $net]
  puts "address decode of bits $bits: [$net getName], $at_zero at 0, driven by [$cell getName] ([[$cell getMaster] getName])"
  return $best
}

# A decode net of the other polarity goes through a spare two-input gate with both inputs on it.
set inverters {nor2_2_6 nand2_2_4 o21ai_1_8}
proc polarity {decode at_zero g} {
  lassign $decode net level
  if {$level == $at_zero} { return $net }
  set kind [lindex $::inverters 0]
  set ::inverters [lrange $::inverters 1 end]
  set gate [spare $g $kind]
  set out [new_net a1_id_address_[$net getName]_n]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} { move $gate [[$iterm getMTerm] getName] $net }
  }
  move $gate Y $out
  return $out
}

set near [inst $group(id)_nor2_2_5]
set upper [address_decode {6 7 8 9 10 11} $near]
set middle [address_decode {4 5} $near]
set lower [address_decode {2 3} $near]

set g $group(id)
set upper_zero [new_net a1_id_address_upper_zero]
set address_n [new_net a1_id_address_n]
set address [new_net a1_id_address]
set id_d_n [new_net a1_rdata_0_next_n]
set id_d [new_net a1_rdata_0_next]
set gate [spare $g nor2_2_5]
move $gate A [polarity $upper 0 $g]
move $gate B [polarity $middle 0 $g]
move $gate Y $upper_zero
set gate [spare $g nand2_2_3]
move $gate A $upper_zero
move $gate B [polarity $lower 1 $g]
move $gate Y $address_n
set gate [spare $g inv_2_0]
move $gate A $address_n
move $gate Y $address
set gate [spare $g a21oi_2_7]
move $gate A1 $address
move $gate A2 $load
move $gate B1 $old_d
move $gate Y $id_d_n
set gate [spare $g inv_2_1]
move $gate A $id_d_n
move $gate Y $id_d
move $rdata D $id_d

# WIRES OF THE PATCH'S NETS
# New nets and nets that lost a pin are routed whole; their old wires are local (checked here). A net that
# only gained pins keeps its wires and gets a tap from them to each new pin.
set routed {}
set taps {}
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {[$net isSpecial]} { fail "the patch would touch supply net $name" }
  if {[dict exists $::created $name] || [dict exists $::losing $name]} {
    lappend routed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {![low_layer_net $net]} { fail "$name loses a pin and has wires above Metal3" }
      odb::dbWire_destroy $wire
    }
  } else {
    if {[$net getWire] eq "NULL"} { fail "$name gains a pin but has no wires to tap" }
    foreach pin [dict get $::gained $name] {
      lappend taps "$name $pin"
    }
  }
}
set handle [open $out/routed_nets.txt w]
puts $handle [join $routed \n]
close $handle
set handle [open $out/taps.txt w]
puts $handle [join $taps \n]
close $handle
set handle [open $out/patch.tsv w]
puts $handle "instance\tcell\tpin\tfrom\tto"
foreach move $::moves { puts $handle [join $move \t] }
close $handle
set handle [open $out/scan.tsv w]
puts $handle "flop\tafter\tbefore"
foreach splice $::splices { puts $handle [join $splice \t] }
close $handle
puts "A1 patch: [llength $::moves] pins moved, [llength $routed] nets routed whole, [llength $taps] taps"
write_def $out/edit.def
write_db $out/edit.odb
