# DESIGN
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set failures {}

# FAULTS FOR THE CHECK'S OWN TEST
# PLANT_FAULT puts one known fault into the design, so that each check below can be seen to fail.
set fault [expr {[info exists ::env(PLANT_FAULT)] ? $::env(PLANT_FAULT) : ""}]
if {$fault ni {"" constraint endpoint macro supply}} {
  error "PLANT_FAULT must be constraint, endpoint, macro or supply"
}
if {$fault eq "macro"} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [[$block findInst trp_bg.u_macro] getLocation] x y
  [$block findInst vit.u_macro] setPlacementStatus PLACED
  place_macro -macro_name vit.u_macro -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -exact -allow_overlap
}
if {$fault eq "supply"} {
  [[$block findInst gr_fg.u_macro] findITerm VDDARRAY!] disconnect
}

# CONSTRAINTS
# Every warning while the constraints are read is fatal: it is most often a name that matches nothing.
with_output_to_variable sdc_log {read_sdc $::env(SDC_FILE)}
if {$fault eq "constraint"} {
  with_output_to_variable extra_log {set_false_path -from [get_ports no_such_port]}
  append sdc_log $extra_log
}
if {$fault eq "endpoint"} {
  unset_output_delay -clock core_clk [get_ports msc_valid]
}
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# The reset inputs reach the first stage of their synchronizers under a maximum delay alone, which
# the timer still lists as unconstrained. An endpoint passes only if such a bound covers it.
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $setup_log
foreach line [split $setup_log \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} {
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $pin]
  }
  set bounded [find_timing_paths -to $endpoint -path_delay max -path_group [list "path delay"]]
  if {$bounded eq ""} {
    lappend failures "unconstrained: $pin"
  }
}
foreach line [split $setup_log \n] {
  if {[regexp {Warning: There (is|are) [0-9]+ (register|loop|generated|clock)} $line]} {
    lappend failures "setup: $line"
  }
}

# MACROS AND CELLS
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net: $message"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "flow checks passed"
