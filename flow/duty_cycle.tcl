# Link clock duty cycle

# Time the link clock from its pins to the link root at one corner, on the final layout's parasitics. At
# 425 MHz the limit is the block's share of the phase margin, 2 ps of the 6.5 ps between 1,176.5 ps and the
# 1,170 ps floor, as the integration notes split it with the chip; at 212.5 MHz it is the specification's
# 5 ps of distortion at every corner.
source flow/settings.tcl
set_thread_count $threads
set corner $::env(FCP_CORNER)
set limits {lnk64_clk 2.0 lnk32_clk 5.0}
set figures $build_dir/checks/duty_cycle.txt
set tag [string toupper $corner]

set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach vt $vt_list {
  set vt_tag [string map {R RVT L LVT SL SLVT} $vt]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_tag}_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt_tag}_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt_tag}_${tag}_nldm_211120.lib.gz
  }
}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/$::env(FCP_FINAL).odb
read_spef $build_dir/$::env(FCP_FINAL).spef
set ::clock_tree_built 1

# Read an edge's arrival at a pin, midway between early and late
proc edge_arrival {pin clock edge scene} {
  set object [get_ports -quiet $pin]
  if {![llength $object]} {
    set object [get_pins $pin]
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $object}
  set mark [expr {$edge eq "rise" ? {\^} : "v"}]
  set letter [expr {$edge eq "rise" ? "r" : "f"}]
  set pattern [format {\(%s %s\)[^\n]* %s ([-0-9.]+):([-0-9.]+)} $clock $mark $letter]
  if {![regexp $pattern $text -> early late]} {
    error "duty cycle: no $edge arrival of $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Measure each link clock in the mode that selects it. A rising pin gives a rising root, because the rate
# mux and the test mux are two NAND levels each.
set root u_lnk_tmux.u_out_nand/Y
set lines {}
foreach {link_mode link_clock} {func64 lnk64_clk func32 lnk32_clk} {
  set_mode $link_mode
  define_scene $link_mode -mode $link_mode -liberty $libs
  read_sdc constraints/$link_mode.sdc
  set_propagated_clock [all_clocks]
  set rise [expr {[edge_arrival $root $link_clock rise $link_mode] - [edge_arrival $link_clock $link_clock rise $link_mode]}]
  set fall [expr {[edge_arrival $root $link_clock fall $link_mode] - [edge_arrival $link_clock $link_clock fall $link_mode]}]
  set distortion [expr {abs($rise - $fall)}]
  set limit [dict get $limits $link_clock]
  lappend lines [format "%s_%s_rise_ps=%.2f" $link_clock $corner $rise]
  lappend lines [format "%s_%s_fall_ps=%.2f" $link_clock $corner $fall]
  lappend lines [format "%s_%s_distortion_ps=%.2f" $link_clock $corner $distortion]
  puts [format "duty cycle %s %s: rise %.2f ps, fall %.2f ps, distortion %.2f ps (limit %.1f)" $link_clock $corner \
    $rise $fall $distortion $limit]
  if {$distortion > $limit} {
    set failed "$link_clock at $corner: [format %.2f $distortion] ps of distortion, over $limit ps"
  }
}

file mkdir [file dirname $figures]
set out [open $figures a]
puts $out [join $lines "\n"]
close $out
if {[info exists failed]} {
  puts "duty cycle: FAIL, $failed"
  exit 1
}
puts "duty cycle $corner: pass"
