# Stage reports of the ECO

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
