# ECO 2: netlist patch, placement and clock leaves

source flow/load.tcl
source flow/eco1_report.tcl
source flow/eco2_common.tcl

# Start from release 1.2's routed database and its extraction
set start_dir $::env(FCP_ECO_START)
load_eco_start $start_dir/6_3_eco1.odb $start_dir/6_3_eco1.spef
set block [ord::get_db_block]

# Note each cell's place and master, and the core clock's leaf loads before the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set leaves [core_leaves]
set leaf_load [dict create]
set largest 0.0
foreach net [dict keys $leaves] {
  set load [net_load $net]
  dict set leaf_load $net $load
  set largest [expr {max($largest, $load)}]
}
puts [format "eco2: %d core clock leaves, largest load %.2f fF" [dict size $leaves] $largest]

# Take out the fill, then apply the netlist patch
remove_fillers
global_route -start_incremental
source $::env(FCP_ECO_PATCH)
puts "eco2: patch added [llength $eco_cells] cells and removed [llength $eco_removed]"

# Place each new cell at the middle of the placed pins it connects to, three times so that cells joined
# only to new cells follow them. Nets with more than 32 pins count only for a cell that has no other.
foreach pass {1 2 3 4} {
  set fanout [expr {$pass < 4 ? 32 : 1000000}]
  foreach inst $eco_cells {
    if {$pass == 4 && [$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          set box [$other getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco2: [$inst getName] has no placed neighbour"
  }
}
legalize

# Clock each new register from the nearest leaf among those that share a parent with its neighbour's leaf, so
# that it arrives with its neighbour, up to the largest leaf load that the tree stage built (38.81 fF on release
# 1.2). A new sink counts its clock pin (0.448 fF at SS) and the wire from the nearest sink of the leaf, and at
# least 0.8 fF: on the first routed trial the leaves that took several new sinks gained 0.64 to 1.0 fF a sink, and
# 0.75 fF on average. The sinks beyond that load split their leaf with a new leaf buffer on the same parent.
set wire_per_um 0.1716
set sink_floor 0.8
set clock_pin [get_property [lindex [get_lib_pins asap7sc7p5t_SEQ_RVT_SS*/SDFHx1_ASAP7_75t_R/CLK] 0] capacitance]
set overflow [dict create]
set joined [dict create]
foreach entry $eco_registers {
  lassign $entry inst neighbour_name
  set neighbour [$block findInst $neighbour_name]
  set old_net [[$neighbour findITerm CLK] getNet]
  if {![dict exists $leaves [$old_net getName]]} {
    continue
  }
  set parent [leaf_parent [$old_net getName]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net [dict keys $leaves] {
    if {[leaf_parent $net] ne $parent} {
      continue
    }
    lassign [dict get $leaves $net] root bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    set wire [expr {[nearest_sink $net $x $y] / 1000.0 * $wire_per_um}]
    set load [expr {[dict get $leaf_load $net] + max($sink_floor, $clock_pin + $wire)}]
    if {$distance < $best_distance && $load <= $largest} {
      set best $net
      set best_distance $distance
      set best_load $load
    }
  }
  [$inst findITerm CLK] disconnect
  if {$best ne ""} {
    dict set leaf_load $best $best_load
    dict incr joined $best
    [$inst findITerm CLK] connect [$block findNet $best]
  } else {
    dict lappend overflow [$old_net getName] $inst
  }
}

# Split each leaf that new sinks would take past the limit: a new buffer of the same master on the same parent
# takes the half of the leaf's flops, old and new, farthest from its buffer, so that both halves load alike
set new_buffers {}
set moved_sinks {}
foreach net [dict keys $overflow] {
  set leaf [$block findNet $net]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm [input_pin $leaf_buffer]] getNet]
  set name eco2_clkbuf_[string map {clknet_ {}} $net]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set leaf_net [odb::dbNet_create $block eco2_clknet_[string map {clknet_ {}} $net]]
  $leaf_net setSigType CLOCK
  [$buffer findITerm [input_pin $buffer]] connect $parent
  [$buffer findITerm [output_pin $buffer]] connect $leaf_net
  lassign [$leaf_buffer getLocation] bx by
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  lappend sinks {*}[dict get $overflow $net]
  set ranked {}
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($x - $bx) + abs($y - $by)}] $inst]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set xs {}
  set ys {}
  foreach entry $ranked {
    set inst [lindex $entry 1]
    set clock [$inst findITerm CLK]
    if {[llength $xs] < $half} {
      if {[$clock getNet] ne "NULL"} {
        $clock disconnect
        if {[dict exists $::before [$inst getName]]} {
          lappend moved_sinks [$inst getName]
        }
      }
      $clock connect $leaf_net
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[$clock getNet] eq "NULL"} {
      $clock connect $leaf
    }
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend new_buffers $buffer
  lappend eco_cells $buffer
  puts "eco2: new leaf buffer $name on [$parent getName] takes $half of the [llength $ranked] sinks of $net"
}
legalize

