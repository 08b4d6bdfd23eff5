# Lane input windows at the pins

source scripts/load_design.tcl

# Report the time from each lane clock's falling edge to its next rising edge
proc clock_edges {lane} {
    set clock [get_clocks -quiet rx${lane}_clk]
    if {![llength $clock]} {
        puts "CHECK clock lane=$lane no_clock=rx${lane}_clk"
        return
    }
    set period [get_property $clock period]
    lassign [$clock waveform] rise fall
    set rise [sta::time_sta_ui $rise]
    set fall [sta::time_sta_ui $fall]
    set gap [expr {fmod($rise - $fall + 2.0 * $period, $period)}]
    puts "CHECK clock lane=$lane period_ns=[format %.3f $period] fall_to_rise_ns=[format %.3f $gap]"
}

# Report one lane pin's setup and hold need, against its rx clock at the clock pin
# The data and clock arrivals are taken at the chip's pins, after the board driver that the constraints set,
# so the needed window does not depend on the input delays. The pad-to-register delay runs from the pin to the
# register's D, whatever cells stand between them.
proc pin_need {lane port} {
    set clock rx${lane}_clk
    set figures [list lane=$lane port=$port]
    foreach check {max min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1]
        if {![llength $ends]} {
            puts "CHECK pin [join $figures] no_path=$check"
            return
        }
        set end [lindex $ends 0]
        set capture [get_name [$end target_clk]]
        set clock_path [$end target_clk_path]
        if {$capture ne $clock || $clock_path eq "NULL"} {
            puts "CHECK pin [join $figures] wrong_clock=$capture"
            return
        }
        set edge [sta::time_sta_ui [$end target_clk_time]]
        set clock_pin [expr {$edge + [sta::time_sta_ui [[$clock_path start_path] arrival]]}]
        set data_pin [sta::time_sta_ui [[[$end path] start_path] arrival]]
        set register_pin [sta::time_sta_ui [[$end path] arrival]]
        set slack [sta::time_sta_ui [$end slack]]
        if {$check eq "max"} {
            lappend figures setup_ns=[format %.3f [expr {$clock_pin - ($data_pin + $slack)}]]
            lappend figures setup_slack_ns=[format %.3f $slack]
        } else {
            lappend figures hold_ns=[format %.3f [expr {($data_pin - $slack) - $clock_pin}]]
            lappend figures hold_slack_ns=[format %.3f $slack]
        }
        lappend figures ${check}_delay_ns=[format %.3f [expr {$register_pin - $data_pin}]]
        lappend figures ${check}_edge=[expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        lappend figures endpoint_$check=[get_full_name [$end pin]]
    }
    puts "CHECK pin [join $figures]"
}

foreach lane $::env(CHECK_LANES) {
    clock_edges $lane
    foreach port [concat rx${lane}_frame [lmap bit {0 1 2 3} {format "rx${lane}_data\[%d\]" $bit}]] {
        pin_need $lane $port
    }
}
puts "CHECK done"
