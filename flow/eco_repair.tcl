# ECO: timing repair on extracted parasitics

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/15_eco_route.odb

set block [ord::get_db_block]

# Read what the edit and the routing stage changed
set patch_cells {}
set patch_nets {}
foreach file {eco_edit.txt eco_route.txt} {
    set record [open $::env(FLOW_DIR)/$file]
    foreach line [split [read $record] \n] {
        switch -- [lindex $line 0] {
            added { dict set patch_cells [lindex $line 1] 1 }
            net { dict set patch_nets [lindex $line 1] 1 }
        }
    }
    close $record
}
foreach name [dict keys $patch_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
}

# Record each cell's master and place before repair
source flow/eco_common.tcl
set masters [record_cells $block]

# Extract the routed nets and time both modes at the slow and fast corners
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
source flow/extraction.tcl
extract_corners $::env(FLOW_DIR)/eco_repair
define_mode_scenes $scene_libraries 1
set_repair_and_routing
report_scenes {func_slow func_fast shift_slow shift_fast} 5

# Free the released cells and nets on the setup paths within the repair's margin
# Repair may then give such a cell a stronger master or buffer such a net; clock nets and the released design's own
# holds stay as they are. The margin covers the change in the parasitics of the nets that are routed again, and of
# their neighbours.
set setup_margin 0.1
set sized {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_*lgcp* $master] || \
                [string match sg13g2_IOPad* $master] || [string match RM_* $master]} {
            continue
        }
        dict set sized [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
                dict set patch_nets [$net getName] 1
            }
        }
    }
}
puts "released cells on setup paths within the margin: [dict size $sized]"

# Hold every other cell and net
set held [hold_others $block [dict merge $patch_cells $sized] $patch_nets]

# Repair, then legalize
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.03
legalize_changed $block $masters

# Route again the patch's nets and every net of a cell that repair added, sized or moved
# Repair may also take out a buffer of the patch and join its nets, so the patch's nets are routed again whole.
set record [open $::env(FLOW_DIR)/eco_repair.txt w]
puts $record [join [unroute_changed $block $masters $patch_nets] \n]
close $record
global_route -end_incremental
check_placement -verbose

# Release the holds before routing, so that the router may move neighbouring wires to make way
release_holds $held

# Fill the rows and route in detail
fill_rows
route_in_detail
fix_antennas $block $masters

write_db $::env(FLOW_DIR)/11_repaired.odb
