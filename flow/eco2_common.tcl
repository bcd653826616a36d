# ECO 2 helpers

# Read the start database with both corners in every mode, its extraction and the constraints
proc load_eco_start {odb spef} {
  set slow_libs {}
  set fast_libs {}
  foreach vt $::vt_list {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach corner {SS FF} {
      set files [list $::lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib \
        $::lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz]
      foreach group {AO OA SIMPLE} {
        lappend files $::lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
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
  foreach macro $::macros {
    lappend slow_libs $::lib_dir/$macro.lib
    lappend fast_libs $::lib_dir/$macro.lib
  }
  read_db $odb
  set ::clock_tree_built 1
  foreach mode $::modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
  }
  source $::platform_dir/setRC.tcl
  read_spef $spef
  foreach mode $::modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func64
  set_dont_use $::dont_use_cells
  foreach pattern $::kept_cells {
    set_dont_touch [get_cells $pattern]
  }
}

# Leaf nets of the core clock tree, which drive only sinks, each with its root net's name and its buffer's place
proc core_leaves {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![regexp {^(?:eco2_)?clknet_leaf_\d+_(\S+)$} $name -> root]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # Nets of the tree's last levels that drive further buffers are not leaves
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set buffers 1
        break
      }
    }
    if {$buffers} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves $name [list $root $x $y]
  }
  return $leaves
}

# Net on the input of a leaf's buffer
proc leaf_parent {name} {
  set buffer [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
  return [[[$buffer findITerm [input_pin $buffer]] getNet] getName]
}

# Total capacitance of a net at the slow corner, pins and wire, in fF
proc net_load {name} {
  with_output_to_variable text {report_net -scene func64_ss -digits 3 $name}
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "eco2: no capacitance of net $name"
  }
  if {$high eq ""} {
    set high $low
  }
  return $high
}

# Distance in DBU from a point to the nearest register on a net
proc nearest_sink {name x y} {
  set best 1e12
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sx sy
    set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
  }
  return $best
}

proc input_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      return [$mterm getName]
    }
  }
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

# Legalize the new and resized cells with every cell of the start locked
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
