# Supply pins cut into pieces

# The M6 straps stay whole, but each strap's pin is cut into pieces of at
# most 10.8 um (two M7 pitches of the top's grid). The top's IR analysis
# takes every pin shape of the abstract as one node, so a full-width pin
# would gather a slice's current into one point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set piece [expr {round(10.8 * $dbu)}]
set cut 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      for {set x $x1} {$x < $x2} {incr x $piece} {
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $layer $x $y1 [expr {min($x + $piece, $x2)}] $y2
        $new_pin setPlacementStatus $status
        incr cut
      }
    }
  }
}
puts "Supply pins: $cut pieces of at most 10.8 um"
