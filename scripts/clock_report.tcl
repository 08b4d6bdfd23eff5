# Clock insertion, skew and lane data delays

source scripts/load_design.tcl

# Count the inversions from a clock pin back to its pad
# Buffers, muxes and clock gates pass the edge, inverters turn it. The walk follows the input that carries the
# clock and stops at the pad.
proc inverted {pin clock} {
    global parity
    set flips 0
    set visited {}
    set current $pin
    while {1} {
        set net [get_nets -of_objects $current]
        if {[info exists parity($net)]} {
            set result [expr {$flips ^ $parity($net)}]
            break
        }
        lappend visited $net $flips
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set result $flips
            set parity($net) 0
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_IOPad* $master]} {
            set result $flips
            set parity($net) 0
            break
        }
        if {[regexp {^sg13g2_(inv|nand|nor)\d*_} $master]} {
            set flips [expr {!$flips}]
        } elseif {![regexp {^sg13g2_(buf|and|or|mux2|slgcp|lgcp|dlygate)\d*} $master]} {
            error "cannot tell the clock edge through $master [get_full_name $cell]"
        }
        set next ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[lsearch -exact [get_name [get_property $input clocks]] $clock] >= 0} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            error "lost $clock at [get_full_name $cell]"
        }
        set current $next
    }
    foreach {net flips} $visited {
        set parity($net) [expr {$result ^ $flips}]
    }
    return $result
}

# Measure the insertion from the pad to each clock pin, for the clock edge that reaches it as a rising one
# Late and early arrivals both carry the sign-off derates. Skew is taken over the late arrivals alone, and
# separately for the pins that the clock's rising and falling edges reach, since the pad passes its two edges with
# different delays.
proc insertion {clock pins label} {
    set object [get_clocks $clock]
    set waveform [lmap edge [$object waveform] {sta::time_sta_ui $edge}]
    set source [lindex [get_property $object sources] 0]
    set pad_pin {}
    foreach pin [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"] {
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pad_pin $pin
        }
    }
    if {[llength $pad_pin] != 1} {
        puts "CHECK clock name=$clock set=$label edge=rise error=no_single_pad_pin"
        return
    }
    set pad_late(0) [get_property $pad_pin arrival_max_rise]
    set pad_late(1) [expr {[get_property $pad_pin arrival_max_fall] - [lindex $waveform 1]}]
    set pad_early(0) [get_property $pad_pin arrival_min_rise]
    set pad_early(1) [expr {[get_property $pad_pin arrival_min_fall] - [lindex $waveform 1]}]
    set count(0) 0
    set count(1) 0
    foreach pin $pins {
        set turn [inverted $pin $clock]
        set edge [lindex $waveform $turn]
        set late [expr {[get_property $pin arrival_max_rise] - $edge - $pad_late($turn)}]
        set early [expr {[get_property $pin arrival_min_rise] - $edge - $pad_early($turn)}]
        set name [get_full_name $pin]
        if {!$count($turn) || $late > $latest($turn)} {
            set latest($turn) $late
            set latest_pin($turn) $name
        }
        if {!$count($turn) || $late < $soonest($turn)} {
            set soonest($turn) $late
            set soonest_pin($turn) $name
        }
        if {!$count($turn) || $early < $earliest($turn)} {
            set earliest($turn) $early
        }
        if {$label eq "capture"} {
            puts "CHECK sink clock=$clock pin=$name late_ns=[format %.3f $late] early_ns=[format %.3f $early]"
        }
        incr count($turn)
    }
    if {!$count(0) && !$count(1)} {
        puts "CHECK clock name=$clock set=$label edge=rise sinks=0"
        return
    }
    foreach turn {0 1} edge {rise fall} {
        if {!$count($turn)} {
            continue
        }
        puts "CHECK clock name=$clock set=$label edge=$edge sinks=$count($turn)\
            insertion_ns=[format %.3f $latest($turn)] latest=$latest_pin($turn)\
            soonest_ns=[format %.3f $soonest($turn)] soonest=$soonest_pin($turn)\
            skew_ns=[format %.3f [expr {$latest($turn) - $soonest($turn)}]] earliest_ns=[format %.3f $earliest($turn)]"
    }
}

# Find the registers and macro clock pins of one clock
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[get_name [get_property $pin clocks]] eq $clock} {
            lappend sinks $pin
        }
    }
    return $sinks
}

insertion core_clk [clock_sinks core_clk] all

# Measure each lane's clock over its capture registers, and the pad-to-register delay of each data pin
foreach lane $::env(CHECK_LANES) {
    set clock rx${lane}_clk
    set ports [concat rx${lane}_frame [lmap bit {0 1 2 3} {format "rx${lane}_data\[%d\]" $bit}]]
    set capture {}
    foreach port $ports {
        set ends {}
        foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            if {[lsearch -exact $ends [get_full_name [$end pin]]] < 0} {
                lappend ends [get_full_name [$end pin]]
            }
        }
        if {[llength $ends] != 1} {
            puts "CHECK data lane=$lane port=$port endpoints=[llength $ends]"
            continue
        }
        set cell [get_cells -of_objects [get_pins $ends]]
        set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
        lappend capture {*}$clock_pin
        set figures [list lane=$lane port=$port register=[get_full_name $cell]]
        foreach check {max min} {
            set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $check] 0]
            set points [$end points]
            set delay [expr {[sta::time_sta_ui [[lindex $points end] arrival]] - [sta::time_sta_ui [[lindex $points 0] arrival]]}]
            lappend figures ${check}_delay_ns=[format %.3f $delay]
        }
        puts "CHECK data [join $figures]"
    }
    insertion $clock $capture capture
    insertion $clock [clock_sinks $clock] all
}
puts "CHECK done"