# Write the clock record
set out [open $build_dir/eco2_clock_leaves.txt w]
puts $out [format "leaf_load_limit_fF %.2f" $largest]
puts $out [format "clock_pin_fF %.3f" $clock_pin]
puts $out [format "sink_floor_fF %.3f" $sink_floor]
puts $out "wire_fF_per_um $wire_per_um"
foreach net [lsort [dict keys $joined]] {
  puts $out [format "leaf %s sinks_added %d load_estimate_fF %.2f" $net [dict get $joined $net] [dict get $leaf_load $net]]
}
foreach buffer $new_buffers {
  set net [[$buffer findITerm [output_pin $buffer]] getNet]
  puts $out "new_leaf_buffer [$buffer getName] [[$buffer getMaster] getName] sinks [expr {[llength [$net getITerms]] - 1}]"
}
foreach name $moved_sinks {
  puts $out "moved_sink $name"
}
close $out
puts [exec cat $build_dir/eco2_clock_leaves.txt]

# Read the constraints again, so that the crossing bounds take in the new registers
foreach mode $modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func64

# Repair slew, capacitance, fanout and setup on the new cells, with every cell of the start untouched and
# locked in place, so that the clock tree and the start's cells keep their masters and places
proc hold_start {flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch $flag
      if {$flag && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held_cells $inst
      }
    }
  }
  if {!$flag} {
    foreach inst $::held_cells {
      $inst setPlacementStatus PLACED
    }
    set ::held_cells {}
  }
  foreach pattern $::kept_cells {
    set_dont_touch [get_cells $pattern]
  }
}
set held_cells {}
hold_start 1
set_opt_config -area_per_period 30
set_max_fanout 32 [current_design]
repair_design -slew_margin 25
legalize
repair_timing -setup -skip_last_gasp -setup_margin 5
legalize

# Then let the start's cells change threshold only, which keeps their footprints and places, and buffer the
# nets that they drive, so that the new loads leave the start's own paths alone
hold_start 0
repair_timing -setup -sequence vt_swap,buffer -skip_last_gasp -setup_margin 5
hold_start 1
legalize

# Repair the new cells once more
repair_timing -setup -skip_last_gasp -setup_margin 5
legalize

# Repair slew again and hold in every mode at FF and SS with delay cells in free sites
repair_design -slew_margin 25
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves
legalize
hold_start 0

set fh [open $build_dir/eco2_cells.tcl w]
puts $fh "set eco_cell_names [list [lmap inst $eco_cells {$inst getName}]]"
puts $fh "set eco_moved_nets [list $moved_nets]"
close $fh
save_stage 6_4_eco2_placed

# Time the placed patch: nets keep the start's extraction, and those that the patch touched are estimated
report_stage $build_dir/6_4_eco2_placed.txt
with_output_to_variable paths {
  foreach mode {func64 func32} {
    set_mode $mode
    report_checks -scene ${mode}_ss -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  }
  set_mode func64
  report_checks -scene func64_ff -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1
}
set fh [open $build_dir/6_4_eco2_placed_paths.txt w]
puts $fh $paths
close $fh

# Go on to repair and routing in the same session, so that the router's incremental update sees every edit
if {[info exists ::env(FCP_ECO2_ROUTE)] && $::env(FCP_ECO2_ROUTE)} {
  source flow/eco2_route.tcl
}
