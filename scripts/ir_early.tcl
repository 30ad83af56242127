# Early static IR drop of the top grid, before placement

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
# Inputs
# SLICE_LEF and IR_EARLY_DIR can point at another abstract and report folder, and
# SLICE_LOGIC_MW and TOP_LOGIC_MW replace the logic power estimates below.
set slice_lef [setting SLICE_LEF [file join $root build slice views xchg_slice.lef]]
set out [setting IR_EARLY_DIR [file join $root build top ir_early]]
file mkdir $out

# Libraries
foreach lib [glob [file join $platform lib NLDM asap7sc7p5t_*_RVT_TT_nldm_*.lib*]] {
  read_liberty $lib
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $platform lef fakeram_256x128.lef]
read_lef $slice_lef

# Skeleton netlist
# Only the slices and the ping-pong macros are needed, under the names that synthesis gives.
set netlist [file join $out skeleton.v]
set file [open $netlist w]
puts $file "module xchg_top ();"
foreach index {0 1 2 3} {
  puts $file "  xchg_slice u_slice$index ();"
  puts $file "  fakeram_256x128 \\u_pp_mem_$index/u_macro  ();"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design xchg_top

# Outline
# The same rule as config.mk: Q = slice width + 18 um, and the rows stop 1.08 um (four rows)
# inside the die.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {[[[ord::get_db] findMaster xchg_slice] getWidth] / double($dbu)}]
set side [expr {2 * ($slice_width + 18.0)}]
set inset 1.08
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list $inset $inset [expr {$side - $inset}] [expr {$side - $inset}]] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
source [file join $root flow top floorplan.tcl]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# Grid
source [file join $root flow top pdn.tcl]
pdngen

# Resistances
# These are the kit's sheet (ohm a square) and cut (ohm a cut) resistances that sign-off uses.
# The kit states none for M8 and M9, and sign-off gives them the value of M7.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Load probes
# The solver ties all pin shapes of a hardened block to one node and draws the block's current
# there, which shorts a slice's M6 straps together and, with straps as wide as the slice, puts
# its current on its centre line. To spread a slice's current over its area instead, we copy its
# M6 pins into plain straps, and small probe cells sit on them every 2.7 um and share its power
# while the slice itself is left off the supply nets.
set lef [file join $out ir_probe.lef]
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $file "MACRO ir_probe_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY 0.064 ;"
  puts $file "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $file "        RECT 0.000 0.000 0.064 0.064 ;\n    END\n  END $net\nEND ir_probe_$net"
}
puts $file "END LIBRARY"
close $file
read_lef $lef

set block [ord::get_db_block]
set probe_step 2.7
set probes [dict create]
foreach slice [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xchg_slice"} continue
  set inst
}]] {
  foreach net {VDD VSS} {
    set master [[ord::get_db] findMaster ir_probe_$net]
    set count 0
    set strap [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach shape [[$slice findITerm $net] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M6"} {
        continue
      }
      odb::dbSBox_create $strap $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      set y [expr {([$rect yMin] + [$rect yMax]) / 2 - 32}]
      for {set x [expr {[$rect xMin] + round($probe_step * $dbu / 2)}]} {$x + 64 <= [$rect xMax]} \
        {set x [expr {$x + round($probe_step * $dbu)}]} {
        set probe [odb::dbInst_create $block $master "probe_[$slice getName]_${net}_$count"]
        $probe setLocation $x $y
        $probe setPlacementStatus FIRM
        [$probe findITerm $net] connect [$block findNet $net]
        dict lappend probes "[$slice getName] $net" [$probe getName]
        incr count
      }
    }
  }
}

