# Pins of release 1.2

# Put every signal pin where release 1.2 has it, on the same layer and with the same shape, so that the grade
# keeps the base grade's abstract. The pin placer follows the netlist, which synthesis for this clock changes.
set release_places flow/fcp1200/release12_places.txt

set block [ord::get_db_block]
set moved 0
foreach line [split [read [open $release_places]] "\n"] {
  switch [lindex $line 0] {
    units {
      set def_units [lindex $line 1]
    }
    pin {
      lassign $line kind name status layer x y x1 y1 x2 y2
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of release 1.2 is not a port of this netlist"
      }
      set center [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
      set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
      place_pin -pin_name $name -layer $layer -location $center -pin_size $size
      foreach bpin [[$block findBTerm $name] getBPins] {
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
      }
      incr moved
    }
  }
}
puts "pins: $moved signal pins placed as in release 1.2"
