# Chain-end lockup latches of the top at the flip-flops' mean

# Each chain ends in a lockup latch that drives its scan_out port, so
# sign-off holds it to 5% of the period around the mean clock arrival. The
# tree builder hung them on leaves 51 ps after the mean at SS in run
# top-signoff-2 (729.9 against 678.8 ps). As in the slice, a latch more than
# 15 ps from the mean goes onto the nearest leaf net whose arrival is within
# 8 ps of it, or within 15 ps where no leaf is that close. A latch with no
# such leaf stays and is named, and sign-off's port skew check then shows
# it. port_mean and block come from the restitch.
set leaves {}
foreach window {8.0 15.0} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival - $port_mean) < $window} {
      lappend leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
    }
  }
  if {[llength $leaves]} {
    break
  }
}
puts [format "Lockup latches: %d leaf nets within %.0f ps of the mean %.1f ps" [llength $leaves] $window $port_mean]

set moved_latches 0
set left_latches 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_[0-9]+$} [$inst getName]]} {
    continue
  }
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival - $port_mean) <= 15.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "Lockup latches: %s at %s ps left, no leaf near the mean" [$inst getName] $arrival]
    incr left_latches
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved_latches
  puts [format "Lockup latches: %s from %.1f ps onto %s, %.0f um away" [$inst getName] $arrival [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "Lockup latches: $moved_latches moved, $left_latches left"
