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

# Edge straps at row ends
# Rows end at each SRAM's halo and at the core's west and east edges. Where the nearest strap of
# a net lies more than half a pitch inside such a row end, that net's rails ran up to 5 um to
# it, and the cells at the row ends took the block's worst drop. One more strap of that net
# stands 0.3 um inside the rows there.
set edge_strap_inset 0.3
set row_ends [list [list $core_margin 1] [list [expr {[[[ord::get_db_block] getCoreArea] xMax] / double($dbu)}] -1]]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend row_ends [list [expr {[$box xMin] / double($dbu) - $sram_halo}] -1]
    } else {
        lappend row_ends [list [expr {[$box xMax] / double($dbu) + $sram_halo}] 1]
    }
}
foreach row_end $row_ends {
    lassign $row_end edge side
    foreach net {VDD VSS} first [list $strap_offset [expr {$strap_offset + $strap_pitch / 2.0}]] {
        set phase [expr {fmod($side * ($core_margin + $first - $edge), $strap_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
        if {$phase <= $strap_pitch / 2.0} continue
        set center [expr {$edge + $side * ($edge_strap_inset + $strap_width / 2.0)}]
        add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
            -offset [format %.3f [expr {$center - $core_margin}]] -nets $net
        stage_log [format "edge strap %s at %.3f um, the regular strap %.3f um inside the row end at %.3f um" \
            $net $center $phase $edge]
    }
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
