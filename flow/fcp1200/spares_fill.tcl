# Spare groups for cells added since global placement

source flow/fcp1200/spare_groups.tcl

# Take the groups that global placement added, by their names, and go on numbering after them
set centres {}
set group_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    continue
  }
  set group_count [expr {max($group_count, $group + 1)}]
  if {$kind eq "tie"} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend centres $group [list $centre_x $centre_y]
}
set boxes {}
dict for {group points} $centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}
set earlier_groups $group_count

# Give every logic cell that the clock trees and repair placed beyond reach a group of its own
set logic_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(DECAP|FILLER)} [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set filled [fill_groups $logic_points $rvt_group [expr {$spare_reach * $dbu}] boxes]
global_connect
puts "spares: $earlier_groups groups before, $filled RVT groups added for cells beyond $spare_reach um"
