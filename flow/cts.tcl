# Clock tree synthesis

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

read_db $build_dir/3_5_place_detail.odb
read_mode $main_mode
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}
set block [ord::get_db_block]

# Find the tree's sinks of a clock and their latency at one scene, midway between early and late. SRAMs
# and clock gates are left out, as the port budgets leave them out.
proc clock_sinks {clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property [get_property $cell liberty_cell] name]
    if {$master in $::macros || [string match ICG* $master]} {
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

proc clock_summary {clock scene} {
  set sinks [clock_sinks $clock $scene]
  set values [dict values $sinks]
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Take the SRAM clock pins off the tree, so that the builder does not balance them as a tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    set sram_net [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$sram_net getName]"

# Drive the rate mux's own flops from each link clock pin through a buffer, away from the NAND path to the
# root, and keep the tree builder off them, so that the link tree is not balanced to them
set rate_inverters [get_cells {u_rate_mux.u_clk64_inv u_rate_mux.u_clk32_inv}]
unset_dont_touch $rate_inverters
set rate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set rate_region [$block findRegion link_clock]
set rate_nets {}
foreach {clock loads} {lnk64_clk {u_rate_mux.u_req64 CLK u_rate_mux.u_clk64_inv A} lnk32_clk {u_rate_mux.u_req32 CLK u_rate_mux.u_clk32_inv A}} {
  set net [$block findNet $clock]
  set buffer [odb::dbInst_create $block $rate_buffer ${clock}_rate]
  set buffered [odb::dbNet_create $block ${clock}_rate]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach {name pin} $loads {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation {*}[[$block findInst [lindex $loads 0]] getLocation]
  $buffer setPlacementStatus PLACED
  $rate_region addInst $buffer
  lappend rate_nets ${clock}_rate
}
set_dont_touch $rate_inverters
set_cts_config -skip_nets $rate_nets

# Build the trees with the skew bounded, so that the builder does not spend it on timing. A slew of 60 ps at
# SS keeps the clock pins near 45 ps at TT, and the trees short enough for the planned insertion delays.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_slew 60
set clock_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_slew $clock_slew \
  -max_skew $clock_skew
set ::clock_tree_built 1

# Feed each rate buffer straight from its pin again, in place of the delay that the builder put ahead of it
unset_dont_touch $rate_inverters
foreach clock {lnk64_clk lnk32_clk} {
  set input [[$block findInst ${clock}_rate] findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [$block findNet $clock]
  while {[$net getName] ne $clock && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set net [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] left $clock's rate buffer and is removed"
    odb::dbInst_destroy $driver
  }
}
set_dont_touch $rate_inverters

estimate_parasitics -placement

# Hang each SRAM clock pin, through a buffer of its own, on the core tree net that makes it arrive sram_lead
# ps before the registers' mean at SS. The early clock covers most of the SRAMs' 50 ps hold time, which
# would otherwise take about five hold buffers on each of their 1,150 inputs, and costs the same time on the
# paths into them. The buffer stands beside the tree net's driver, so that neither the 25 fF clock pin nor
# the long wire to it slows the registers on that net.
set sram_lead 70
set sram_reach 150.0
set sram_buffer BUFx12f_ASAP7_75t_R
set sram_buffer_delay 35.0
set root_delay_cell BUFx4_ASAP7_75t_R
lassign [clock_summary core_clk ss] count core_mean
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set out [get_pins [$inst getName]/Y]
  if {"core_clk" ni [lmap found [get_property $out clocks] {get_name $found}]} {
    continue
  }
  with_output_to_variable text {report_arrival -scene ss -digits 3 $out}
  if {[scan [string range $text [expr {[string first "(core_clk ^) r " $text] + 15}] end] %f:%f early late] == 2} {
    lassign [$inst getLocation] x y
    lappend candidates [list [[$inst findITerm Y] getNet] [expr {($early + $late) / 2.0}] $x $y]
  }
}
proc sram_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  scan [string range $text [expr {[string first "(core_clk ^) r " $text] + 15}] end] %f:%f early late
  expr {($early + $late) / 2.0}
}

# Take the latest tree net that is early enough, then add delay buffers ahead of the SRAM's own buffer until
# the pin arrives within 10 ps of its plan
set sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set target [expr {$core_mean - $sram_lead}]
  set best {}
  set best_arrival -1e9
  set earliest {}
  set earliest_arrival 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance > $sram_reach} {
      continue
    }
    # Count each micron of wire as about a tenth of a picosecond at SS, behind the buffer
    set predicted [expr {$arrival + $sram_buffer_delay + 0.1 * $distance}]
    if {$predicted <= $target && $predicted > $best_arrival} {
      set best $candidate
      set best_arrival $predicted
    }
    if {$predicted < $earliest_arrival} {
      set earliest $candidate
      set earliest_arrival $predicted
    }
  }
  if {![llength $best]} {
    set best $earliest
  }
  $iterm connect [lindex $best 0]
  set place [list [expr {[lindex $best 2] / double($dbu)}] [expr {[lindex $best 3] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] -location $place \
    -buffer_name sram_clock -net_name sram_clock]
  lappend sram_buffers $buffer
  estimate_parasitics -placement
  set arrival [sram_arrival [get_pins $name/clk]]
  for {set added 0} {$added < 8 && $arrival < $target - 10.0} {incr added} {
    lappend sram_buffers [insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins [get_full_name $buffer]/A] \
      -location $place -buffer_name sram_delay -net_name sram_delay]
    set buffer [lindex $sram_buffers end]
    estimate_parasitics -placement
    set arrival [sram_arrival [get_pins $name/clk]]
  }
  puts [format "cts: %s clock from %s through %d delay buffers, arrives at %.1f ps, planned %.1f" $name \
    [[lindex $best 0] getName] $added $arrival $target]
}
foreach inst $sram_buffers {
  set_dont_touch $inst
}
estimate_parasitics -placement

# Delay each root behind its test mux until the mean insertion delay at SS reaches its plan
set root_buffers {}
foreach {clock root target} {core_clk u_core_tmux.u_out_nand/Y 350 lnk64_clk u_lnk_tmux.u_out_nand/Y 420} {
  set gain 15.0
  for {set added 0} {$added < 12} {incr added} {
    lassign [clock_summary $clock ss] count mean
    if {$added > 0} {
      set gain [expr {max(15.0, $mean - $last_mean)}]
    }
    if {abs($mean - $target) <= abs($mean + $gain - $target)} {
      break
    }
    set last_mean $mean
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"]
    set root_box [[$block findInst [get_full_name [[get_pins $root] instance]]] getBBox]
    set root_place [list [expr {[$root_box xMax] / double($dbu) + 1.0}] [expr {[$root_box yMin] / double($dbu)}]]
    lappend root_buffers [insert_buffer -buffer_cell $root_delay_cell -load_pins $loads -load_pins_on_diff_nets \
      -location $root_place -buffer_name ${clock}_delay -net_name ${clock}_delayed]
    estimate_parasitics -placement
    puts [format "cts: %s mean insertion %.1f ps at SS before root buffer %d" $clock $mean [expr {$added + 1}]]
  }
  puts [format "cts: %s mean insertion %.1f ps at SS with %d root buffers, planned %d" $clock $mean $added $target]
}
foreach inst $root_buffers {
  set_dont_touch $inst
}
