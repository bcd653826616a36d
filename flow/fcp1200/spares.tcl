# Spare cell groups

source flow/fcp1200/spare_groups.tcl

# Find the centres of the logic cells and of the registers of the control cones that this grade closes by
# threshold: the credit manager with its marker decode, the read side of the frame FIFO and the forwarder
set cone_patterns {u_credit_mgr.* u_frame_fifo.rd_* u_frame_fifo.g_sync*.u_wr_to_rd.* u_datapath.u_forward.*}
set logic_points {}
set cone_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lappend logic_points $point
  if {![regexp {^(SDFH|DFF)} [$master getName]]} {
    continue
  }
  foreach pattern $cone_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend cone_points $point
      break
    }
  }
}
if {[llength $cone_points] == 0} {
  error "spares: no register matches $cone_patterns"
}
puts "spares: [llength $logic_points] cells, [llength $cone_points] registers in the control cones"

# Place the fast groups first, because their reach is the shorter: one at the lattice point nearest to each
# cone register, then more where registers are left beyond reach
set group_count 0
set fast_boxes {}
set fast_points {}
set points [lattice $fast_reach]
foreach register $cone_points {
  lassign $register x y
  set nearest ""
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$distance <= $fast_reach * $dbu && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $point
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    dict set fast_points $nearest 1
  }
}
foreach point [dict keys $fast_points] {
  lappend fast_boxes [place_group $fast_group {*}$point]
}
set filled [fill_groups $cone_points $fast_group [expr {$fast_reach * $dbu}] fast_boxes]
puts "spares: $group_count fast groups, $filled of them filled in"

# Place the RVT groups on their lattice over the whole core, then fill in around the macros and keep-outs
set fast_groups $group_count
set boxes $fast_boxes
foreach point [lattice $spare_reach] {
  lappend boxes [place_group $rvt_group {*}$point]
}
set filled [fill_groups $logic_points $rvt_group [expr {$spare_reach * $dbu}] boxes]
puts "spares: [expr {$group_count - $fast_groups}] RVT groups, $filled of them filled in"

# Connect the supplies of the new cells
global_connect

# Report the groups and the cells by master
set spare_counts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_counts [[$inst getMaster] getName]
  }
}
set spare_cells [tcl::mathop::+ {*}[dict values $spare_counts]]
set all_cells [expr {[llength $logic_points] + $spare_cells}]
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells" $group_count $spare_cells \
  [expr {100.0 * $spare_cells / $all_cells}] $all_cells]
foreach name [lsort [dict keys $spare_counts]] {
  puts "spares: [dict get $spare_counts $name] $name"
}
