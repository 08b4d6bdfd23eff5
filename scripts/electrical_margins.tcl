# Slew and load margins of a routed layout

foreach library $::env(MARGIN_LIBERTY) {
    read_liberty $library
}
read_db $::env(MARGIN_DATABASE)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)

# Propagate every clock, as sign-off does
# An ideal clock leaves the tree's nets out of the slew and load checks.
set_propagated_clock [all_clocks]

# Report the worst pin of each limit
puts "== worst against the limits"
report_check_types -max_slew -max_capacitance -max_fanout -digits 3

# Skip the nets that face the board
# Their pad pins' limits are judged on the board's side, as the sign-off configuration lists them.
proc board_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin lib_pin_name] eq "pad"} {
            return 1
        }
    }
    return [expr {[llength [get_ports -quiet -of_objects $net]] > 0}]
}

# Rank the nets by the slowest transition at any of their pins
set worst {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $::env(MARGIN_SLEW_FLOOR)} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
        dict set worst $name [list $slew [get_full_name $pin]]
    }
}
set rows {}
dict for {name entry} $worst {
    if {![board_net [get_nets $name]]} {
        lappend rows [list $name {*}$entry]
    }
}
puts "== ten nets with the slowest transitions"
puts [format "%-50s %-50s %8s" net pin slew]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    lassign $row name slew pin
    puts [format "%-50s %-50s %8.3f" $name $pin $slew]
}

# Rank the drivers by their load
# A low design-wide limit makes every driver above it a violator, and the report lists violators worst first.
set_max_capacitance $::env(MARGIN_LOAD_FLOOR) [current_design]
set listing [sta::with_output_to_variable text {report_check_types -max_capacitance -violators -digits 4}]
puts "== ten nets with the most load"
puts [format "%-50s %-50s %-24s %8s" net driver cell load]
set count 0
foreach line [split $text "\n"] {
    if {$count == 10 || ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin - load]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || [board_net $net]} {
        continue
    }
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    puts [format "%-50s %-50s %-24s %8.4f" [get_full_name $net] $pin $cell $load]
    incr count
}
