# lane_quad power grid, M1 to M6

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, M5 straps over the lanes and the SRAMs alike, M6 straps that are
# also the block's supply pins for the top's M7 straps to land on. The first VDD strap stands a
# quarter pitch into the core, so that the pin edges that the floorplan puts on whole half
# pitches fall midway between straps.
set strap_width 0.120
set strap_spacing [format %.3f [expr {$strap_pitch / 2.0 - $strap_width}]]
set strap_offset [format %.3f [expr {$strap_pitch / 4.0}]]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -starts_with POWER

# Edge straps beside the SRAM pin edges
# The strap 1.344 um outside each pin edge lies over the halo, where no rails run, so that net's
# rails ended up to 4.7 um from their next strap, and the clock buffers at those row ends took the
# block's worst drop. One more strap of that net stands 0.3 um inside the rows.
set edge_strap_inset 0.3
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set pin_edge [expr {[$box xMin] / double($dbu)}]
        set side -1
    } else {
        set pin_edge [expr {[$box xMax] / double($dbu)}]
        set side 1
    }
    set halo_strap [expr {$pin_edge + $side * $strap_pitch / 4.0}]
    set steps [expr {($halo_strap - $core_margin - $strap_offset) / ($strap_pitch / 2.0)}]
    if {abs($steps - round($steps)) > 0.01} {
        error "pdn: the pin edge of [$inst getName] at $pin_edge um is not midway between two straps"
    }
    set net [expr {round($steps) % 2 == 0 ? "VDD" : "VSS"}]
    set center [expr {$pin_edge + $side * ($sram_halo + $edge_strap_inset + $strap_width / 2.0)}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
        -offset [format %.3f [expr {$center - $core_margin}]] -nets $net
    stage_log [format "edge strap %s at %.3f um beside %s" $net $center [$inst getName]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# SRAM grid: the M5 straps over each SRAM reach its M4 supply stripes by single vias. A macro grid
# cuts the core grid around its SRAM, so it is built in a second pass on the finished core grid.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name core_built
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
