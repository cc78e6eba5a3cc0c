# lane_quad layout settings

set block lane_quad
set_thread_count 4

source flow/common/stage.tcl
source flow/common/reference.tcl
source flow/common/platform.tcl

# Floorplan
# Utilization counts standard cells, taps and buffers over the core less the SRAMs. Scan flops,
# taps and the repair and clock buffers of later stages are added to the netlist's area before
# the core is sized.
set target_utilization 0.56
set aspect_ratio 2.5

# The outline at RTL freeze, which that utilization gave in a 2.5:1 rectangle: a core of
# 218.7 x 87.48 um and a die of 19,464 um2. The die does not grow past it.
set frozen_rows 324
set frozen_sites 4050
set utilization_ceiling 0.59
set buffer_allowance 0.06
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Two rows between the die and core edges keep the outer rails and their vias inside the die
set core_margin 0.54

# SRAMs: four fail bitmaps, upright, each with its pin edge toward its own channel's lanes. R0
# puts the pins on the west edge and MY on the east edge. The macro is entered on M4 from beyond
# its pin edge alone, so it must never be turned.
set sram_master fakeram_256x128
set sram_halo 2.0
set sram_orientations {0 R0 1 MY 2 R0 3 MY}

# Lane pins keep 4 um from each SRAM pin edge, 2 um beyond its halo. The SRAM's signal nets leave
# the edge there on M4 and M5 and push the nearest crossings off their tracks.
set sram_escape 4.0

# Lanes: 384 TSV lanes and 384 PHY lanes, channel 0 at the west
set lane_count 384
set lane_layer M5
set side_layer M4

# Lane cells
# Each lane's input inverter stands at its pin and its gate 36 um inside the output edge, so that
# the wire between the pins is split between two strong inverters and the selects come from the
# middle of the core. Gates at 20 um left the lanes 1 ps slower in mission mode and the select
# paths 4 ps slower. Each kind of cell starts at its own row from the edge and takes a free site
# within the window of its pin's x, moving inwards where a row is full.
set lane_gate_depth 36.0
set gate_row [expr {round($lane_gate_depth / $row_height)}]
set lane_bands [list input 0 tap 1 output $gate_row join [expr {$gate_row + 1}] \
    own [expr {$gate_row + 3}] neighbour [expr {$gate_row + 3}] \
    keep [expr {$gate_row + 5}] shift [expr {$gate_row + 5}] test [expr {$gate_row + 5}]]
set lane_rows [expr {$gate_row + 16}]
set lane_window 2.5
set lane_long_layers M5-M6

# Reset synchronizers, fixed in the middle of the core, since their outputs reach the selects of
# every lane and the SRAM columns keep logic off a straight line between the channels
set middle_cells {u_*reset_sync.sync_stage*}

# Repair values 1% of the period at 20% of cell area, since the core has room to spare
set area_per_period 20

# Modes whose checks the repairs after the clock tree also meet. Wrapper access times the lanes on
# wrck and scan shift the resets as plain inputs, and the layout mode leaves the hold of both to
# its crossings.
set repair_modes {wrapper constraints/lane_quad/wrapper.sdc shift constraints/lane_quad/shift.sdc}

# Power grid: a VDD and a VSS M5 strap in every 5.376 um (112 M5 tracks), each SRAM pin edge
# midway between two of them
set strap_pitch 5.376

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_exclude {*sync*}

# Pins of the west and east edges
# Clocks and resets enter at the west edge near the south-west corner. Every pin of the west edge
# that continues through the partition has its twin at the same height on the east edge, so that
# abutted copies line up: lnk_up_X with lnk_dn_X, NAME_in with NAME_out, NAME with NAME_out,
# wbr_si with wbr_so and wbr_ret_out with wbr_ret_in. The position pins are west only.
set corner_pins {core_clk wrck core_rst_n wrstn}
set named_pairs {{wbr_si wbr_so} {wbr_ret_out wbr_ret_in} {test_mode test_mode_out} {scan_en scan_en_out}}
proc side_pins {} {
    global corner_pins named_pairs
    set west_only {}
    set pairs {}
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        if {[regexp {^(tsv|phy)_} $port] || $port in $corner_pins || $port in {VDD VSS}} continue
        set named [lsearch -inline -index 0 $named_pairs $port]
        if {$named ne ""} {
            lappend pairs $named
        } elseif {[lsearch -index 1 $named_pairs $port] >= 0} {
            continue
        } elseif {[regexp {^lnk_up_(.*)$} $port -> rest]} {
            lappend pairs [list $port lnk_dn_$rest]
        } elseif {[regexp {^(.*)_in(\[\d+\])?$} $port -> stem bit]} {
            lappend pairs [list $port ${stem}_out$bit]
        } elseif {[regexp {^quad_id} $port]} {
            lappend west_only $port
        } elseif {![regexp {^lnk_dn_|_out(\[\d+\])?$} $port]} {
            error "floorplan: port $port has no edge in this floorplan"
        }
    }
    list $pairs $west_only
}

# Edges and layers of the pins, for the checks
set pin_rules {
    {tsv_* north M5} {phy_* south M5}
    {core_clk west M4} {wrck west M4} {core_rst_n west M4} {wrstn west M4} {quad_id* west M4}
    {lnk_up_* west M4} {lnk_dn_* east M4}
    {wbr_si west M4} {wbr_ret_out west M4} {wbr_so east M4} {wbr_ret_in east M4}
    {wbr_*_in west M4} {wbr_*_out east M4}
    {test_mode west M4} {scan_en west M4} {scan_in* west M4}
    {test_mode_out east M4} {scan_en_out east M4} {scan_out* east M4}
}
