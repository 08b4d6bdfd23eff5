# Floorplan and pad ring

source flow/settings.tcl

# Read the design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/${sram_master}.lef
source flow/liberty.tcl
read_verilog $::env(FLOW_DIR)/synth.v
link_design cuttyhunk
read_sdc constraints/func.sdc
if {[info exists ::env(FLOW_LAYOUT_PARTS)] && $::env(FLOW_LAYOUT_PARTS) ne ""} {
    source $::env(FLOW_LAYOUT_PARTS)
}

# Size the die and the core
set core_top [expr {$die_size - $core_margin}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin $core_top $core_top]

# Lay tracks on the cells' grid
# The kit's default tracks miss the 0.48 um site and 0.42 um row pitch, which slows routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Make the pad rows
make_fake_io_site -name cuttyhunk_corner_site -width $pad_length -height $pad_length
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site cuttyhunk_corner_site -offset $ring_offset

# Find the SRAM channels that the lane pads face
set core_box [[ord::get_db_block] getCoreArea]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
lassign [sram_rows $core_bottom] lower_1 upper_1 lower_2 upper_2
set channel_1 [expr {($lower_1 + $sram_height + $upper_1) / 2}]
set channel_2 [expr {($lower_2 + $sram_height + $upper_2) / 2}]

# Place one side's pads at their centres along the row
# place_pad takes the pad's lower edge along the row, so the centre is moved back by half a pad.
proc place_side {row pads} {
    foreach {name center} $pads {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "pad $name is not in the netlist"
        }
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        place_pad -row $row -location [expr {$center - $width / 2}] $name
    }
}

# Spread pads from a first centre at a fixed pitch
proc pad_run {first pitch names} {
    set pads {}
    foreach name $names {
        lappend pads $name $first
        set first [expr {$first + $pitch}]
    }
    return $pads
}

# Order the lane pads as the plan's pin table gives them
proc lane_pads {lane} {
    set names [list u_pad_rx${lane}_clk.u_cell u_pad_rx${lane}_frame.u_cell]
    foreach bit {3 2 1 0} {
        lappend names u_pad_rx${lane}_data_${bit}.u_cell
    }
    return $names
}

# West and east: lane pads centred on their SRAM channel, supplies between and around them
set pitch 90.0
foreach {row side first second} {IO_WEST west 0 1 IO_EAST east 2 3} {
    set start_1 [expr {$channel_1 - 2.5 * $pitch}]
    set start_2 [expr {$channel_2 - 2.5 * $pitch}]
    set pads [pad_run [expr {$start_1 - 3 * $pitch}] $pitch \
        [list u_pad_vdd_${side}_0 u_pad_vss_${side}_0 u_pad_iovdd_${side}_0]]
    lappend pads {*}[pad_run $start_1 $pitch [lane_pads $first]]
    lappend pads {*}[pad_run [expr {$start_1 + 6 * $pitch}] $pitch [list u_pad_iovss_${side}_0 u_pad_vdd_${side}_1]]
    lappend pads {*}[pad_run [expr {$start_2 - $pitch}] $pitch [list u_pad_vss_${side}_1]]
    lappend pads {*}[pad_run $start_2 $pitch [lane_pads $second]]
    lappend pads {*}[pad_run [expr {$start_2 + 6 * $pitch}] $pitch [list u_pad_iovdd_${side}_1 u_pad_iovss_${side}_1]]
    place_side $row $pads
}

# North: the output link in the middle, supplies on both sides
set north [list u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_iovdd_north_0 u_pad_iovss_north_0 \
    u_pad_tx_clk.u_cell u_pad_tx_valid.u_cell]
foreach bit {7 6 5 4 3 2 1 0} {
    lappend north u_pad_tx_data_${bit}.u_cell
}
lappend north u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_iovdd_north_1 u_pad_iovss_north_1
set pitch 100.0
place_side IO_NORTH [pad_run [expr {$die_size / 2 - ([llength $north] - 1) * $pitch / 2}] $pitch $north]

# South: core_clk next to the southwest corner, then control, SPI and test pins
set south [list u_pad_core_clk.u_cell u_pad_rst_n.u_cell u_pad_stop.u_cell \
    u_pad_vdd_south_0 u_pad_vss_south_0 \
    u_pad_spi_sck.u_cell u_pad_spi_cs_n.u_cell u_pad_spi_mosi.u_cell u_pad_spi_miso.u_cell \
    u_pad_iovdd_south_0 u_pad_iovss_south_0 \
    u_pad_test_mode.u_cell u_pad_scan_en.u_cell \
    u_pad_vdd_south_1 u_pad_vss_south_1 \
    u_pad_scan_in_1.u_cell u_pad_scan_in_0.u_cell u_pad_scan_out_1.u_cell u_pad_scan_out_0.u_cell \
    u_pad_iovdd_south_1 u_pad_iovss_south_1]
set pitch 94.0
set first [expr {$ring_offset + $pad_length + 50.0}]
place_side IO_SOUTH [pad_run $first $pitch $south]

# Join the pads' own supply rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Close the ring
# Supply pads never abut another pad: every gap gets I/O filler, so the ring's rails run through.
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

write_db $::env(FLOW_DIR)/2_floorplan.odb
