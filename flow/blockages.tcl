# MACRO BOXES
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# GAPS AND SEAMS
# Gaps within a row and the seam between rows C1 and C2 are too narrow for useful logic, so they are
# blocked outright. The mouth of each gap gets a partial blockage, so that the placer leaves room for
# the wires that turn into it.
set narrow 50.0
set mouth 20.0
set mouth_density 50
foreach first $boxes {
  lassign $first left1 bottom1 right1 top1
  foreach second $boxes {
    lassign $second left2 bottom2 right2 top2
    set low [expr {max($bottom1, $bottom2)}]
    set high [expr {min($top1, $top2)}]
    if {$left2 > $right1 && $left2 - $right1 < $narrow && $high > $low} {
      create_blockage -region [list $right1 $low $left2 $high]
      if {$high + $mouth <= $core_top} {
        create_blockage -region [list $right1 $high $left2 [expr {$high + $mouth}]] -max_density $mouth_density
      }
      if {$low - $mouth >= $core_bottom} {
        create_blockage -region [list $right1 [expr {$low - $mouth}] $left2 $low] -max_density $mouth_density
      }
    }
    set west [expr {max($left1, $left2)}]
    set east [expr {min($right1, $right2)}]
    if {$bottom2 > $top1 && $bottom2 - $top1 < $narrow && $east > $west} {
      create_blockage -region [list $west $top1 $east $bottom2]
    }
  }
}
