# Repair on extracted parasitics

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/11_route.odb

source flow/common.tcl
source flow/extraction.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extract the routed nets and time both modes at the slow and fast corners
# The metal fill is not extracted, so the slow corner takes a tenth more wire capacitance here, and the repair keeps
# its margin against that.
extract_corners $::env(FLOW_DIR)/repair $fill_capacitance_margin
define_mode_scenes $scene_libraries 1
set_repair_and_routing
set scenes {func_slow func_fast shift_slow shift_fast}
report_scenes $scenes 5

# Show the worst setup paths as routed, with each stage's slew and load
proc report_worst_paths {title} {
    puts "worst setup paths $title"
    report_checks -scenes func_slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3
}
report_worst_paths "before the repair"

# Repair slews and loads, then setup and hold, on the extracted wires, and route the changes again
# A slow edge on a long routed wire is the most sensitive to the coupling of the unextracted fill, so a fifth of each
# slew and load limit is kept in hand. The new wires differ from the estimates that the repair used, so the layout is
# extracted again and repaired once more while the worst setup slack stays short of the margin and still improves.
set record [open $::env(FLOW_DIR)/repair_changes.txt w]
set worst [worst_slack -max -scene func_slow]
for {set pass 1} {$pass <= 3} {incr pass} {
    set recorded [record_cells $block]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin 0.03
    legalize_changed $block $recorded
    set changes [unroute_changed $block $recorded]
    puts $record [join [lmap line $changes {list $pass {*}$line}] \n]
    puts "repair pass $pass: [llength [lsearch -all $changes added*]] cells added,\
        [llength [lsearch -all $changes resized*]] resized, [llength [lsearch -all $changes moved*]] moved,\
        [llength [lsearch -all $changes removed*]] removed, [llength [lsearch -all $changes net*]] nets to route again"
    global_route -end_incremental
    check_placement -verbose
    fill_rows
    route_in_detail
    fix_antennas $block $recorded

    extract_corners $::env(FLOW_DIR)/repaired $fill_capacitance_margin _$pass
    use_parasitics $scene_libraries _$pass
    set before $worst
    set worst [worst_slack -max -scene func_slow]
    puts "repair pass $pass: worst setup slack [format %.3f $before] to [format %.3f $worst] ns"
    if {$worst >= $routed_setup_margin - 0.02 || $worst <= $before} {
        break
    }
}
close $record
report_scenes $scenes 5
report_worst_paths "after the repair"

write_db $::env(FLOW_DIR)/11_repaired.odb
