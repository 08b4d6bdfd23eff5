# Routing

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/10_cts.odb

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
    # Propagate the clocks under their own mode, or those of shift mode stay ideal
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep room for the SRAMs' input hold times, as in the clock tree stage
foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
}
set_mode func

# Set the layers and their share for global routing
# Metal2 and Metal3 keep spare room for the detailed router, which then finishes in far fewer passes.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# Route globally
global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slews, timing and antennas on the global routes
# Detailed routing makes some nets longer than their global routes, so a tenth of each slew and load limit is kept
# in hand here.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.03
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill the rows before detailed routing
# Decap cells break the kit's Metal1 spacing rule, so the rows take plain fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt

# Repair what extraction shows, with the router's own step where the make include names one
if {[info exists ::env(FLOW_POST_ROUTE)] && $::env(FLOW_POST_ROUTE) ne ""} {
    puts "repairing the routed design with $::env(FLOW_POST_ROUTE)"
    source $::env(FLOW_POST_ROUTE)
} else {
    puts "no repair of the routed design: FLOW_POST_ROUTE is not set"
}
# Give the nets that still break an antenna rule a diode, and route them again
if {[check_antennas] != 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt
}
check_antennas -report_file $::env(FLOW_DIR)/antenna.rpt

write_db $::env(FLOW_DIR)/11_route.odb
