# Clock tree synthesis, 1,200 MHz grade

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

# Put a buffer of its own on every port that meets logic, next to its pin, so that the port drives or loads
# one known cell, and keep repair from taking it out again. The port keeps its net, which carries its name,
# and the logic moves to a new net behind the buffer, because a net named like an output port but cut from
# it reads back as a second driver of that port. A port that already meets one buffer keeps it, out of repair's
# reach. Clock pins are left to the tree.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set clock_ports {core_clk lnk64_clk lnk32_clk mgmt_clk scan_clk}
set buffered 0
foreach pattern $kept_cells {
  unset_dont_touch [get_cells $pattern]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic && [llength [$net getITerms]] == 1} {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set inner [odb::dbNet_create $block port_net_$buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $margin)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $margin)}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
foreach pattern $kept_cells {
  set_dont_touch [get_cells $pattern]
}
detailed_placement
puts "cts: $buffered ports buffered"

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

# Place each buffer where release 1.2 has it, and hold it there
set scale 1.0
set rate_buffer_places {}
foreach line [split [read [open flow/fcp1200/release12_places.txt]] "\n"] {
  switch [lindex $line 0] {
    units {
      set scale [expr {[$block getDbUnitsPerMicron] / double([lindex $line 1])}]
    }
    buffer {
      lassign $line kind name master x y orient
      dict set rate_buffer_places $name orient [string map {FN MY FS MX N R0 S R180} $orient]
      dict set rate_buffer_places $name location [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    }
  }
}
foreach clock {lnk64_clk lnk32_clk} {
  if {![dict exists $rate_buffer_places ${clock}_rate_buffer]} {
    error "cts: release 1.2's place of ${clock}_rate_buffer is not in flow/fcp1200/release12_places.txt"
  }
}
set rate_region [$block findRegion link_clock]
set rate_nets {}

# The request registers' twins and the enables' dwell registers, where the netlist has them, take the request
# register's clock net, so that a twin samples at the same edge as its request register
foreach {clock loads} {
  lnk64_clk {u_rate_mux.u_req64 CLK u_rate_mux.u_clk64_inv A u_rate_mux.u_taken64 CLK u_rate_mux.u_dwell64 CLK}
  lnk32_clk {u_rate_mux.u_req32 CLK u_rate_mux.u_clk32_inv A u_rate_mux.u_taken32 CLK u_rate_mux.u_dwell32 CLK}
} {
  set buffer [odb::dbInst_create $block $rate_buffer ${clock}_rate_buffer]
  set rate_net [odb::dbNet_create $block ${clock}_rate_net]
  [$buffer findITerm A] connect [$block findNet $clock]
  [$buffer findITerm Y] connect $rate_net
  foreach {name pin} $loads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $rate_net
  }
  $buffer setOrient [dict get $rate_buffer_places ${clock}_rate_buffer orient]
  $buffer setLocation {*}[dict get $rate_buffer_places ${clock}_rate_buffer location]
  $buffer setPlacementStatus FIRM
  $rate_region addInst $buffer
  lappend rate_nets ${clock}_rate_net
}
set_dont_touch $rate_inverters
set_cts_config -skip_nets $rate_nets

# Build the trees with the skew bounded, so that the builder does not spend it on timing. A slew of 60 ps at
# SS keeps the clock pins near 45 ps at TT. The trees are built of LVT buffers, because the same tree of RVT
# buffers came to 388 ps at the core registers on this placement, beyond the planned insertion delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew 60
set clock_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_slew $clock_slew \
  -max_skew $clock_skew
set ::clock_tree_built 1

# Feed each rate buffer and each rate mux input NAND straight from its link clock pin again, in place of
# the buffers that the builder put ahead of them. A buffer there would add its rise and fall difference to
# the duty-cycle distortion at the link root.
proc feed_from_pin {iterm port} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $port]
  while {[$net getName] ne $port && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set upstream [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] no longer drives anything ahead of $port and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set rate_gates [get_cells {u_rate_mux.u_gate64 u_rate_mux.u_gate32}]
unset_dont_touch $rate_gates
foreach {clock gate} {lnk64_clk u_rate_mux.u_gate64 lnk32_clk u_rate_mux.u_gate32} {
  set buffer [$block findInst ${clock}_rate_buffer]
  feed_from_pin [$buffer findITerm A] $clock
  feed_from_pin [[$block findInst $gate] findITerm A] $clock
  $buffer setDoNotTouch 1
}
set_dont_touch $rate_gates
estimate_parasitics -placement

# Delay each root behind its test mux until the mean insertion delay at SS reaches its plan on the placement's
# wire estimate. Extraction put the core tree of both grades 9 to 10 ps earlier than that estimate and the
# link tree 12 to 16 ps earlier, so the aims stand 10 and 20 ps above the plan of 350 and 420 ps.
set root_delay_cell BUFx4_ASAP7_75t_R
set root_trim_cells {}
foreach vt {R L} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend root_trim_cells ${size}_ASAP7_75t_$vt
  }
}
set root_buffers {}

