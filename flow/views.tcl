# Hand-off views of one mode at one corner

# Each mode and corner runs in a session of its own, so that no timing view takes another corner's
# clock-to-output times. The constraints are read without their driving cells, which the integrating level
# supplies, so that the timing models do not count the clock port's driver into every arc.
source flow/settings.tcl
set_thread_count $threads
set corner $::env(FCP_CORNER)
set mode $::env(FCP_MODE)
set final $::env(FCP_FINAL)
set tag [string toupper $corner]
set views $build_dir/views
set work $build_dir/views_work
file mkdir $views $work

set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_list {
  set vt_tag [string map {R RVT L LVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt_tag}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt_tag}_${tag}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt_tag}_${tag}_nldm_211120.lib.gz
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_db $build_dir/$final.odb
read_spef $build_dir/$final.spef
set ::clock_tree_built 1

# Read the mode without driving cells
rename set_driving_cell fcp_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename fcp_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name fcp_top_${mode}_$corner $views/fcp_top_${mode}_$corner.lib
puts "views: fcp_top_${mode}_$corner.lib written"

# The model generator follows no arc between two outputs of one cell (CON to SN of the full adders), so a
# setup or hold check reached through such an arc is missing from the model. Each check of the model is
# therefore timed again at its first table point, without port delays or clock uncertainty, and a check
# that the timer finds worse is swept over the table's slews and written with the worse of both values.
set model_file $views/fcp_top_${mode}_$corner.lib
set source [open $model_file r]
set lines [split [read $source] "\n"]
close $source

# Read the templates and the check tables
set templates {}
set kind ""
set tables {}
set pin ""
set template ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*lu_table_template\((\S+)\) \{} $line -> template]} {
    continue
  } elseif {$template ne "" && [regexp {^\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]+)} $line -> key value]} {
    dict set templates $template $key [string trim $value]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set template ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    set kind ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> kind]} {
  } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\) \{} $line -> edge table_template]} {
    set first [expr {$number + 1}]
    set last $first
    while {![string match {*);} [lindex $lines $last]]} {
      incr last
    }
    set rows [lmap row [lrange $lines $first $last] {split [string trim $row { values("\\);,}] ,}]
    dict set tables [list $pin $related $kind $edge] [list $table_template $first $last $rows]
  } elseif {[regexp {^\s*\}} $line] && $template ne ""} {
    set template ""
  }
}
foreach {name fields} $templates {
  if {[dict get $fields variable_1] ne "related_pin_transition" ||
      ([dict exists $fields variable_2] && [dict get $fields variable_2] ne "constrained_pin_transition")} {
    dict unset templates $name
  }
}
puts "views: [dict size $tables] check tables read back"

# Time every port against its clocks without port delays or clock uncertainty
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs {}
foreach object [all_inputs] {
  dict set inputs [get_full_name $object] $object
}
set delayed {}
foreach key [dict keys $tables] {
  lassign $key pin related
  if {[dict exists $delayed $pin $related]} {
    continue
  }
  set add [expr {[dict exists $delayed $pin] ? "-add_delay" : ""}]
  set_input_delay -clock [get_clocks $related] {*}$add 0 [dict get $inputs $pin]
  dict set delayed $pin $related 1
}

proc check_value {port related kind edge} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_path_delay] || [$end target_clk] eq "NULL" ||
        [get_name [$end target_clk]] ne $related} {
      continue
    }
    if {$kind eq "setup"} {
      return [expr {([$end target_clk_time] - [$end slack]) * 1e12}]
    }
    return [expr {(-[$end slack] - [$end target_clk_time]) * 1e12}]
  }
  return ""
}

