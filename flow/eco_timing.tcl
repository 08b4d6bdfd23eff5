# ECO: timing of both modes at the three corners

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/12_final.odb

# Read the views of each corner
source flow/eco_common.tcl
set scene_libraries [read_corner_libraries {slow typical fast}]

# Read the parasitics that the final stage extracted and scaled for each corner
foreach corner {slow typical fast} {
    read_spef -name $corner $::env(FLOW_DIR)/final_$corner.spef
}
define_mode_scenes $scene_libraries 1

# Report each scene's worst paths and slack
# Slew and load limits are listed below for reading; sign-off's electrical check judges them, with the board-facing
# pad pins that its configuration names.
set report [open $::env(FLOW_DIR)/timing.txt w]
set misses {}
foreach mode {func shift} {
    foreach corner {slow typical fast} {
        set scene ${mode}_$corner
        report_checks -scenes $scene -path_delay min_max -format end -group_path_count 5
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        puts $report [format "%-14s setup %7.3f  hold %7.3f" $scene $setup $hold]
        if {$setup < 0 || $hold < 0} {
            lappend misses "$scene slack"
        }
    }
}
report_check_types -max_slew -max_capacitance -violators
close $report

# Fail on any miss
set file [open $::env(FLOW_DIR)/timing.txt]
puts [read $file]
close $file
if {[llength $misses]} {
    puts "FAIL: [join $misses {, }]"
    exit 1
}
puts "both modes meet setup and hold at the three corners"