# Trim a tree's mean with the cell of the root buffer next to its test mux, or with one more such buffer,
# because a whole buffer moves the mean by about 30 ps at SS, over twice the core tree's 12.5 ps tolerance
proc trim_root {clock root target} {
  global block root_buffers root_trim_cells root_delay_cell
  set root_box [$block findInst [get_full_name [[get_pins $root] instance]]]
  set root_box [$root_box getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set root_place [list [expr {[$root_box xMax] / double($dbu) + 1.0}] [expr {[$root_box yMin] / double($dbu)}]]
  foreach buffer $root_buffers {
    [$block findInst [get_full_name $buffer]] setDoNotTouch 0
  }
  lassign [clock_summary $clock ss] count mean
  set sample [clock_sample $clock ss 10]
  set offset [expr {$mean - [sample_mean $sample]}]
  set best [list [expr {abs($mean - $target)}] keep {}]

  # Try every cell in place of the buffer next to the test mux
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"]
  set first {}
  foreach load $loads {
    set inst [$block findInst [get_full_name [$load instance]]]
    if {[string match ${clock}_delay_buffer* [$inst getName]]} {
      set first $inst
    }
  }
  if {$first ne ""} {
    set first_master [[$first getMaster] getName]
    foreach cell $root_trim_cells {
      $first swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[sample_mean $sample] + $offset}]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] swap $cell]
      }
    }
    $first swapMaster [[ord::get_db] findMaster $first_master]
  }

  # Try the tree without the buffer next to the test mux, with every cell in place of the buffer behind it.
  # Together with a swap or one more buffer this reaches every 5 ps or so between whole buffers.
  set behind {}
  if {$first ne ""} {
    set root_net [[$first findITerm A] getNet]
    set first_net [[$first findITerm Y] getNet]
    set moved {}
    foreach iterm [$first_net getITerms] {
      if {[$iterm getInst] ne $first} {
        lappend moved $iterm
        if {[string match ${clock}_delay_buffer* [[$iterm getInst] getName]]} {
          set behind [$iterm getInst]
        }
      }
    }
  }
  if {$behind ne ""} {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$first findITerm A] disconnect
    set behind_master [[$behind getMaster] getName]
    foreach cell $root_trim_cells {
      $behind swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[sample_mean $sample] + $offset}]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] drop $cell]
      }
    }
    $behind swapMaster [[ord::get_db] findMaster $behind_master]
    [$first findITerm A] connect $root_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $first_net
    }
  }

  # Try one more buffer of every cell
  set extra [insert_buffer -buffer_cell $root_delay_cell -load_pins $loads -load_pins_on_diff_nets \
    -location $root_place -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay_net]
  set extra_inst [$block findInst [get_full_name $extra]]
  foreach cell $root_trim_cells {
    $extra_inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [expr {[sample_mean $sample] + $offset}]
    if {abs($trial - $target) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $target)}] add $cell]
    }
  }

  # Keep the best, and take the extra buffer out again unless it is the best
  lassign $best distance choice cell
  if {$choice eq "add"} {
    $extra_inst swapMaster [[ord::get_db] findMaster $cell]
    lappend root_buffers $extra
  } else {
    set root_net [[$extra_inst findITerm A] getNet]
    set extra_net [[$extra_inst findITerm Y] getNet]
    foreach iterm [$extra_net getITerms] {
      if {[$iterm getInst] ne $extra_inst} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $extra_inst
    odb::dbNet_destroy $extra_net
    if {$choice eq "swap"} {
      $first swapMaster [[ord::get_db] findMaster $cell]
    }
    if {$choice eq "drop"} {
      set first_name [$first getName]
      set root_buffers [lmap buffer $root_buffers {
        if {[get_full_name $buffer] eq $first_name} continue
        set buffer
      }]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $root_net
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $first_net
      $behind swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  foreach buffer $root_buffers {
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  }
  estimate_parasitics -placement
  lassign [clock_summary $clock ss] count mean
  puts [format "cts: %s mean insertion %.1f ps at SS after trimming (%s %s), planned %d" $clock $mean $choice \
    $cell $target]
}

# Mean latency of every step-th sink of a clock, for quick comparison of trials
proc clock_sample {clock scene step} {
  set pins [dict keys [clock_sinks $clock $scene]]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [get_pins [lindex $pins $i]]
  }
  return [list $clock $scene $sample]
}

proc sample_mean {sample} {
  lassign $sample clock scene pins
  set head "($clock ^) r "
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}
set dbu [$block getDbUnitsPerMicron]
foreach {clock root target} {core_clk u_core_tmux.u_out_nand/Y 360 lnk64_clk u_lnk_tmux.u_out_nand/Y 440} {
  set root_box [[$block findInst [get_full_name [[get_pins $root] instance]]] getBBox]
  set root_place [list [expr {[$root_box xMax] / double($dbu) + 1.0}] [expr {[$root_box yMin] / double($dbu)}]]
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
    lappend root_buffers [insert_buffer -buffer_cell $root_delay_cell -load_pins $loads -load_pins_on_diff_nets \
      -location $root_place -buffer_name ${clock}_delay_buffer -net_name ${clock}_delay_net]
    estimate_parasitics -placement
    puts [format "cts: %s mean insertion %.1f ps at SS before root buffer %d" $clock $mean [expr {$added + 1}]]
  }
  puts [format "cts: %s mean insertion %.1f ps at SS with %d root buffers, planned %d" $clock $mean $added $target]

  trim_root $clock $root $target
}
foreach inst $root_buffers {
  set_dont_touch $inst
}

