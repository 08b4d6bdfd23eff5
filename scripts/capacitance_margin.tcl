# Setup and hold with the wire capacitance scaled

set_thread_count $::env(CHECK_THREADS)

# Read the views and the routed layout that sign-off timed
foreach library $::env(MARGIN_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(MARGIN_LEF) {
    read_lef $lef
}
read_def $::env(MARGIN_DEF)
set def_sha [lindex [exec sha256sum $::env(MARGIN_DEF)] 0]
puts "layout $::env(MARGIN_DEF) sha256 $def_sha"

# Check the layout against the DEF that sign-off's report names
# Sign-off's parasitics were extracted from its own copy of that DEF, so the two must be the same file.
set channel [open $::env(MARGIN_SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set key $::env(MARGIN_CONFIGURED_DEF)
if {![regexp "\"[string map {. \\.} $key]\": \"(\[0-9a-f\]{64})\"" $report -> signed_sha]} {
    puts "FAIL: $::env(MARGIN_SIGNOFF_REPORT) records no sha256 for $key"
    exit 1
}
if {$signed_sha ne $def_sha} {
    puts "FAIL: sign-off's report records $key with sha256 $signed_sha, not that of $::env(MARGIN_DEF)"
    exit 1
}
puts "sign-off's report records $key with the same sha256"

# Read the constraints as sign-off does
# The SDC leaves every clock ideal, and sign-off propagates them through the routed tree. An ideal clock drops the
# skew, the reconvergence credit and the tree's latency at the ports and clock gates, so that single paths move by
# up to 2.5 ns. Analysis type and check switches are the timer's defaults, and are set here as sign-off sets them.
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Scale the capacitance unit of a copy of the SPEF
# The SPEF is read after the SDC, so that the output loads reach the reduced net models.
source flow/extraction.tcl
set factor $::env(MARGIN_CAP_FACTOR)
scale_spef $::env(MARGIN_SPEF) $::env(MARGIN_SCALED_SPEF) $factor
read_spef $::env(MARGIN_SCALED_SPEF)

# Report the worst slacks and paths
puts "wire capacitance times $factor"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[info exists ::env(MARGIN_PATHS)] && $::env(MARGIN_PATHS) ne ""} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins} \
        -digits 3 > $::env(MARGIN_PATHS)
    puts "ten worst setup paths of each group in $::env(MARGIN_PATHS)"
}
set worst [worst_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
    puts "FAIL: no setup slack to judge ($worst)"
    exit 1
}
puts "setup slack [format %.3f $worst] ns with the wire capacitance times $factor, layout sha256 $def_sha"

# Compare the nominal figure with sign-off's own
# Where this run's base reads kinder than sign-off's, the difference is written down, and the run at the higher
# capacitance takes it off its own figure before the floor is judged.
if {[info exists ::env(MARGIN_BASE_OUT)] && $::env(MARGIN_BASE_OUT) ne ""} {
    set figure setup_slack_func_slow_1p08V_125C_ns
    if {![regexp "\"$figure\": (-?\[0-9.\]+(?:e-?\[0-9\]+)?)" $report -> signed]} {
        puts "FAIL: $::env(MARGIN_SIGNOFF_REPORT) has no figure $figure"
        exit 1
    }
    set kinder [expr {max(0.0, $worst - $signed)}]
    set channel [open $::env(MARGIN_BASE_OUT) w]
    puts $channel "kinder_ns $kinder"
    close $channel
    puts "sign-off's setup slack [format %.3f $signed] ns, this run [format %+.4f [expr {$worst - $signed}]] ns from it,\
        [format %.4f $kinder] ns kinder"
}

# Judge the setup slack where a floor is given, less the base's kinder share
if {[info exists ::env(MARGIN_SLACK_FLOOR)] && $::env(MARGIN_SLACK_FLOOR) ne ""} {
    set kinder 0.0
    if {[info exists ::env(MARGIN_BASE_IN)] && $::env(MARGIN_BASE_IN) ne ""} {
        if {[catch {open $::env(MARGIN_BASE_IN)} channel]} {
            puts "FAIL: no base comparison in $::env(MARGIN_BASE_IN)"
            exit 1
        }
        set fields [read $channel]
        close $channel
        if {![regexp {^kinder_ns ([0-9.eE+-]+)\s*$} $fields -> kinder] || ![string is double -strict $kinder]} {
            puts "FAIL: unreadable base comparison in $::env(MARGIN_BASE_IN): '$fields'"
            exit 1
        }
    }
    set judged [expr {$worst - $kinder}]
    if {$judged <= $::env(MARGIN_SLACK_FLOOR)} {
        puts "FAIL: setup slack [format %.3f $judged] ns with the wire capacitance times $factor\
            ([format %.3f $worst] ns less [format %.3f $kinder] ns), not above $::env(MARGIN_SLACK_FLOOR) ns"
        exit 1
    }
    puts "setup slack [format %.3f $judged] ns with the wire capacitance times $factor\
        ([format %.3f $worst] ns less [format %.3f $kinder] ns), above $::env(MARGIN_SLACK_FLOOR) ns"
}
