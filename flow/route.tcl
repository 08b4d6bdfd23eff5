# Routing

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/10_cts.odb

# Time both modes at the slow and fast corners
source flow/common.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
define_mode_scenes $scene_libraries
set_repair_and_routing
set block [ord::get_db_block]

# Route globally
global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slews, timing and antennas on the global routes
# Detailed routing makes some nets longer than their global routes, so a tenth of each slew and load limit is kept
# in hand here. The make include names a script with the setup repair's options, which keep it to the failing paths.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set route_setup_options [tool_options FLOW_ROUTE_REPAIR route_setup_options]
repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options
repair_timing -hold -hold_margin 0.03

# Give back the slack beyond the margin as smaller cells
# Setup repair sizes up cells on paths that later keep slack, and downsizing them recovers area.
report_design_area
repair_timing -recover_power 100 -setup_margin $route_setup_margin
report_design_area
repair_timing -hold -hold_margin 0.03

repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_scenes {func_slow func_fast shift_slow shift_fast}

# Fill the rows and route in detail
fill_rows
route_in_detail
fix_antennas $block [record_cells $block]

write_db $::env(FLOW_DIR)/11_route.odb
