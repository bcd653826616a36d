# Setup slack by path class, ECO 2

source flow/load.tcl
set stage $::env(FCP_STAGE)
read_db $build_dir/$stage.odb
if {[file exists $build_dir/$stage.spef]} {
  set ::clock_tree_built 1
  read_spef $build_dir/$stage.spef
  read_mode func64
  set_propagated_clock [all_clocks]
  set wires extracted
} elseif {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  read_mode func64
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set wires estimated
} else {
  read_mode func64
  estimate_parasitics -placement
  set wires estimated
}

# Name the classes that ECO 2 touches by their ends, and the classes closed for the 1,200 MHz grade
set state {u_datapath.u_xbar_out.ahead_count* u_datapath.u_xbar_out.ahead_beats* u_datapath.u_xbar_out.ahead_read*
           u_datapath.u_xbar_out.ahead_write* u_datapath.u_xbar_out.pending*}
set banks {u_bank*.u_macro/addr_in* u_bank*.u_macro/wd_in* u_bank*.u_macro/we_in u_bank*.u_macro/ce_in}
set classes [list \
  pair_to_buffer [list between {u_datapath.u_xbar_out.pair_data*} {u_datapath.u_xbar_out.ahead_data*/D u_datapath.u_xbar_out.ahead_info*/D}] \
  buffer_to_out [list between {u_datapath.u_xbar_out.ahead_data* u_datapath.u_xbar_out.ahead_info*} \
    {u_datapath.u_xbar_out.skid_data*/D u_datapath.u_xbar_out.skid_info*/D u_datapath.u_xbar_out.xbar_data*/D u_datapath.u_xbar_out.out_info*/D}] \
  state_to_banks [list between $state $banks] \
  bank_inputs $banks \
  xbar_ready_in {from xbar_ready} \
  recovery {u_credit_mgr.recover_*/D} \
  credit_loop {u_credit_mgr.granted*/D u_credit_mgr.load*/D u_credit_mgr.eligible*/D u_credit_mgr.credit_avail*/D
               u_credit_mgr.u_arbiter.*/D} \
  pair_select {u_datapath.u_xbar_out.pair_data*/D} \
  xbar_outputs {xbar_*} \
]

# Report the worst path of each class, its logic depth and its ends
set out [open $build_dir/classes_$stage.txt w]
puts $out "# stage $stage, func64 at SS, $wires wires"
puts $out "# class slack_ps endpoints depth start end"
foreach {class patterns} $classes {
  if {[lindex $patterns 0] eq "between"} {
    set sources [get_cells [lindex $patterns 1]]
    set pins [get_pins -quiet [lindex $patterns 2]]
    if {![llength $sources] || ![llength $pins]} {
      error "classes: no start or end of $class"
    }
    set paths [find_timing_paths -from $sources -to $pins -path_delay max -sort_by_slack -group_path_count 1]
    set count [llength $pins]
  } elseif {[lindex $patterns 0] eq "from"} {
    set paths [find_timing_paths -from [get_ports [lrange $patterns 1 end]] -path_delay max -sort_by_slack -group_path_count 1]
    set count [llength [get_ports [lrange $patterns 1 end]]]
  } elseif {$class eq "xbar_outputs"} {
    set ports [get_ports $patterns -filter "direction == output"]
    set paths [find_timing_paths -to $ports -path_delay max -sort_by_slack -group_path_count 1]
    set count [llength $ports]
  } else {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
      error "classes: no endpoint of $class matches $patterns"
    }
    set paths [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1]
    set count [llength $pins]
  }
  set path [lindex $paths 0]
  set depth 0
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $out [format "%-13s %8.1f %6d %3d %s %s" $class [expr {[$path slack] * 1e12}] $count [expr {max(0, $depth - 1)}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# Report the worst path over all for reference
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $out [format "%-13s %8.1f %6s %3s %s %s" worst [expr {[$path slack] * 1e12}] - - \
  [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
close $out
puts [exec cat $build_dir/classes_$stage.txt]
