# Credit loop slack before and after the ECO

source flow/load.tcl

# Time func64 at SS on a final layout and its extraction
set layout $::env(FCP_LOOP_LAYOUT)
read_db $layout.odb
set ::clock_tree_built 1
read_spef $layout.spef
read_sdc constraints/func64.sdc
set_propagated_clock [all_clocks]

# Report the worst setup slack into each group of the credit manager's registers, and through the ECO's cells
set out [open $::env(FCP_LOOP_REPORT) a]
puts $out "layout [file tail $layout]"
set groups {
  granted u_credit_mgr.granted*
  load u_credit_mgr.load*
  eligible u_credit_mgr.eligible*
  credit_avail u_credit_mgr.credit_avail*
  arbiter u_credit_mgr.u_arbiter.*
  pool u_credit_mgr.pool_*
  recovery u_credit_mgr.recover_*
  packer u_datapath.u_packer.*
}
foreach {group pattern} $groups {
  set pins [get_pins -quiet $pattern/D]
  if {![llength $pins]} {
    error "loop: no register matches $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1] 0]
  set slack [get_property $path slack]
  puts $out [format "  %-14s %8.1f ps  (%d endpoints)" $group $slack [llength $pins]]
}
foreach net {eco1_equal_gap eco1_gap_open} {
  if {[llength [get_nets -quiet $net]]} {
    set path [lindex [find_timing_paths -through [get_nets $net] -path_delay max -sort_by_slack -group_path_count 1] 0]
    puts $out [format "  through %-6s %8.1f ps  to %s" [string map {eco1_ {}} $net] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts [exec cat $::env(FCP_LOOP_REPORT)]
