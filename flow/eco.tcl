# Timing ECO on the routed layout

source flow/load.tcl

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

read_db $build_dir/6_1_final.odb
set ::clock_tree_built 1

# Time every mode at SS and FF on the final extraction, read ahead of the constraints because their port
# budgets count from the mean clock arrival that the wires give
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
read_spef $build_dir/6_1_final.spef
foreach mode $modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# Find the tree's sinks of a clock and their latency at one scene, midway between early and late. SRAMs
# and clock gates are left out, as the port budgets leave them out, and so are the rate mux's own flops,
# which lie ahead of the link root.
proc clock_sinks {clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property [get_property $cell liberty_cell] name]
    if {$master in $::macros || [string match ICG* $master] || [string match u_rate_mux.* [get_full_name $cell]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set sinks [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $sinks
}

proc clock_summary {clock scene {only {}}} {
  set sinks [clock_sinks $clock $scene]
  if {[llength $only]} {
    set sinks [dict filter $sinks script {pin latency} {dict exists $only $pin}]
  }
  set values [dict values $sinks]
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Write the worst setup and hold slack of every scene, and the insertion delay and skew of each domain
proc worst_slack {scene side} {
  with_output_to_variable text {report_check_types -scenes $scene $side -format slack_only -digits 1}
  set worst 1e9
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc report_stage {file} {
  set out [open $file w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $out [format "setup_%s_wns_ps %.1f" $name [worst_slack $name -max_delay]]
    puts $out [format "hold_%s_wns_ps %.1f" $name [worst_slack $name -min_delay]]
  }
  with_output_to_variable total {report_tns -max -digits 1}
  puts $out "setup_tns_ps [lindex $total end]"
  with_output_to_variable total {report_tns -min -digits 1}
  puts $out "hold_tns_ps [lindex $total end]"
  set domains {core core_clk link lnk64_clk mgmt mgmt_clk}
  foreach mode $::modes {
    set_mode $mode
    foreach {domain clock} $domains {
      if {$mode eq "func32" && $domain eq "link"} {
        set clock lnk32_clk
      }
      foreach scene [get_scenes -modes $mode] {
        set corner [string map [list ${mode}_ {}] [get_name $scene]]
        if {$mode eq "func64"} {
          set members($domain,$corner) [clock_sinks $clock [get_name $scene]]
        }
        if {$mode in $::test_modes} {
          lassign [clock_summary scan_clk [get_name $scene] $members($domain,$corner)] count mean low high
        } else {
          lassign [clock_summary $clock [get_name $scene]] count mean low high
        }
        puts $out [format "clock_%s_%s_%s_mean_ps %.1f" $mode $corner $domain $mean]
        puts $out [format "clock_%s_%s_%s_skew_ps %.1f" $mode $corner $domain [expr {$high - $low}]]
      }
    }
  }
  set_mode func64
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins [$inst getName]/clk]
      foreach scene [get_scenes -modes func64] {
        set corner [string map {func64_ {}} [get_name $scene]]
        with_output_to_variable text {report_arrival -scene [get_name $scene] -digits 3 $pin}
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          puts $out [format "sram_%s_%s_clock_ps %.1f" [lindex [split [$inst getName] .] 0] $corner \
            [expr {($early + $late) / 2.0}]]
        }
      }
    }
  }
  close $out
  puts "report: [file tail $file]"
  puts [exec cat $file]
}

set_dont_use $dont_use_cells
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}
report_stage $build_dir/6_2_eco_before.txt

# Leave the layout as it is when every scene meets setup and hold by the floors that the build asks for (ps),
# since the sign-off command's extraction can read a path a few picoseconds worse than the flow's
set hold_floor [expr {[info exists ::env(FCP_ECO_HOLD_FLOOR)] ? $::env(FCP_ECO_HOLD_FLOOR) : 0.0}]
set setup_floor [expr {[info exists ::env(FCP_ECO_SETUP_FLOOR)] ? $::env(FCP_ECO_SETUP_FLOOR) : 0.0}]
set failing {}
foreach line [split [exec cat $build_dir/6_2_eco_before.txt] "\n"] {
  lassign $line key value
  if {[regexp {^setup_.*_wns_ps$} $key] && $value < $setup_floor} {
    lappend failing $key
  }
  if {[regexp {^hold_.*_wns_ps$} $key] && $value < $hold_floor} {
    lappend failing $key
  }
}
if {![llength $failing]} {
  puts "eco: every scene meets setup and hold, so the routed layout is kept as it is"
  save_stage 6_2_eco
  file copy -force $build_dir/6_1_final.spef $build_dir/6_2_eco.spef
  file copy -force $build_dir/6_2_eco_before.txt $build_dir/6_2_eco.txt
  exit
}
puts "eco: failing $failing"

# Size and buffer on the extracted wires, with only new and resized cells free to move
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed [$inst getName]
  }
}
remove_fillers
global_route -start_incremental
if {$setup_floor > 0.0} {
  repair_timing -setup -setup_margin $setup_floor
} else {
  repair_timing -setup
}
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
if {$hold_floor > 0.0} {
  repair_timing -hold -hold_margin [expr {$hold_floor + 5.0}]
} else {
  repair_timing -hold -hold_margin 5 -hold_missed_only
}
set locked {}
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets again, then fill the rows
global_route -end_incremental
detailed_route -output_drc $build_dir/6_2_eco_drc.rpt -droute_time_limit 1800 -verbose 1
set fillers {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
save_stage 6_2_eco

# Extract and time the patched layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_eco.spef
read_spef $build_dir/6_2_eco.spef
report_stage $build_dir/6_2_eco.txt
