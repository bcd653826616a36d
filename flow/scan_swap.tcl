# Scan flop swap

set block [ord::get_db_block]

# Leave the reset synchronizers and the rate mux alone: every module that holds an asynchronous flop
set held_prefixes {}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend held_prefixes [string range [$inst getName] 0 [string last . [$inst getName]]]
  }
}
set held_prefixes [lsort -unique $held_prefixes]
puts "scan swap: flops under [join $held_prefixes { }] stay off the chains"

proc held_by {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each plain DFFHQN flop by the SDFH of its drive and threshold, with its enable on scan_en. SDFH has
# QN only, like DFFHQN, so the function stays and each shift stage inverts.
set db [ord::get_db]
set swapped 0
set held 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[held_by $name $held_prefixes]} {
    incr held
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # Note the connections, then replace the cell under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $held held"