# Hang each SRAM clock pin, through a buffer of its own, on a trunk of the core tree that makes it arrive
# sram_early ps before the registers' mean at SS. The early clock covers the SRAMs' 50 ps hold time, so that
# their inputs need almost no hold buffers, and costs the same time on the paths into them. The buffer stands
# halfway between the trunk and the pin, so that each half of the long wire is short.
#
# The trunk is a buffer of its own beside the tree's root buffer, on the net that drives the root buffer. Hung
# on the root net itself, the seven SRAM branches put about 80 um of wire along the north edge and 12 fF on it,
# which slowed the root and every level below it and made the core tree 25 ps late; hung on the nets below
# the root, they slowed that level instead (runs/core_insertion.rst). Behind the root buffer, as in the base
# grade, the LVT tree left the SRAMs 35 to 65 ps later than planned, so the trunk takes its clock ahead of it.
set sram_early 70
set sram_reach 200.0
set sram_buffer BUFx12f_ASAP7_75t_R
set sram_buffer_delay 35.0
lassign [clock_summary core_clk ss] count core_mean
set net [[[$block findInst u_core_tmux.u_out_nand] findITerm Y] getNet]
set core_root {}
while {$core_root eq ""} {
  set next {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    }
    if {$inst in [lmap buffer $root_buffers {$block findInst [get_full_name $buffer]}]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] getName] in $clock_buffers} {
      set core_root $inst
    }
  }
  if {$core_root eq "" && $next eq ""} {
    error "cts: no root buffer of the core tree on [$net getName]"
  }
  set net $next
}
set sram_trunk [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_trunk]
[$sram_trunk findITerm A] connect [[$core_root findITerm A] getNet]
[$sram_trunk findITerm Y] connect [odb::dbNet_create $block sram_clock_trunk_net]
lassign [$core_root getLocation] root_x root_y
$sram_trunk setLocation [expr {$root_x + 2 * $dbu}] $root_y
$sram_trunk setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
puts "cts: SRAM clock trunk beside [$core_root getName], the core tree's root buffer, on its input"
set behind_root [list $sram_trunk]
set candidates {}
foreach inst $behind_root {
  set out [get_pins [$inst getName]/Y]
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

# Try the nearest tree nets that arrive early enough, keep the one that brings the pin latest but not late,
# then add delay buffers ahead of the SRAM's own buffer until the pin arrives within 10 ps of its plan
set sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set target [expr {$core_mean - $sram_early}]
  set near {}
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$distance <= $sram_reach && $arrival < $target - $sram_buffer_delay} {
      lappend near [list $distance {*}$candidate]
    }
  }
  if {![llength $near]} {
    error "cts: no core tree net within $sram_reach um of $name arrives early enough"
  }
  set buffer {}
  set best {}
  set best_arrival -1e9
  set earliest {}
  set earliest_arrival 1e9
  foreach choice [lrange [lsort -real -index 0 $near] 0 7] {
    lassign $choice distance net arrival net_x net_y
    set net_x [expr {($net_x + $x) / 2}]
    set net_y [expr {($net_y + $y) / 2}]
    set place [list [expr {$net_x / double($dbu)}] [expr {$net_y / double($dbu)}]]
    if {$buffer eq ""} {
      $iterm connect $net
      set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] -location $place \
        -buffer_name sram_clock_buffer -net_name sram_clock_net]
      set buffer_inst [$block findInst [get_full_name $buffer]]
    } else {
      [$buffer_inst findITerm A] disconnect
      [$buffer_inst findITerm A] connect $net
      $buffer_inst setLocation $net_x $net_y
    }
    estimate_parasitics -placement
    set arrival [sram_arrival [get_pins $name/clk]]
    if {$arrival <= $target + 5.0 && $arrival > $best_arrival} {
      set best $choice
      set best_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest $choice
      set earliest_arrival $arrival
    }
  }
  if {![llength $best]} {
    set best $earliest
  }
  lassign $best distance net arrival net_x net_y
  set net_x [expr {($net_x + $x) / 2}]
  set net_y [expr {($net_y + $y) / 2}]
  [$buffer_inst findITerm A] disconnect
  [$buffer_inst findITerm A] connect $net
  $buffer_inst setLocation $net_x $net_y
  set place [list [expr {$net_x / double($dbu)}] [expr {$net_y / double($dbu)}]]
  lappend sram_buffers $buffer
  estimate_parasitics -placement
  set arrival [sram_arrival [get_pins $name/clk]]
  for {set added 0} {$added < 8 && $arrival < $target - 10.0} {incr added} {
    lappend sram_buffers [insert_buffer -buffer_cell $root_delay_cell -load_pins [get_pins [get_full_name $buffer]/A] \
      -location $place -buffer_name sram_delay_buffer -net_name sram_delay_net]
    set buffer [lindex $sram_buffers end]
    estimate_parasitics -placement
    set arrival [sram_arrival [get_pins $name/clk]]
  }
  puts [format "cts: %s clock from %s through %d delay buffers, arrives at %.1f ps, planned %.1f" $name \
    [$net getName] $added $arrival $target]
}
foreach inst [concat $sram_buffers [list [get_cells sram_clock_trunk]]] {
  set_dont_touch $inst
}
estimate_parasitics -placement

