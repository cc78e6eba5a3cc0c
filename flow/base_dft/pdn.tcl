# base_dft power grid, M1 to M9

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the mesh up with the bumps
# Every bump lies midway between a VDD and a VSS strap on both M8 and M9, so three straps of its
# own net pass under its pad, whichever net it carries. The bump pitch is a whole number of
# strap pitches, which keeps every bump in that phase. An offset places the first strap's centre
# line, counted from the core's corner.
lassign [lindex [bump_sites] 0] first_net first_x first_y
proc strap_offset {centre} {
    global mesh_pitch core_margin
    set offset [expr {$centre - $mesh_pitch / 4.0 - $core_margin}]
    expr {$offset - $mesh_pitch * floor($offset / $mesh_pitch)}
}
set m8_offset [strap_offset $first_y]
set m9_offset [strap_offset $first_x]

# Core grid
# Rails on M1 and M2, M5 and M6 straps in the strips, channels and spine, M7 straps over all of
# it, and the M8 and M9 mesh. The M9 straps are the design's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
    -starts_with POWER
set m7_offset 0.8
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partitions: dense M7 straps on their M6 supply pins
# A partition's whole current enters the top's grid at its M6 pins, and the worst drop of the top
# sat on those pins midway between the bump rows. The top routes no signal over a partition (its
# signals use the strips, channels and spine), so M7 there carries the supply alone: a VDD and a
# VSS strap in every 1.8 um, with a full via array at every crossing with the M6 pins and M8. At
# that pitch every core strap falls on a partition strap of its own net, so each partition gets a
# grid of its own, its offset set to the phase of the core straps over it.
set quad_m7_pitch [expr {$m7_pitch / 3.0}]
foreach inst [instances_of $quad_master 4] {
    set west [expr {[[$inst getBBox] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set phase [expr {$core_margin + $m7_offset - $west}]
    set phase [expr {$phase - $quad_m7_pitch * floor($phase / $quad_m7_pitch)}]
    define_pdn_grid -name [$inst getName] -voltage_domains CORE -macro -instances [$inst getName] -halo {0 0 0 0}
    add_pdn_stripe -grid [$inst getName] -layer M7 -width $m7_width -pitch $quad_m7_pitch -offset $phase \
        -starts_with POWER
    add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid [$inst getName] -layers {M7 M8}
}

# Fail log: turned 90 degrees, its M4 supply stripes run north-south under the M6 straps, which
# reach them by stacked vias
define_pdn_grid -name fail_log -voltage_domains CORE -macro -cells $fail_log_master -halo {0 0 0 0}
add_pdn_connect -grid fail_log -layers {M4 M6}

pdngen

# Check that each upright pin edge lies midway between two M5 straps
foreach inst [list $fuse $remap] {
    set box [$inst getBBox]
    set pin_edge [microns [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]]
    set steps [expr {($pin_edge - $core_margin - $m5_offset - $m5_pitch / 4.0) / ($m5_pitch / 2.0)}]
    if {abs($steps - round($steps)) > 0.01} {
        error "pdn: the pin edge of [$inst getName] at $pin_edge um is not midway between two M5 straps"
    }
}

# Upright macros: the M5 straps over each reach its M4 supply stripes by single vias. A macro grid
# cuts the core grid around its macro, so it is built in a second pass on the finished core grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name core_built
define_pdn_grid -name upright -voltage_domains CORE -macro -cells [list $remap_master $fuse_master] -halo {0 0 0 0}
add_pdn_connect -grid upright -layers {M4 M5}
pdngen
