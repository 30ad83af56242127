# Bad input for the held ECO route: a small change with one pin under a held patch

# Run through the flow's "run" target with the bad variant's RESULTS_DIR and
# XCHG_ECO_BASE naming the routed slice. Four nets lose their wires as if a
# change had touched them, and a patch of another net, held as special
# wiring on M1 to M3, covers one of their pins, so that no route can leave
# it without a short. The router does not flag metal that lies inside the
# pin itself, so the patch reaches up to M3 and 20 nm beyond the pin.
read_db $::env(XCHG_ECO_BASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Fill is placed again by the route step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}

set cleared {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set count [llength [$net getITerms]]
  if {$count < 2 || $count > 4} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  lappend cleared $net
  if {[llength $cleared] == 4} {
    break
  }
}

# Patch over the first net's first pin on M1
set patched ""
foreach iterm [[lindex $cleared 0] getITerms] {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "M1"} {
      set patched $iterm
      break
    }
  }
  if {$patched ne ""} {
    break
  }
}
if {$patched eq ""} {
  utl::error FLW 990 "no M1 pin on [[lindex $cleared 0] getName]"
}
set box [$patched getBBox]
set blocker [odb::dbNet_create $block eco_bad_blocker]
$blocker setSpecial
set patch [odb::dbSWire_create $blocker ROUTED]
# Both sides even, or odb refuses the box
set x1 [expr {[$box xMin] - 20}]
set y1 [expr {[$box yMin] - 20}]
set x2 [expr {[$box xMax] + 20 + ([$box xMax] - [$box xMin]) % 2}]
set y2 [expr {[$box yMax] + 20 + ([$box yMax] - [$box yMin]) % 2}]
foreach layer_name {M1 M2 M3} {
  if {[odb::dbSBox_create $patch [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE] eq "NULL"} {
    utl::error FLW 991 "no patch on $layer_name"
  }
}
puts "Bad input: [llength $cleared] nets cleared, a patch over [[$patched getInst] getName]/[[$patched getMTerm] getName]"

write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
