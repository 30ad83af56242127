# Top power grid

source [file join [file dirname [info script]] bump_sites.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails and straps stop at the slices, whose own M6 straps take their place, and at the notch
# obstruction. M5 pairs stand every 2.7 um, half the kit's pitch, and the first one lies just
# inside the rows of the channels at x = Q, 1.08 um east of S1 and S2. Those rails are under
# 10 um long, and at the kit's pitch each channel got a single pair, far from the clock buffers
# at the rails' ends (worst drop of run top-signoff-1 after the macro rails below).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set channel_rows [expr {[[[$block findInst u_slice1] getBBox] xMax] / double($dbu) + 1.08}]
set m5_pitch 2.7
set m5_offset [expr {fmod($channel_rows + 0.35 - $core_x, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper mesh
# M7 joins the slices' M6 pins and the M6 straps to the mesh, a VDD and a VSS strap in every
# 10.8 um, which leaves S0's link wires most of M7 across S1. M8 and M9 carry the current from
# the bumps. Their straps are 1.6 um wide at a pitch of 50/9 um for each net, so that every row
# and column of the bump array lies on a VDD strap centre, and the VSS straps beside it lie
# under the same 16 um pads. The 1.18 um between straps meets the 1.0 um spacing that the kit
# asks of wide M8 and M9.
set m7_pitch 10.8
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0 -starts_with POWER

set mesh_pitch [expr {$::bump_pitch / 9}]
set mesh_width 1.6
set vdd_centre [lindex [bump_sites VDD] 0]
foreach layer {M8 M9} origin [list $core_y $core_x] centre [lreverse $vdd_centre] {
  set offset [expr {$centre - $origin - $mesh_pitch * floor(($centre - $origin) / $mesh_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $offset -starts_with POWER
}

# Vias
# pdngen's default arrays break the V6 spacing rule and the GDS check of V8, so both get a
# cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
define_pdn_grid -name slice -macro -cells xchg_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Ping-pong macros
# The halo keeps the core grid's vias 2 um off the macros' sides only. Rows stop 1.08 um from a
# macro anyway, and a halo above and below also cut every via of the last rails along the
# abutting pair, which gave the worst drop of run top-signoff-1 (2.26% VDD).
define_pdn_grid -name ram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 0 2 0}
add_pdn_connect -grid ram -layers {M4 M5}
