# Link clock stage of release 1.2

# Give the rate mux and the link test mux release 1.2's cells, places and orientations, and hold them there.
# The 64GFC duty-cycle share of the link root was measured on that stage, and the link clocks do not change.
set release_places flow/fcp1200/release12_places.txt

set block [ord::get_db_block]
set scale [expr {[$block getDbUnitsPerMicron]}]
set placed 0
foreach line [split [read [open $release_places]] "\n"] {
  switch [lindex $line 0] {
    units {
      set scale [expr {[$block getDbUnitsPerMicron] / double([lindex $line 1])}]
    }
    cell {
      lassign $line kind name master x y orient
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "link stage: $name of release 1.2 is not in this netlist"
        continue
      }

      # Take release 1.2's cell only where it has the same function, in another drive or threshold
      set own [[$inst getMaster] getName]
      if {[regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} $own {}] ne [regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} $master {}]} {
        puts "link stage: $name is $own here and $master in release 1.2, so it keeps its own cell and is placed"
        continue
      }
      if {$own ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      $inst setOrient [string map {FN MY FS MX N R0 S R180} $orient]
      $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "link stage: $placed cells placed as in release 1.2"