# Sweep each check that the model gives too small
set corrected 0
dict for {key table} $tables {
  lassign $key pin related kind edge
  lassign $table table_template first last rows
  set port [dict get $inputs $pin]
  set timed [check_value $port $related $kind $edge]
  if {$timed eq "" || $timed <= [lindex $rows 0 0] + 0.01} {
    continue
  }
  if {![dict exists $templates $table_template]} {
    error "views: $kind table of $pin has template $table_template, which has no slew axes"
  }
  set clock_port [get_property [get_clocks $related] sources]
  set new_rows {}
  set row_index 0
  foreach clock_slew [split [dict get $templates $table_template index_1] ,] {
    set_input_transition $clock_slew $clock_port
    set new_row {}
    set column_index 0
    foreach data_slew [split [dict get $templates $table_template index_2] ,] {
      set_input_transition $data_slew $port
      set value [check_value $port $related $kind $edge]
      set model [lindex $rows $row_index $column_index]
      lappend new_row [format %.2f [expr {max($value, $model)}]]
      incr column_index
    }
    lappend new_rows $new_row
    incr row_index
  }
  set_input_transition 0 $clock_port
  set_input_transition 0 $port
  puts "views: $kind $edge of $pin against $related raised from [lindex $rows 0 0] to [lindex $new_rows 0 0] ps"
  set count [llength $new_rows]
  for {set row_index 0} {$row_index < $count} {incr row_index} {
    set text "\"[join [lindex $new_rows $row_index] ,]\""
    if {$row_index == 0} {
      set text "values($text"
    }
    append text [expr {$row_index == $count - 1 ? ");" : ",\\"}]
    lset lines [expr {$first + $row_index}] " $text"
  }
  incr corrected
}

# Write the corrected model
if {$corrected} {
  set target [open $model_file.new w]
  puts -nonewline $target [join $lines "\n"]
  close $target
  file rename -force $model_file.new $model_file
}
puts "views: $corrected check tables corrected"

# The layout views come from the slow session of the main mode
if {$corner ne "ss" || $mode ne $main_mode} {
  exit
}
set block [ord::get_db_block]

# Rename each net that carries a port's name without being that port's net. A buffered port leaves its old
# net so named inside the block, which the netlist would rename on its own and the parasitics would not, so
# that both would then give the port's name to different nets.
set renames {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set new_name net_[string map {[ _ ] _} $name]
  if {[$block findNet $new_name] ne "NULL"} {
    error "views: cannot rename net $name, $new_name is taken"
  }
  $net rename $new_name
  dict set renames $name $new_name
}
puts "views: [dict size $renames] nets renamed"

# Write the database, DEF and netlist
write_db $views/fcp_top.odb
write_def $views/fcp_top.def
write_verilog $views/fcp_top.v
puts "views: fcp_top.odb, fcp_top.def and fcp_top.v written"

# Copy the final parasitics under the new net names, once for each corner. The kit has one set of extraction
# rules, so the final extraction serves every corner.
set source [open $build_dir/$final.spef r]
set target [open $work/fcp_top.spef w]
set in_map 0
set mapped 0
while {[gets $source line] >= 0} {
  if {[string match {\*[A-Z]*} $line]} {
    set in_map [expr {$line eq "*NAME_MAP"}]
  } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $renames $name]} {
    set line "$index [dict get $renames $name]"
    incr mapped
  }
  puts $target $line
}
close $source
close $target
if {$mapped != [dict size $renames]} {
  error "views: $mapped of [dict size $renames] renamed nets found in the parasitics"
}
foreach spef_corner {ss tt ff} {
  file copy -force $work/fcp_top.spef $views/fcp_top_$spef_corner.spef
}
puts "views: fcp_top_ss.spef, fcp_top_tt.spef and fcp_top_ff.spef written"

# Write the abstract. Every layer with shapes is blocked over the whole block, which covers the keep-out on
# M1 to M5 and the routing up to M7. M9 holds only the supply pins, so its blockage is taken out, because
# it would cover the pins that the chip's grid lands on.
write_abstract_lef -bloat_occupied_layers $work/fcp_top.lef
set source [open $work/fcp_top.lef r]
set target [open $views/fcp_top.lef w]
set in_obstruction 0
set skip 0
set dropped 0
while {[gets $source line] >= 0} {
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $line eq "  END"} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer eq $supply_pin_layer}]
    incr dropped $skip
  }
  if {!$skip} {
    puts $target $line
  }
}
close $source
close $target
if {$dropped != 1} {
  error "views: the abstract has $dropped blockages on $supply_pin_layer, not one"
}
puts "views: fcp_top.lef written"
