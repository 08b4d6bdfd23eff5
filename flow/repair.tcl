# Repair on extracted parasitics, one step a process

# The stage runs one step in each process (FLOW_REPAIR_STEP = 1, 2, ...), because the timer has no command that
# unloads a scene or a parasitics file. A step that repairs writes 11_repair_N.odb and repair_state.txt for the next
# one, and the step that judges the last pass enough writes 11_repaired.odb.

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set step $::env(FLOW_REPAIR_STEP)
set flow_dir $::env(FLOW_DIR)
set most_passes 3
if {![string is integer -strict $step] || $step < 1 || $step > $most_passes + 1} {
    error "repair: FLOW_REPAIR_STEP must be 1 to [expr {$most_passes + 1}], not '$step'"
}
if {$step == 1} {
    read_db $flow_dir/11_route.odb
} else {
    read_db $flow_dir/11_repair_[expr {$step - 1}].odb
}

source flow/common.tcl
source flow/extraction.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extract the database as read and time both modes at the slow and fast corners
# The metal fill is not extracted, so the slow corner takes a tenth more wire capacitance here, and the repair keeps
# its margin against that.
extract_corners $flow_dir/repair_$step $fill_capacitance_margin
define_mode_scenes $scene_libraries 1
set_repair_and_routing
set scenes {func_slow func_fast shift_slow shift_fast}
set worst [worst_slack -max -scene func_slow]

# Show the worst setup paths, with each stage's slew and load
proc report_worst_paths {title} {
    puts "worst setup paths $title"
    report_checks -scenes func_slow -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3
}

# Judge the pass before
# The new wires differ from the estimates that the repair used, so the layout is extracted again and repaired once
# more while the worst setup slack stays short of the margin and still improves, or while any hold check fails.
file delete -force $flow_dir/11_repaired.odb
if {$step == 1} {
    report_scenes $scenes 5
    report_worst_paths "before the repair"
    set again 1
} else {
    set state [open $flow_dir/repair_state.txt]
    set fields [split [string trim [read $state]]]
    close $state
    if {[llength $fields] != 4 || [lindex $fields 0] ne "step" || [lindex $fields 1] != $step
        || [lindex $fields 2] ne "worst" || ![string is double -strict [lindex $fields 3]]} {
        error "repair: repair_state.txt does not hand step $step a worst slack: '$fields'"
    }
    set before [lindex $fields 3]
    set pass [expr {$step - 1}]
    puts "repair pass $pass: worst setup slack [format %.3f $before] to [format %.3f $worst] ns"
    set again [expr {$step <= $most_passes && (($worst < $routed_setup_margin - 0.02 && $worst > $before)
        || [worst_slack -min] < 0.0)}]
}
file delete -force $flow_dir/repair_state.txt

if {$again} {
    # Repair slews and loads, then setup and hold, on the extracted wires, and route the changes again
    # A slow edge on a long routed wire is the most sensitive to the coupling of the unextracted fill, so a fifth of
    # each slew and load limit is kept in hand.
    set pass $step
    set record [open $flow_dir/repair_changes.txt [expr {$pass == 1 ? "w" : "a"}]]
    set recorded [record_cells $block]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin 0.03
    legalize_changed $block $recorded
    set changes [unroute_changed $block $recorded]
    if {[llength $changes] > 0} {
        puts $record [join [lmap line $changes {list $pass {*}$line}] \n]
    }
    close $record
    puts "repair pass $pass: [llength [lsearch -all $changes added*]] cells added,\
        [llength [lsearch -all $changes resized*]] resized, [llength [lsearch -all $changes moved*]] moved,\
        [llength [lsearch -all $changes removed*]] removed, [llength [lsearch -all $changes net*]] nets to route again"
    global_route -end_incremental
    check_placement -verbose
    fill_rows
    route_in_detail
    fix_antennas $block $recorded

    write_db $flow_dir/11_repair_$pass.odb
    set state [open $flow_dir/repair_state.txt w]
    puts $state "step [expr {$pass + 1}] worst [format %.6f $worst]"
    close $state
} else {
    report_scenes $scenes 5
    report_worst_paths "after the repair"
    write_db $flow_dir/11_repaired.odb
}
