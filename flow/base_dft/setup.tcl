# base_dft layout settings

set block base_dft
set_thread_count 4

source flow/common/stage.tcl
source flow/common/reference.tcl
source flow/common/platform.tcl

# Read the top's macros and the partition's abstract
# The fail log lies turned, which leaves its 24 nm M4 pins no entry along the tracks. The routing
# stages replace the router's landing on each pin with a stub via of the design's own, so the
# kit's LEF is read as it stands.
source flow/base_dft/macro_pins.tcl
read_lef $platform_dir/lef/fakeram7_2048x39.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef views/rfuse_64x16.lef
read_lef $::env(QUAD_LEF)
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty views/rfuse_64x16_ss.lib
if {[info exists ::env(QUAD_LIB_SS)]} {
    read_liberty $::env(QUAD_LIB_SS)
}

# Floorplan
# The die is built up from the partition's outline: four partitions and the spine in a row,
# with a channel between neighbours and a strip of port cells along the north and south edges.
# A strip is a whole number of 2.16 um steps, on both the row and the M4 track grids, so the
# partitions' side pins land on the top's tracks.
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.54
set channel_width 9.72
set strip_height 8.64
set macro_halo 1.08

# A channel at each end of the die holds the tie cells of the outer partitions' unused link
# inputs, whose pins face the die edge and can be reached only from there
set end_channel_width 2.16

set quad_master lane_quad
set fail_log_master fakeram7_2048x39
set remap_master fakeram_256x64
set fuse_master rfuse_64x16

# Orientations that each block may take. The remap SRAM and the fuse array stand upright, R0 with
# their pins on the west edge or MY with them on the east edge, and are entered along their M4
# tracks. The fail log is too long to stand in the die and lies turned, pins south.
set macro_orientations {
    {u_quad* MY} {u_quad* R0}
    {u_fail_log.* R90}
    {u_spare_allocator.* R0} {u_spare_allocator.* MY}
    {u_fuse_array R0} {u_fuse_array MY}
}

# Pins
set lane_layer M5
set side_layer M4
set pin_pitch 0.96

# Routing layers: signals to M7, M8 and M9 for the supply mesh only
set signal_layers M2-M7

# Power grid
# M5 straps come as a VDD and a VSS strap in every pitch, the first VDD strap's centre at the
# offset from the core's west edge.
set m5_width 0.120
set m5_pitch 5.4
set m5_offset 1.35

# M8 and M9 straps are at the widest that the rules allow (2.0 um) and at the least spacing
# for that width (1.0 um), VDD and VSS alternating.
set mesh_width 2.0
set mesh_pitch 6.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 5.4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bumps: a checkerboard of VDD and VSS on a 48 um pitch, centred on the die
set bump_pitch 48.0
set bump_pad 16.0
set supply_volts 0.63

# Net and centre {net x y} of each bump, VDD at the south-west one
proc bump_sites {} {
    global bump_pitch bump_pad
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set columns [expr {int(($width - $bump_pad) / $bump_pitch) + 1}]
    set rows [expr {int(($height - $bump_pad) / $bump_pitch) + 1}]
    set west [expr {round(($width - ($columns - 1) * $bump_pitch) / 2.0 * $dbu) / double($dbu)}]
    set south [expr {round(($height - ($rows - 1) * $bump_pitch) / 2.0 * $dbu) / double($dbu)}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$west + $column * $bump_pitch}] [expr {$south + $row * $bump_pitch}]]
        }
    }
    return $sites
}

# Placement
# Every lane and repair port has its own cell in the strip beside its partition pin. The lanes'
# inverters come from the RTL. Each repair pin gets a buffer, since it carries the port's own
# value, and of the SLVT buffers BUFx6f gave the shortest path at the first placement.
set repair_port_master BUFx6f_ASAP7_75t_SL
set lane_port_window 2.0
set spine_density 0.60

# Scan: the spine's own chains, stitched after global placement
set scan_enable_port scan_en
set scan_exclude {*sync*}
set spine_chains {16 17}
set lockup_master DLLx1_ASAP7_75t_R

# Clock tree and repair
# The hold margin covers the few ps that the top loses when it is timed flat with the partitions.
set clock_buffer BUFx12_ASAP7_75t_SL
set hold_margin 10

# Timing scenes ss and ff, with the macros' and the partition's views of each corner. The session
# has read the slow corner already, so the fast one is read beside it.
proc top_scenes {} {
    global lib_dir
    set macros [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x64.lib]
    foreach file [concat [lrange [corner_liberty_files FF] 0 end-1] views/rfuse_64x16_ff.lib $::env(QUAD_LIB_FF)] {
        read_liberty $file
    }
    define_scene ss -liberty [concat [corner_liberty_files SS] $macros views/rfuse_64x16_ss.lib $::env(QUAD_LIB_SS)]
    define_scene ff -liberty [concat [corner_liberty_files FF] $macros views/rfuse_64x16_ff.lib $::env(QUAD_LIB_FF)]
    stage_log "timing scenes ss and ff, partition views $::env(QUAD_LIB_SS) and $::env(QUAD_LIB_FF)"
}

# Markers in a report of the router's checker
proc marker_count {report} {
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
