# Timing report of one mode

source flow/load.tcl
set mode $::env(FCP_MODE)
set stage $::env(FCP_STAGE)
read_db $build_dir/$stage.odb
read_mode $mode
estimate_parasitics -placement

set out [open $build_dir/timing_$mode.txt w]
set wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]]}]
puts $out [format "mode %s stage %s" $mode $stage]
puts $out [format "wns_ps %.1f" $wns]
puts $out [format "tns_ps %.1f" $tns]
puts [format "timing %s: WNS %.1f ps, TNS %.1f ps" $mode $wns $tns]

# Count the cells and their thresholds
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $out [format "cells %d" $cells]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

# List the ten worst endpoints, over all and in each path group, with their logic depth
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set depth 0
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  lappend rows [list [expr {[$end slack] * 1e12}] [expr {max(0, $depth - 1)}] [string map {" " _} [$end path_group]] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
set rows [lsort -real -index 0 $rows]
puts $out "# slack_ps depth group start end"
foreach row [lrange $rows 0 9] {
  puts $out [format "%.1f %d %s %s %s" {*}$row]
}
foreach group [lsort -unique [lmap row $rows {lindex $row 2}]] {
  puts $out "# group $group"
  foreach row [lrange [lsearch -all -inline -index 2 $rows $group] 0 9] {
    puts $out [format "%.1f %d %s %s %s" {*}$row]
  }
}
close $out
report_wns -digits 1
report_tns -digits 1

# Keep the full reports beside the summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $build_dir/timing_${mode}_paths.txt
check_setup -verbose > $build_dir/timing_${mode}_check.txt
