# Timing with another cell Liberty

set_thread_count $::env(CHECK_THREADS)
set mode $::env(PROBE_MODE)
set corner $::env(PROBE_CORNER)
puts "probe: $mode mode at $corner"

# Check every input before reading
foreach file [concat $::env(PROBE_LIBERTY) $::env(PROBE_LEF) $::env(PROBE_DEF) $::env(PROBE_SPEF) $::env(PROBE_SDC)] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}

# Read the views and note the revision of each
foreach library $::env(PROBE_LIBERTY) {
    set channel [open $library]
    set revision unknown
    while {[gets $channel line] >= 0} {
        if {[regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $line -> revision]} {
            break
        }
    }
    close $channel
    puts "liberty $library revision $revision"
    read_liberty $library
}

# Read the routed layout that sign-off timed
foreach lef $::env(PROBE_LEF) {
    read_lef $lef
}
read_def $::env(PROBE_DEF)
puts "layout $::env(PROBE_DEF) sha256 [lindex [exec sha256sum $::env(PROBE_DEF)] 0]"

# Read the constraints as sign-off does, then its parasitics
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(PROBE_SPEF)

# Report the worst slacks and the five worst ends of each check
set channel [open $::env(PROBE_PATHS) w]
puts $channel "# Five worst setup and hold paths, $mode mode at $corner, written by scripts/liberty_probe.tcl"
close $channel
foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        puts "FAIL: no $check slack in $mode mode at $corner ($worst)"
        exit 1
    }
    puts "PROBE worst mode=$mode corner=$corner check=$check slack=[format %.3f $worst]"
    set rank 0
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
        if {[incr rank] > 5} {
            break
        }
        set pin [get_full_name [$end pin]]
        set start [get_full_name [get_property $end startpoint]]
        puts "PROBE path mode=$mode corner=$corner check=$check rank=$rank\
            slack=[format %.3f [get_property $end slack]] end=$pin start=$start"
        report_checks -path_delay $side -to [$end pin] -format full_clock_expanded -fields {slew cap input_pins} \
            -digits 3 >> $::env(PROBE_PATHS)
    }
}
puts "PROBE done"
