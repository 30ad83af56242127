# M7 tracks beside a slice's east and west edges that no via can leave

# The slice's abstract obstructs M1 to M6 over its whole outline, and the
# obstruction is a wide shape, so an M6 shape must keep 72 nm from it
# (the M6 spacing table of the kit's technology LEF). The top routes up to
# M7, which the slice leaves free. An M7 wire on a track just outside the
# slice's east or west edge is legal, but the M6 pad of a via off it (54 nm
# wide, centred on the track) is not: on the track 68 nm east of S1's edge
# the pad lay 41 nm from the obstruction. In top-eco-17 a net that ran on
# that track and had to leave it twice beside S1 held one M6 spacing marker
# for 33 passes, and two after a round on that net alone. So every M7 track
# outside a slice's vertical edge whose via pad can't clear the obstruction
# gets a thin obstruction along the slice's height (and 0.1 um beyond), and
# the router leaves such tracks alone there. Tracks over the slice keep
# their use: the router already sees the obstruction under them.
proc xchg_block_slice_edge_tracks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$m7 eq "NULL" || $grid eq "NULL"} {
    utl::error FLW 986 "slice edge tracks: no M7 track grid"
  }
  # M6 pad half width of the M6-M7 via and the M6 spacing to a wide shape
  set via [$tech findVia VIA67]
  if {$via eq "NULL"} {
    utl::error FLW 987 "slice edge tracks: no via VIA67"
  }
  set pad_half ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      set pad_half [expr {([$box xMax] - [$box xMin]) / 2}]
    }
  }
  if {$pad_half eq ""} {
    utl::error FLW 988 "slice edge tracks: VIA67 has no M6 shape"
  }
  set reach [expr {$pad_half + round(0.072 * $unit)}]
  set half_width [expr {round(0.004 * $unit)}]
  set beyond [expr {round(0.1 * $unit)}]
  set tracks [$grid getGridX]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set count 0
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 989 "slice edge tracks: no instance $name"
    }
    set box [$inst getBBox]
    set y1 [expr {[$box yMin] - $beyond}]
    set y2 [expr {[$box yMax] + $beyond}]
    foreach track $tracks {
      set east [expr {$track - [$box xMax]}]
      set west [expr {[$box xMin] - $track}]
      if {($east > 0 && $east < $reach) || ($west > 0 && $west < $reach)} {
        set rect [list [expr {$track - $half_width}] $y1 [expr {$track + $half_width}] $y2]
        if {![dict exists $existing $rect]} {
          odb::dbObstruction_create $block $m7 {*}$rect
          dict set existing $rect 1
        }
        incr count
        puts "Slice edge tracks: M7 track at [format %.3f [expr {$track / double($unit)}]] um beside $name held"
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 990 "slice edge tracks: no track beside any slice edge"
  }
}
xchg_block_slice_edge_tracks
