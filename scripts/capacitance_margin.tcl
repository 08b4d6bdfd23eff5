# Setup and hold with the wire capacitance scaled

foreach library $::env(MARGIN_LIBERTY) {
    read_liberty $library
}
read_db $::env(MARGIN_DATABASE)

# Scale the capacitance unit of a copy of the SPEF
source flow/extraction.tcl
set factor $::env(MARGIN_CAP_FACTOR)
scale_spef $::env(MARGIN_SPEF) $::env(MARGIN_SCALED_SPEF) $factor
read_spef $::env(MARGIN_SCALED_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
puts "wire capacitance times $factor"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Judge the setup slack where a least value is given
if {[info exists ::env(MARGIN_LEAST_SLACK)] && $::env(MARGIN_LEAST_SLACK) ne ""} {
    set worst [worst_slack -max]
    if {$worst < $::env(MARGIN_LEAST_SLACK)} {
        puts "FAIL: setup slack [format %.3f $worst] ns with the wire capacitance times $factor, under $::env(MARGIN_LEAST_SLACK) ns"
        exit 1
    }
    puts "setup slack [format %.3f $worst] ns with the wire capacitance times $factor, at least $::env(MARGIN_LEAST_SLACK) ns"
}
