# Global and detailed routing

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

read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1

# Time every mode at SS and FF. The constraints are read once the wires are estimated, because their port
# budgets count from the mean clock arrival that the wires give.
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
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

# Route signals on M2 to M7 and clocks on M4 to M7, with a quarter of each layer's tracks held back
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt_before_repair.txt

# Repair on the global routes, then route the changed nets again. The scan enable is set free for the slew
# and load repair, because case analysis holds it constant in every mode and would hide its tree.
global_route -start_incremental
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode $modes {
  set_mode $mode
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en] ;# 1 only in shift
}
repair_timing -setup
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt.txt
save_stage 5_1_grt

# Stop before detailed routing unless timing is met within 10 ps of setup and 2 ps of hold
foreach line [split [exec cat $build_dir/5_1_grt.txt] "\n"] {
  lassign $line key value
  if {[string match setup_*_wns_ps $key] && $value < -10.0 || [string match hold_*_wns_ps $key] && $value < -2.0} {
    error "route: $key is $value at global route; detailed routing is not started"
  }
}

# Check antennas on the global routes. The kit's technology LEF has no antenna rules and the kit no diode,
# so a violation here stops the stage rather than being repaired.
set antennas [check_antennas -report_file $build_dir/5_1_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations on the global routes"
}

# Route in detail, and stop a run that does not converge within 40 minutes
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_time_limit 2400 -verbose 1
set antennas [check_antennas -report_file $build_dir/5_2_antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"
save_stage 5_2_route

# Fill every gap in the rows, with fill cells of each threshold so that the implants stay whole
set fillers {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
save_stage 5_3_fill