# Trim the core tree again for the trunk's load on its root
trim_root core_clk u_core_tmux.u_out_nand/Y 360

# Read every mode again with the tree built, so that port budgets count from the mean arrival, and time each
# at SS and FF
foreach mode $modes {
  set_mode $mode
  if {$mode ne $main_mode} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
  }
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Delay the scan clock into the core and mgmt test muxes until each tree's mean arrival in shift at SS comes
# up to the link tree's without passing it. In shift scan_clk drives all three trees, whose insertion delays
# differ by up to 270 ps for the functional modes, and paths that cross between them would take hold buffers.
# No functional clock passes these cells.
proc shift_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene shift_ss -digits 3 $pin}
    scan [string range $text [expr {[string first "(scan_clk ^) r " $text] + 15}] end] %f:%f early late
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

set_mode func64
set shift_samples {}
foreach {tree clock} {core core_clk link lnk64_clk mgmt mgmt_clk} {
  set pins [dict keys [clock_sinks $clock ss]]
  set step [expr {max(1, [llength $pins] / 400)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [get_pins [lindex $pins $i]]
  }
  dict set shift_samples $tree $sample
}
set_mode shift
set link_mean [shift_arrival [dict get $shift_samples link]]
set scan_delay_buffers {}
foreach tree {core mgmt} {
  set nand [get_cells u_${tree}_tmux.u_scan_nand]
  foreach pin [get_pins -of_objects $nand -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set scan_pin $pin
    }
  }
  set box [[$block findInst [get_full_name $nand]] getBBox]
  set place [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}]]
  unset_dont_touch $nand
  set mean [shift_arrival [dict get $shift_samples $tree]]
  set gain 30.0
  for {set added 0} {$added < 16 && $mean + $gain <= $link_mean} {incr added} {
    lappend scan_delay_buffers [insert_buffer -buffer_cell $root_delay_cell -load_pins $scan_pin -location $place \
      -buffer_name scan_${tree}_delay_buffer -net_name scan_${tree}_delay_net]
    estimate_parasitics -placement
    set last_mean $mean
    set mean [shift_arrival [dict get $shift_samples $tree]]
    set gain [expr {max(15.0, $mean - $last_mean)}]
  }
  set_dont_touch $nand
  puts [format "cts: %s tree in shift at %.1f ps at SS with %d scan delay buffers, link tree at %.1f" $tree $mean \
    $added $link_mean]
}
foreach inst $scan_delay_buffers {
  set_dont_touch $inst
}
detailed_placement
estimate_parasitics -placement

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

# Repair setup at SS and hold at SS and FF, in every mode, with 5 ps of hold kept for the extraction. Hold
# repair may use the kit's hold cells, and leaves the ends that already meet the margin as they are.
report_stage $build_dir/4_1_cts_before_repair.txt
repair_timing -setup
unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin 5 -hold_missed_only

# Add spare groups where the trees and repair put cells beyond reach of one
source flow/fcp1200/spares_fill.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_stage $build_dir/4_1_cts.txt

save_stage 4_1_cts
