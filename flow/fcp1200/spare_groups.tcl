# Spare cell groups: contents, free sites and placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group contents
set rvt_group {
  flop SDFHx1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
}
set fast_group {
  flop SDFHx1_ASAP7_75t_R
  nand2_lvt NAND2x1_ASAP7_75t_L
  nor2_lvt NOR2x1_ASAP7_75t_L
  aoi22_lvt AOI22x1_ASAP7_75t_L
  buf_lvt BUFx2_ASAP7_75t_L
  nand2_slvt NAND2x1_ASAP7_75t_SL
  nor2_slvt NOR2x1_ASAP7_75t_SL
  aoi22_slvt AOI22x1_ASAP7_75t_SL
  inv_slvt INVx2_ASAP7_75t_SL
  buf_slvt BUFx2_ASAP7_75t_SL
}
set tie_master TIELOx1_ASAP7_75t_R

# Check the masters against the kit and the flow's dont_use list
foreach {kind name} [concat $rvt_group $fast_group [list tie $tie_master]] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    error "spares: the kit has no $name"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      error "spares: $name is barred by the dont_use pattern $pattern"
    }
  }
}

# Collect the areas that no group may touch: macros with their halo, placement blockages and fence regions
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Remove the span from low to high out of a list of spans
proc cut_spans {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span start end
    if {$high <= $start || $low >= $end} {
      lappend kept $span
      continue
    }
    if {$low > $start} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

# Cut the rows into stretches clear of those areas, each with its row's place, orientation and sites
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout low_x low_y high_x high_y
    if {$low_y < [$box yMax] && $high_y > [$box yMin]} {
      set spans [cut_spans $spans $low_x $high_x]
    }
  }
  foreach span $spans {
    lappend stretches [list {*}$span [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$row getSpacing]]
  }
}

# Take the free sites nearest to the point x y for a cell of the given width, out of the stretches, so that
# no two spare cells overlap. Return the cell's place and orientation.
proc take_sites {width x y} {
  global stretches
  set best -1
  for {set index 0} {$index < [llength $stretches]} {incr index} {
    lassign [lindex $stretches $index] start end bottom top orient origin step
    set first [expr {$origin + int(ceil(($start - $origin) / double($step))) * $step}]
    set last [expr {$origin + int(floor(($end - $origin) / double($step))) * $step - $width}]
    if {$last < $first} {
      continue
    }
    set left [expr {$origin + round(($x - $width / 2.0 - $origin) / double($step)) * $step}]
    set left [expr {min(max($left, $first), $last)}]
    set distance [expr {abs($left + $width / 2.0 - $x) + abs(($bottom + $top) / 2.0 - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
      set best_left $left
    }
  }
  if {$best < 0} {
    error "spares: no room left for a cell near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] um"
  }
  lassign [lindex $stretches $best] start end bottom top orient origin step
  set pieces [lmap span [cut_spans [list [list $start $end]] $best_left [expr {$best_left + $width}]] {
    list {*}$span $bottom $top $orient $origin $step
  }]
  set stretches [lreplace $stretches $best $best {*}$pieces]
  list $best_left $bottom $orient
}

# Make a group around the point x y, each cell on the free sites nearest to the point, which keeps a group
# together in one row where there is room and stacks it in narrow channels. Return the box of the centres of
# its cells, tie cell left out.
proc place_group {contents x y} {
  global block tie_master group_count
  set db [ord::get_db]

  # Tie every input of the group low through its own tie cell, and leave every output open
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_g${group_count}_tie]
  set net [odb::dbNet_create $block spare_g${group_count}_tie_net]
  [$tie findITerm L] connect $net
  set insts {}
  set counts {}
  foreach {kind name} $contents {
    dict incr counts $kind
    set number [expr {[dict get $counts $kind] - 1}]
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_g${group_count}_${kind}_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend insts $inst
  }

  # Place the cells, the tie cell last. The flops stay free of dont_touch, because the clock tree builder
  # stops on a dont_touch flop even when its clock pin is tied.
  set xs {}
  set ys {}
  foreach inst [concat $insts [list $tie]] {
    set master [$inst getMaster]
    lassign [take_sites [$master getWidth] $x $y] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    if {![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    if {$inst ne $tie} {
      lappend xs [expr {$left + [$master getWidth] / 2.0}]
      lappend ys [expr {$bottom + [$master getHeight] / 2.0}]
    }
  }
  incr group_count
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Tell whether a point lies within reach of a group, along x plus y
proc near_group {x y boxes reach} {
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {max(0, $low_x - $x, $x - $high_x) + max(0, $low_y - $y, $y - $high_y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Lay a lattice over the core: alternate corners of a grid whose steps divide the core evenly and add up to
# no more than twice the reach. Every point of the core then lies within reach of a lattice point along x
# plus y, as with a full grid of that reach, at half the number of points. Points on a keep-out are left out,
# for the fill below.
set core [$block getCoreArea]
proc lattice {reach} {
  global dbu core keepouts
  set rows [expr {int(ceil([$core dy] / ($reach * $dbu)))}]
  set step_y [expr {[$core dy] / double($rows)}]
  set columns [expr {int(ceil([$core dx] / (2 * $reach * $dbu - $step_y)))}]
  set step_x [expr {[$core dx] / double($columns)}]
  puts [format "spares: lattice of %.2f x %.2f um for a reach of %g um" [expr {$step_x / $dbu}] \
    [expr {$step_y / $dbu}] $reach]
  set points {}
  for {set j 0} {$j <= $rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
      set x [expr {[$core xMin] + $i * $step_x}]
      set y [expr {[$core yMin] + $j * $step_y}]
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout low_x low_y high_x high_y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
          set clear 0
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Add a group at each point, in row order, that lies beyond reach of every group so far
proc fill_groups {points contents reach boxes_name} {
  upvar $boxes_name boxes
  set added 0
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign $point x y
    if {![near_group $x $y $boxes $reach]} {
      lappend boxes [place_group $contents $x $y]
      incr added
    }
  }
  return $added
}

# Keep every cell within 24 um of a group and every cone register within 9.5 um of a group with LVT and
# SLVT gates. The limits are 25 and 10 um, and the rest is room for the moves of legalization and repair.
set spare_reach 24.0
set fast_reach 9.5
