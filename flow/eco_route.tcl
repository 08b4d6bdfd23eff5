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
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
define_mode_scenes $scene_libraries
set_repair_and_routing

# Hold every cell and net that the patch did not touch
set patch_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        dict set patch_cells [$inst getName] 1
    }
}
set held [hold_others $block $patch_cells $changed]

# Route the changed nets globally, beside the released routes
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
report_scenes {func_slow func_fast shift_slow shift_fast}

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
release_holds $held

# Fill the rows and route in detail
fill_rows
route_in_detail
fix_antennas $block $start_cells

# Record the cells that repair and antenna fixing added
set record [open $::env(FLOW_DIR)/eco_route.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
        puts $record "added [$inst getName]"
    }
}
close $record

write_db $::env(FLOW_DIR)/15_eco_route.odb
