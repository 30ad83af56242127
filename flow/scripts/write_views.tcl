# Abstract views of a hardened block, one corner per session

# With several corners loaded, every timing model gets the slow corner's
# clock to output, which hides hold misses at the top. So each session reads
# one corner (XCHG_CORNER) and writes its Liberty view; the slow session also
# writes the LEF. Drivers are left out (XCHG_VIEW_SESSION), because the model
# would count the clock driver into every arc.
set corner $::env(XCHG_CORNER)
set stage $::env(XCHG_STAGE)
set views $::env(XCHG_VIEWS)
set design $::env(DESIGN_NAME)
set ::env(XCHG_VIEW_SESSION) 1
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(XCHG_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# The abstract's obstructions cover the whole outline on every layer that
# they name. The occupied layers are M1 to M6 from the floorplan on (rails
# and straps), but their extent follows the shapes, which reach the edges
# only once the block is routed. With the outline, the abstract that the
# clock tree stage gives (which the top starts from) is the routed block's,
# and the sign-off's macro check sees the same obstructions.
proc normalize_obstructions {lef} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $unit}] \
    [expr {double([$die yMin]) / $unit}] [expr {double([$die xMax]) / $unit}] \
    [expr {double([$die yMax]) / $unit}]]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set changed 0
  set out {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr changed
    }
    lappend out $line
  }
  if {$changed == 0} {
    utl::error FLW 983 "no obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Abstract: $changed obstruction rectangles set to the outline"
}

# The model holds the block's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${corner} -cell_name $design $views/${design}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  normalize_obstructions $views/$design.lef
}
