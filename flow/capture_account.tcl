# Endpoints of scan capture against those of shift, by class, on the final layout
#
# Times shift and capture at SS and FF on the final extraction, each in the scenes of its own mode, and counts
# the setup and hold endpoints of each mode by class with their worst slack. An endpoint that capture times
# and shift does not is counted apart, since only those can need hold buffers that shift does not already
# call for. Writes FCP_ACCOUNT (text, one line per class and scene).

source flow/load.tcl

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

set final $::env(FCP_FINAL)
read_db $build_dir/$final.odb
set ::clock_tree_built 1
set account_modes {shift capture}
foreach mode $account_modes {
  set_mode $mode
  define_scene ${mode}_ss -mode $mode -liberty $slow_libs
  define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
source $platform_dir/setRC.tcl
read_spef $build_dir/$final.spef
foreach mode $account_modes {
  set_mode $mode
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Class of an endpoint pin or port
proc endpoint_class {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    return port
  }
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set pin [string range $name [expr {[string last / $name] + 1}] end]
  if {$inst eq "NULL"} {
    error "capture account: no instance for $name"
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  if {[string match SDF* $master]} {
    return "scan flop $pin"
  }
  if {![string match DFF* $master]} {
    return "clock gating check at $master $pin"
  }
  return "other flop $pin"
}

# Every endpoint of one scene and side, with its slack
proc scene_endpoints {scene side} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 1
  }
  set ends {}
  set in_table 0
  foreach line [split $text "\n"] {
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {[string trim $line] eq ""} {
      set in_table 0
      continue
    }
    if {!$in_table} {
      continue
    }
    if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> \
           pin required arrival slack]} {
      error "capture account: cannot read '$line' in $scene $side"
    }
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  if {![dict size $ends]} {
    error "capture account: no endpoint read for $scene $side"
  }
  return $ends
}

set out [open $::env(FCP_ACCOUNT) w]
foreach corner {ss ff} {
  foreach side {min max} {
    set shift_ends [scene_endpoints shift_$corner $side]
    set capture_ends [scene_endpoints capture_$corner $side]
    foreach {mode ends} [list shift $shift_ends capture $capture_ends] {
      set classes {}
      dict for {pin slack} $ends {
        set class [endpoint_class $pin]
        if {$mode eq "capture" && ![dict exists $shift_ends $pin]} {
          set class "$class, capture only"
        }
        if {![dict exists $classes $class]} {
          dict set classes $class [list 0 1e9 0]
        }
        lassign [dict get $classes $class] count worst below
        dict set classes $class [list [incr count] [expr {min($worst, $slack)}] \
          [expr {$below + ($slack < 0.0)}]]
      }
      foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count worst below
        puts $out [format "%s|%s|%s|%s|%d|%.1f|%d" $mode $corner [expr {$side eq "min" ? "hold" : "setup"}] \
          $class $count $worst $below]
      }
    }
  }
}
close $out
puts "capture account: [exec cat $::env(FCP_ACCOUNT)]"
