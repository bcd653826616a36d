# Checks of a placed stage

source flow/load.tcl
set mode $::env(FCP_MODE)
set stage $::env(FCP_STAGE)
read_db $build_dir/$stage.odb
read_mode $mode
set failures 0

# Check that every endpoint is constrained and every port has its delay
set report $build_dir/check_${stage}_$mode.txt
check_setup -verbose > $report
if {[file size $report] > 0} {
  puts "check $mode: check_setup is not clean, see $report"
  incr failures
} else {
  puts "check $mode: check_setup clean"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# Check that each macro lies in the core, on the grid, unturned and apart from the others
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "check: macro $name is not placed"
    incr failures
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name leaves the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "check: macro $name is turned by 90 degrees ([$inst getOrient])"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps $other"
      incr failures
    }
  }
  lappend boxes $name $box
}
puts "check: [expr {[llength $boxes] / 2}] macros looked at"

# Check that every supply pin is on its net and both nets are whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  puts "check: $loose supply pins are unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: supply $net is not whole: $message"
    incr failures
  }
}

if {$failures} {
  puts "check $stage $mode: $failures failures"
  exit 1
}
puts "check $stage $mode: passed"
