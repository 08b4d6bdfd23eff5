# ECO: repair and routing of the changed nets

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/14_eco_place.odb

set block [ord::get_db_block]
source flow/eco_common.tcl
set start_cells [record_cells $block]

# Read the nets whose pins the edit changed
set changed {}
set record [open $::env(FLOW_DIR)/eco_edit.txt]
foreach line [split [read $record] \n] {
    if {[lindex $line 0] eq "net"} {
        dict set changed [lindex $line 1] 1
    }
}
close $record

# Time both modes at the slow and fast corners
source flow/scenes.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    dict for {corner libraries} $scene_libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
}
set_mode func

# Hold every cell and net that the patch did not touch
# Repair may then size and buffer only the patch, so the released cells keep their masters and places.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch] && ![string match FILLER_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "holding [llength $held_cells] cells and [llength $held_nets] nets"

# Route the changed nets globally, beside the released routes
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
remove_fillers
global_route -start_incremental
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion.rpt
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

# Repair slews, timing and antennas on the patch
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.03
repair_antennas sg13g2_antennanp -ratio_margin 20
legalize_changed $block $start_cells
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Release the holds before routing, so that the router may move neighbouring wires to make way, and later stages
# see the released design's own marks alone
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Fill the rows and route in detail
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
route_in_detail

# Give the nets that still break an antenna rule a diode, and route them again
if {[check_antennas] != 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 20
    legalize_changed $block $start_cells
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_in_detail
}
check_antennas -report_file $::env(FLOW_DIR)/antenna.rpt

# Record the cells that repair and antenna fixing added
set record [open $::env(FLOW_DIR)/eco_route.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        puts $record "added [$inst getName]"
    }
}
close $record

write_db $::env(FLOW_DIR)/15_eco_route.odb
