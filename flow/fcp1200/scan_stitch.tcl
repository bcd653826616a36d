# Scan stitching by location, 1,200 MHz grade

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the domain of each scan flop by the clock that reaches it in the main mode
set domain_of {}
foreach {domain clock} $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [get_full_name $cell] $domain
  }
}
# The database escapes brackets in flattened names, the timer does not
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [timer_name $inst]
  if {![dict exists $domain_of $name]} {
    error "scan flop $name has no clock of a scan domain"
  }
  dict lappend members [dict get $domain_of $name] $inst
}

# Share the chain ports out between the domains, each chain at most scan_chain_max flops
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set chain_count {}
set needed 0
dict for {domain insts} $members {
  set least [expr {([llength $insts] + $scan_chain_max - 1) / $scan_chain_max}]
  dict set chain_count $domain $least
  incr needed $least
}
if {$needed > [llength $ports]} {
  error "scan needs $needed chains of at most $scan_chain_max flops, and the top has [llength $ports]"
}
for {set spare [expr {[llength $ports] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_load 0
  dict for {domain insts} $members {
    set load [expr {[llength $insts] / double([dict get $chain_count $domain])}]
    if {$load > $longest_load} {
      set longest $domain
      set longest_load $load
    }
  }
  dict incr chain_count $longest
}

proc inst_x {inst} {
  [$inst getBBox] xMin
}

# A first synchronizer stage takes its data from a pin or from a flop of another domain, straight or through
# buffers and inverters. The scan flops have only QN, so synthesis puts an inverter between a flop and the
# synchronizer that it feeds.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  set own [dict get $domain_of [timer_name $inst]]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set name [timer_name $driver]
      return [expr {![dict exists $domain_of $name] || [dict get $domain_of $name] ne $own}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc signal_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a tie and its buffers once they drive nothing
proc sweep_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Cut each domain into vertical strips of equal count, then order each strip in rows that alternate
set band [expr {round(5.0 * $dbu)}]
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain domain length scan_out_inverted"
set next_port 0
foreach domain [lsort [dict keys $members]] {
  set insts [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $members $domain]]
  set chains [dict get $chain_count $domain]
  set size [expr {([llength $insts] + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $insts [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed {}
    foreach inst $strip {
      set box [$inst getBBox]
      set row [expr {-([$box yMin] / $band)}]
      set x [$box xMin]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
      expr {[lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
      lappend order [lindex $item 2]
    }

    # Keep a first synchronizer stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set tail $last} {$tail >= 0 && [first_stage [lindex $order $tail] $domain_of]} {incr tail -1} {}
    if {$tail < 0} {
      error "scan chain of $domain holds only first synchronizer stages"
    }
    if {$tail != $last} {
      set moved [lindex $order $tail]
      set order [concat [lreplace $order $tail $tail] [list $moved]]
    }

    # Stitch QN to SI, from scan_in to scan_out
    set port [lindex $ports $next_port]
    incr next_port
    set source [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$port\]"]
      [$block findBTerm "scan_in\[$port\]"] connect $source
    }
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [signal_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $source
    if {$old ne "NULL"} {
      sweep_driver $old
    }
    set inverted [expr {[llength $order] % 2}]
    puts $report "$port $domain [llength $order] $inverted"
    puts "scan chain $port: $domain, [llength $order] flops, scan_out [expr {$inverted ? {inverted} : {true}}]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
