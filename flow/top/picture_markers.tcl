# Picture of a region of a top database with the router's markers

# XCHG_DB names the database, XCHG_MARKERS the router's marker report,
# XCHG_AREA the region in um (x1 y1 x2 y2) and XCHG_PICTURE the file. The
# nets that the markers name are highlighted, and each marker gets a ruler
# across its box and a label with its layer. Drawn at 0.04 um a pixel with
# the signal wires on and the supply mesh off.
read_db $::env(XCHG_DB)
if {![file exists $::env(XCHG_MARKERS)]} {
  utl::error FLW 991 "no marker report $::env(XCHG_MARKERS)"
}
set block [ord::get_db_block]
set file [open $::env(XCHG_MARKERS)]
set nets {}
set count 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set nets $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    gui::add_ruler $x1 $y1 $x2 $y2
    gui::add_label $x2 $y2 $layer
    incr count
  }
}
close $file
if {$count == 0} {
  utl::error FLW 992 "no marker in $::env(XCHG_MARKERS)"
}
set color 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    gui::highlight_net $name [expr {$color % 8}]
    incr color
  }
}
puts "Markers: $count, nets highlighted: $color"
save_image -area $::env(XCHG_AREA) -resolution 0.04 \
  -display_option {Nets/Signal true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(XCHG_PICTURE)
