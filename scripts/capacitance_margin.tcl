# Setup and hold with the wire capacitance scaled

foreach library $::env(MARGIN_LIBERTY) {
    read_liberty $library
}
read_db $::env(MARGIN_DATABASE)

# Scale the capacitance unit of a copy of the SPEF
set factor $::env(MARGIN_CAP_FACTOR)
set input [open $::env(MARGIN_SPEF)]
set output [open $::env(MARGIN_SCALED_SPEF) w]
set unit ""
while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$} $line -> unit]} {
        puts $output "*C_UNIT [expr {$unit * $factor}] PF"
        break
    }
    puts $output $line
}
fcopy $input $output
close $input
close $output
if {$unit eq ""} {
    error "$::env(MARGIN_SPEF) has no capacitance unit in PF"
}
read_spef $::env(MARGIN_SCALED_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
puts "wire capacitance times $factor"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
