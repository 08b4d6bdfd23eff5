# Layout settings

# Kit
# The layout views (LEF, GDS, RC) are the OpenROAD platform's; the timing views are the kit's, named once in
# flow/views.txt.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
source [file join [file dirname [file normalize [info script]]] views.tcl]

# Die, pad ring and core, in um
set die_size 2755.0
set ring_offset 140.0
set pad_length 180.0
set core_margin 375.0

# Floorplan bands, in rows of 3.78 um from the core's south edge
# Rows face each other in pairs across a channel that holds the store logic of both.
set south_rows 87
set pair_rows 71
set second_pair_rows 320
set sram_edge_gap 40.0
set sram_halo 20.0

# Lower edges of the four SRAM rows, south to north, in um
proc sram_rows {core_bottom} {
    set row_height 3.78
    set first [expr {$core_bottom + $::south_rows * $row_height}]
    set second [expr {$core_bottom + $::second_pair_rows * $row_height}]
    set pair [expr {$::pair_rows * $row_height}]
    return [list $first [expr {$first + $pair}] $second [expr {$second + $pair}]]
}

# Routing layers
# Metal1 carries the cells' pins and rails, so signal routing starts on Metal2. Metal2 and Metal3 keep spare room in
# global routing for the detailed router, which then finishes in far fewer passes.
set signal_layers Metal2-TopMetal2
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}

# Tie cells and the repeaters of the scan enable tree drive at most as many pins as the kit's fanout limit allows
set tie_fanout 8
set fanout_tree_least 100

# Spare cells
# Clusters of one mix stand on a square grid over the standard-cell area and in one row along each store channel, and
# none in an SRAM halo or in a lane's capture region beside its pads.
set spare_pitch 200.0
set spare_clusters 86
set spare_reach 300.0
set spare_mix {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a22oi sg13g2_a22oi_1 inverter_0 sg13g2_inv_1 inverter_1 sg13g2_inv_1 buffer sg13g2_buf_1 buffer_strong sg13g2_buf_4 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbp_1}
set capture_region_depth 60.0
set capture_region_height 60.0

# Placement
# The standard cells cover about 44% of the rows left between the SRAMs, so the density target sets how far apart
# the placer spreads them. At 0.80 the routed wire came to 3.7 m against 4.4 m at 0.60, with fewer buffers on the
# long nets and no congestion left after global routing.
# The placed design is held 1.6 points below the routed figure of release 3.3 (52.35%), the growth that its layout
# measured from placement (50.71%) to routing.
set place_density 0.80
set utilization_target 52.0
set placed_utilization 50.7
set placed_utilization_tolerance 0.5

# Cells that placement and repair must not use
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Setup slack that repair keeps in hand at the slow corner
# The repair on extracted parasitics times the slow corner with a tenth more wire capacitance, for the coupling of
# the metal fill that extraction leaves out, and keeps 0.15 ns in hand there.
set route_setup_margin 0.3
set routed_setup_margin 0.15
set fill_capacitance_margin 1.1

# Scan
set scan_chains 2
set scan_flop_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
