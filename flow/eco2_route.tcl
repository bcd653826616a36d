# ECO 2: repair, routing and fill, continued from the placed patch in the same session

# Route again every net whose pins were added, moved or resized, and drop nets that lost every pin
set touched [dict create]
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $moved_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dropped
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [dict size $touched] nets to route again, $dropped empty nets dropped"
global_route -end_incremental
detailed_route -output_drc $build_dir/6_4_eco2_drc.rpt -droute_time_limit 2400 -verbose 1
set antennas [check_antennas -report_file $build_dir/6_4_eco2_antennas.rpt]
puts "eco2: $antennas antenna violations after detailed routing"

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
set redriven {}
set shifted {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    if {![string match *FILL* [[$inst getMaster] getName]] && ![string match *DECAP* [[$inst getMaster] getName]]} {
      incr added
    }
    continue
  }
  lassign [dict get $before $name] x y master orient
  if {[regexp {FILL|DECAP|TAP} $master]} {
    continue
  }
  set now_master [[$inst getMaster] getName]
  if {$now_master ne $master} {
    incr resized
    if {[regsub {_ASAP7_75t_[A-Z]+$} $now_master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      lappend redriven $name
    }
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    lappend shifted $name
  }
}
foreach name [dict keys $before] {
  set master [lindex [dict get $before $name] 2]
  if {![dict exists $now $name] && ![string match *FILL* $master] && ![string match *DECAP* $master]} {
    incr removed
  }
}
set out [open $build_dir/6_4_eco2_changes.txt w]
puts $out "cells_added $added"
puts $out "cells_removed $removed"
puts $out "cells_threshold_swapped $resized"
puts $out "cells_moved $moved"
puts $out "nets_routed_again [dict size $touched]"
puts $out "antennas $antennas"
close $out
puts [exec cat $build_dir/6_4_eco2_changes.txt]

# A cell of the start may change its threshold only
if {[llength $redriven] || [llength $shifted]} {
  error "eco2: [llength $redriven] cells of the start changed drive and [llength $shifted] moved, such as\
    [lindex [concat $redriven $shifted] 0]"
}
save_stage 6_4_eco2

# Extract and time the patched layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_4_eco2.spef
read_spef $build_dir/6_4_eco2.spef
report_stage $build_dir/6_4_eco2.txt
