# Functional ECO: frame FIFO read gap and credit take

source flow/load.tcl
source flow/eco1_report.tcl

# Read the fast corner too, for hold
set slow_libs {}
set fast_libs {}
foreach vt $vt_list {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  foreach corner {SS FF} {
    set files [list $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    if {$corner eq "FF"} {
      foreach file $files {
        read_liberty $file
      }
      lappend fast_libs {*}$files
    } else {
      lappend slow_libs {*}$files
    }
  }
}
foreach macro $macros {
  lappend slow_libs $lib_dir/$macro.lib
  lappend fast_libs $lib_dir/$macro.lib
}

# Start from the signed-off database of the frozen design and its extraction
set start_dir $::env(FCP_ECO_START)
read_db $start_dir/6_2_eco.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
read_spef $start_dir/6_2_eco.spef
foreach mode $modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}

# Note each cell's place and master, to count what the ECO changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Take out the fill, then apply the netlist patch
remove_fillers
global_route -start_incremental
source $::env(FCP_ECO_PATCH)
puts "eco1: patch added [llength $eco_cells] cells"

# Place each new cell at the middle of the placed cells it connects to, nets with more than 32 pins aside,
# twice so that cells joined only to new cells follow them
foreach pass {1 2} {
  foreach inst $eco_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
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
    error "eco1: [$inst getName] has no placed neighbour"
  }
}

# Legalize the new cells with every other cell locked
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Repair setup and hold in every mode at SS and FF; only new and resized cells may move. Nets keep the
# start's extraction, and those that the patch touched are estimated from their placement.
report_stage $build_dir/6_3_eco1_placed.txt
repair_timing -setup
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin 0 -hold_missed_only
legalize

# Hold the new registers' data and scan paths to the flow's 5 ps margin. The start's endpoints met sign-off
# hold, so the repair above pads only those that miss; padding them all to the margin would touch logic that
# the patch does not reach.
foreach pin $checked_pins {
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack < 5.0} {
    error "eco1: hold slack of $pin is $slack ps, under the 5 ps margin"
  }
  puts "eco1: hold slack of $pin: $slack ps"
}

# Route again every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {$now eq [dict get $before $name]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $moved_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/6_3_eco1_drc.rpt -droute_time_limit 1800 -verbose 1
set antennas [check_antennas -report_file $build_dir/6_3_eco1_antennas.rpt]
puts "eco1: $antennas antenna violations after detailed routing"

# Fill the rows again
set fillers {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count what changed against the start
set added 0
set removed 0
set resized 0
set moved 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] x y master orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    incr removed
  }
}
set out [open $build_dir/6_3_eco1_changes.txt w]
puts $out "cells_added $added"
puts $out "cells_removed $removed"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "nets_routed_again [dict size $touched]"
puts $out "antennas $antennas"
close $out
puts [exec cat $build_dir/6_3_eco1_changes.txt]
save_stage 6_3_eco1

# Extract and time the patched layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco1.spef
read_spef $build_dir/6_3_eco1.spef
report_stage $build_dir/6_3_eco1.txt
