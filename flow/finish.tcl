# Final database, parasitics and timing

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

read_db $build_dir/5_3_fill.odb
set ::clock_tree_built 1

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

# Write the final database and DEF before extraction, which drops the router's patches
save_stage 6_1_final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_1_final.spef

# Time every mode at SS and FF on the extracted wires. The constraints are read after the parasitics,
# because their port budgets count from the mean clock arrival that the wires give.
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
read_spef $build_dir/6_1_final.spef
foreach mode $modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
report_stage $build_dir/6_1_final.txt

# Count the cells, their area and the router's violations
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set violations 0
foreach line [split [exec cat $build_dir/5_2_route_drc.rpt] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
set out [open $build_dir/6_1_final.txt a]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out "router_violations $violations"
puts $out "antenna_violations [check_antennas]"
close $out

# Keep the slew, load and fan-out misses and the worst paths of each mode beside the figures, with the scan
# enable free so that its tree is checked too
set_mode $main_mode
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_1_final_electrical.txt
set_case_analysis 0 [get_ports scan_en]
set out [open $build_dir/6_1_final.txt a]
puts $out "electrical_violations [llength [regexp -all -inline {VIOLATED} [exec cat $build_dir/6_1_final_electrical.txt]]]"
close $out
foreach mode $modes {
  set_mode $mode
  report_checks -scenes [get_scenes -modes $mode] -path_delay min_max -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap} > $build_dir/6_1_final_paths_$mode.txt
}
puts [exec cat $build_dir/6_1_final.txt]
