# Top floorplan: DMA notch, slices and ping-pong macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]
set q [expr {$side / 2.0}]

# Slice size
set slices {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 811 "slice instance $name not found"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Outline check
# Every channel between slices, and between a slice and the die or notch edge, is 12 um at
# most. The south row holds S2 and S3 with a channel between them and one at each die edge, so
# 2Q = 2W + 3 x 12 um and Q = W + 18 um, 249.66 um for a slice of 231.66 x 116.91 um.
# config.mk sets the die by the same rule. The west arm then holds S1 on the top region, the
# S0-S1 channel and S0, which leaves Q - 2H - 12 um (3.84 um) at the north die edge and
# Q - W - 12 um = 6 um at the notch edge.
set channel 12.0
set north_gap [expr {$q - 2 * $slice_height - $channel}]
set east_gap [expr {$q - $slice_width - $channel}]
if {abs($q - $slice_width - 1.5 * $channel) > 0.01} {
  utl::error FLW 812 "die side [format %.3f $side] um does not match the slice width\
    [format %.3f $slice_width] um"
}
if {$north_gap < 0 || $north_gap > $channel} {
  utl::error FLW 813 "two slices of [format %.3f $slice_height] um do not fit the west arm with\
    12 um channels"
}
puts "Q [format %.3f $q] um, slice [format %.3f $slice_width] x [format %.3f $slice_height] um,\
  north gap [format %.3f $north_gap] um, notch gap [format %.3f $east_gap] um"

# DMA notch
# No cell, wire or grid shape of the block may enter the quadrant x > Q, y > Q. A hard
# placement blockage keeps cells out, and an obstruction on every metal layer keeps the
# router and pdngen out.
create_blockage -region [list $q $q $side $side]

# Each layer's obstruction edge that runs along its tracks is pulled back to the midpoint
# between two tracks. At x = Q the last M3 track lay 27 nm from the obstruction, far
# enough for the wire but not for the M2 pad of a via on it, which left one spacing marker
# (run top-drt-1). The outermost usable track now sits 1.5 pitches from the edge.
proc track_midpoint_below {grid direction limit} {
  set positions [lsort -integer [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]]
  set best ""
  foreach lower [lrange $positions 0 end-1] upper [lrange $positions 1 end] {
    set middle [expr {($lower + $upper) / 2}]
    if {$middle > $limit} {
      break
    }
    set best $middle
  }
  return $best
}

set notch [expr {round($q * $dbu)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set west $notch
  set south $notch
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL"} {
    set edge [track_midpoint_below $grid [$layer getDirection] $notch]
    if {$edge ne ""} {
      if {[$layer getDirection] eq "VERTICAL"} {
        set west $edge
      } else {
        set south $edge
      }
    }
  }
  create_obstruction -region [list [expr {$west / double($dbu)}] [expr {$south / double($dbu)}] $side $side] \
    -layer [$layer getName]
}

# The row cutter honours macros only, so the rows above y = Q are cut here. They end 1.08 um
# short of x = Q, the row halo that the macros get, which keeps cell pins and rails off the
# notch edge.
set notch_halo 1.08
set notch_x [expr {round(($q - $notch_halo) * $dbu)}]
set notch_y [expr {round($q * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  if {$row_y + [$site getHeight] <= $notch_y} {
    continue
  }
  set sites [expr {($notch_x - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
}

# Rows under the egress pins
# The egress pins stand on M5 from y = Q - 0.5 um to Q (pins.tcl), and the grid's M5 straps
# keep the kit's wide-metal spacing (72 nm) from them, so between the first and the last pin
# the straps end below the topmost rails of the east arm. In top-ir-routed-1 the VDD rail at
# y = 249.21 um had no M2-to-M5 via stack from x = 260 to 330 um, its cells drew their current
# along the rail, and VDD dropped 2.78% against the top's 1.6%. A rail is out of the straps'
# reach where its via's M5 shape (0.023 um above it) would come within 72 nm of a pin. The
# rows that such a rail feeds are cut over the pins' x range and 1 um beyond, so that no cell
# or tap stands on them there and the grid lays no rail there; a remaining piece shorter than
# 14 um, which would get no tap, goes too. (A placement blockage left the taps of those rows
# inside it, and detailed placement's check failed on them.)
set egress_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == $notch && [$box xMin] >= $notch} {
        lappend egress_boxes [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
}
if {[llength $egress_boxes] == 0} {
  utl::error FLW 815 "no egress pin on M5 along the notch edge (pins.tcl places them first)"
}
set pin_bottom [tcl::mathfunc::min {*}[lmap box $egress_boxes {lindex $box 1}]]
set cut_west [expr {[tcl::mathfunc::min {*}[lmap box $egress_boxes {lindex $box 0}]] - $dbu}]
set cut_east [expr {[tcl::mathfunc::max {*}[lmap box $egress_boxes {lindex $box 2}]] + $dbu}]
set reach [expr {$pin_bottom - round((0.023 + 0.072) * $dbu)}]
set shortest [expr {14 * $dbu}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut_west || [$box xMin] >= $cut_east || [$box yMin] >= $notch || [$box yMax] <= $reach} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_west - $row_x) / $site_width}]
  if {$west_sites * $site_width >= $shortest} {
    odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $west_sites $spacing
  }
  set east_x [expr {$row_x + $site_width * int(ceil(double($cut_east - $row_x) / $site_width))}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  if {$east_sites * $site_width >= $shortest} {
    odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient $direction $east_sites $spacing
  }
  incr cut_rows
}
if {$cut_rows == 0} {
  utl::error FLW 816 "no row under the egress pins"
}
puts "Egress rows: [llength $egress_boxes] pins from y = [format %.3f [expr {$pin_bottom / double($dbu)}]] um,\
  $cut_rows rows cut from x = [format %.3f [expr {$cut_west / double($dbu)}]] to\
  [format %.3f [expr {$cut_east / double($dbu)}]] um"

# Slices
# S0 and S1 stand in the west arm in R0 with their pins on the south edge at the east end.
# S2 (MX) and S3 (R180) form the south row with their pins on the north edge next to x = Q.
# S1 and S2 abut the top region, the band between the south row and y = Q.
set row_y $channel
set placements [list \
  u_slice0 $channel [expr {$q + $slice_height + $channel}] R0 \
  u_slice1 $channel $q R0 \
  u_slice2 $channel $row_y MX \
  u_slice3 [expr {$q + $channel / 2}] $row_y R180]
foreach {name x y orient} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# Ping-pong macros
# Bank b is macros 2b (low half) and 2b + 1 (high half). The two macros of a bank face each
# other across a 14 um channel that holds the bank's registers and the hold buffers on their
# inputs, and the banks stand back to back. The row starts 6 um east of x = Q under the egress
# pins and 8 um below the top region's north edge, and S3's link takes the band below it.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  utl::error FLW 814 "expected 4 fakeram_256x128 instances, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_channel 14.0
set ram_y [expr {$q - 8.0 - $ram_height}]
set x [expr {$q + 6.0}]
foreach name $rams orient {MY R0 MY R0} gap [list $ram_channel 0.0 $ram_channel 0.0] {
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $ram_width + $gap}]
}