# Loads
# A slice's macros draw 16 x 3.0 + 1.5 + 2 x 4.5 = 58.5 mW, and its logic about 50 mW, from a
# vectorless run of the placed slice at 10% toggle rate, until the workload's power replaces it.
# We give the top's logic 40 mW on the same footing and spread it evenly over the tap cells of
# the top region, the band between the south row and y = Q. Each ping-pong macro draws 4.0 mW.
set slice_macro_mw [expr {16 * 3.0 + 1.5 + 2 * 4.5}]
set slice_logic_mw [setting SLICE_LOGIC_MW 50.0]
set slice_mw [expr {$slice_macro_mw + $slice_logic_mw}]
set top_logic_mw [setting TOP_LOGIC_MW 40.0]
set ram_mw 4.0
set q [expr {$side / 2.0}]
set band_low [expr {[[[$block findInst u_slice2] getBBox] yMax] / double($dbu)}]
set taps {}
set rams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    lappend rams [$inst getName]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw * 1e-3}]
  } elseif {[string match TAPCELL* $master_name]} {
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    if {$y >= $band_low && $y < $q} {
      lappend taps [$inst getName]
    }
  }
}
foreach name $taps {
  set_pdnsim_inst_power -inst $name -power [expr {$top_logic_mw * 1e-3 / [llength $taps]}]
}
set total_mw [expr {4 * $slice_mw + 4 * $ram_mw + $top_logic_mw}]
puts "IR early: slices 4 x [format %.1f $slice_mw] mW, ping-pong 4 x $ram_mw mW,\
  top logic $top_logic_mw mW over [llength $taps] taps, total [format %.1f $total_mw] mW"

proc load_slices {model net} {
  set ::loaded [dict create]
  foreach name [concat $::taps $::rams] {
    dict set ::loaded $name 1
  }
  foreach {key names} $::probes {
    lassign $key slice probe_net
    if {$probe_net ne $net} {
      continue
    }
    set share [expr {$model eq "spread" ? $::slice_mw * 1e-3 / [llength $names] : 0.0}]
    foreach name $names {
      set_pdnsim_inst_power -inst $name -power $share
    }
    set whole [expr {$model eq "spread" ? 0.0 : $::slice_mw * 1e-3}]
    set_pdnsim_inst_power -inst $slice -power $whole
    if {$model eq "spread"} {
      [[$::block findInst $slice] findITerm $net] disconnect
    }
    foreach name [expr {$model eq "spread" ? $names : [list $slice]}] {
      dict set ::loaded $name 1
    }
  }
}

# Analysis
# Sign-off reads the drop at the typical corner, 0.7 V, at the instances' supply pins, fed only
# at the bump feed points. We run each net twice: with each slice's current drawn at its pins
# as sign-off draws a hardened block, and then spread over its area, which is the grid's own
# figure. The spread run takes the slice off the net, so it comes second.
set supply 0.7
# The top's share comes from its limits file, so it moves with them.
set limits [open [file join $::env(XCHG_ROOT) signoff xchg_top.limits.toml]]
set limit_pct ""
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
    set limit_pct $value
  }
}
close $limits
if {$limit_pct eq ""} {
  utl::error FLW 822 "no ir_drop_pct in the top's limits"
}
set grid_over 0
set report [open [file join $out ir_early.txt] w]
puts $report [format "loads: slices 4 x %.1f mW (macros %.1f), ping-pong 4 x %.1f mW, top logic %.1f mW,\
  total %.1f mW at %.2f V" $slice_mw $slice_macro_mw $ram_mw $top_logic_mw $total_mw $supply]
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set points [bump_feed_points $net M9]
  set vsrc [file join $out $net.vsrc]
  set file [open $vsrc w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, 0.1, %.3f" {*}$point $voltage]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $voltage

  foreach model {pins spread} {
    load_slices $model $net
    set csv [file join $out $net.$model.voltage.csv]
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $csv
    set worst 0.0
    set where ""
    set file [open $csv]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split [string map {\\ {}} $line] ,]
      if {![dict exists $::loaded [lindex $fields 0]]} {
        continue
      }
      set drop [expr {abs([lindex $fields end] - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set where [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
      }
    }
    close $file
    set pct [expr {100.0 * $worst / $supply}]
    set line [format "%s %-6s %d bumps, %d feed points, worst drop %.2f mV = %.3f%% at %s,\
      %s the top share of %.1f%%" $net $model [llength [bump_sites $net]] [llength $points] \
      [expr {1e3 * $worst}] $pct $where [expr {$pct <= $limit_pct ? "within" : "over"}] $limit_pct]
    puts "IR early $line"
    puts $report $line
    if {$model eq "spread" && $pct > $limit_pct} {
      set grid_over 1
    }
  }
}
close $report
write_db [file join $out ir_early.odb]
if {$grid_over} {
  utl::error FLW 821 "the top grid alone drops more than the top share of $limit_pct%"
}
