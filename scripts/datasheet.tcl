# Data-sheet paths of one mode at one corner

source flow/settings.tcl

# Stop with a message
proc fail {message} {
    puts "datasheet: $message"
    puts "datasheet: FAIL"
    exit 1
}

# Read a setting from the environment
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set database [setting HANDOFF_DB]
set out [setting HANDOFF_DIR]
set spef $out/cuttyhunk_$corner.spef
set report_file $out/work/datasheet_${mode}_$corner.txt

# Corner views, from the timing view table
if {$mode ni {func shift}} {
    fail "unknown mode $mode, expected func or shift"
}
if {$corner ni {slow fast}} {
    fail "unknown corner $corner"
}
if {[catch {timing_views $corner} libraries]} {
    fail $libraries
}
foreach file [list $database $spef {*}$libraries] {
    if {![file isfile $file]} {
        fail "no $file"
    }
}

# Load the layout at this corner
set_thread_count [setting FLOW_THREADS]
read_db $database
foreach file $libraries {
    read_liberty $file
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Count the nets with routed wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Time the design once, so that the timer's warnings go to the log and not into the report
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

file mkdir [file dirname $report_file]
set report [open $report_file.partial w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report "routed_nets $routed"

# Report the worst path of one port and check
proc section {group port check args} {
    set delay [dict get {setup max hold min} $check]
    sta::with_output_to_variable text {
        report_checks {*}$args -path_delay $delay -format full_clock_expanded -digits 3
    }
    puts $::report "== $group $port $check"
    puts $::report $text
}

# List the ports that match a pattern, sorted by name
proc port_names {pattern} {
    return [lsort [lmap item [get_ports $pattern] {get_full_name $item}]]
}

# Report each output's board load
# report_net gives the load that the constraints put on the port pin.
proc port_load {port} {
    sta::with_output_to_variable text {
        report_net -digits 3 [get_nets -of_objects [get_ports $port]]
    }
    set pattern "^\\s*[string map {[ \\[ ] \\]} $port]\\s+output port pin\\s+(\\S+)"
    if {![regexp -line $pattern $text -> load]} {
        fail "no load of $port in report_net"
    }
    puts $::report "load $port $load"
}

# Report the shortest high and low pulse that each clock's pins allow at the clock pin
# Every register and macro clock pin's pulse-width check is read, and its slack is taken off the clock's
# nominal high or low time, which gives the narrowest pulse at the chip's pin that still meets the check.
proc pulse_widths {clocks} {
    sta::with_output_to_variable text {
        report_check_types -min_pulse_width -max_count 1000000 -digits 3
    }
    set worst {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
                -> pin sense required actual slack]} {
            continue
        }
        foreach clock [get_property [get_pins $pin] clocks] {
            set name [get_name $clock]
            if {![dict exists $worst $name $sense] || $slack < [lindex [dict get $worst $name $sense] 0]} {
                dict set worst $name $sense [list $slack $required $actual $pin]
            }
        }
    }
    foreach name $clocks {
        set clock [get_clocks $name]
        set period [get_property $clock period]
        lassign [$clock waveform] rise fall
        set high [expr {[sta::time_sta_ui $fall] - [sta::time_sta_ui $rise]}]
        set nominal [dict create high $high low [expr {$period - $high}]]
        foreach sense {high low} {
            if {![dict exists $worst $name $sense]} {
                fail "no $sense pulse-width check on $name"
            }
            lassign [dict get $worst $name $sense] slack required actual pin
            set least [expr {[dict get $nominal $sense] - $slack}]
            puts $::report [format "pulse %s %s period=%.3f nominal=%.3f least=%.3f slack=%.3f pin=%s" \
                $name $sense $period [dict get $nominal $sense] $least $slack $pin]
        }
    }
}

# Report the worst setup and hold of the paths that a clock captures
proc clock_slack {name} {
    foreach check {setup hold} {
        set ends [find_timing_paths -to [get_clocks $name] -path_delay [dict get {setup max hold min} $check] \
            -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path into $name"
        }
        set end [lindex $ends 0]
        puts $::report [format "slack %s %s %.3f %s" $name $check [sta::time_sta_ui [$end slack]] \
            [get_full_name [$end pin]]]
    }
}

if {$mode eq "func"} {
    # Report each lane pin against its clock
    foreach lane {0 1 2 3} {
        set clock [get_clocks rx${lane}_clk]
        foreach port [port_names [list rx${lane}_frame "rx${lane}_data\[*\]"]] {
            foreach check {setup hold} {
                section lane$lane $port $check -from [get_ports $port] -to $clock
            }
        }
    }

    # Report the output link and its loads
    foreach port [port_names {tx_valid tx_data[*]}] {
        port_load $port
        foreach check {setup hold} {
            section link $port $check -to [get_ports $port]
        }
    }
    port_load tx_clk

    # Report the SPI inputs against each edge of spi_sck that captures them
    # spi_cs_n resets registers on both edges, and the worst slack alone would hide the larger need at the other edge.
    set spi_clock [get_clocks spi_sck]
    foreach edge {rise fall} {
        set ends [concat [all_registers -${edge}_clock $spi_clock -data_pins] \
            [all_registers -${edge}_clock $spi_clock -async_pins]]
        foreach port {spi_mosi spi_cs_n} {
            foreach check {setup hold} {
                set delay [dict get {setup max hold min} $check]
                if {[llength [find_timing_paths -from [get_ports $port] -to $ends -path_delay $delay]]} {
                    section spi_$edge $port $check -from [get_ports $port] -to $ends
                }
            }
        }
    }
    port_load spi_miso
    foreach check {setup hold} {
        section spi spi_miso $check -to [get_ports spi_miso]
    }

    # Name the clocks whose pins the table covers
    set clocks {core_clk rx0_clk rx1_clk rx2_clk rx3_clk}
} else {
    # Report the tester's inputs against core_clk
    # A port that reaches no register in this mode is listed as untimed, so that the table can name it.
    set inputs [concat [port_names {scan_in[*]}] scan_en [port_names {rx*_frame rx*_data[*]}] spi_mosi spi_cs_n]
    foreach port $inputs {
        set group [expr {[regexp {^rx(\d)_} $port -> lane] ? "shift_lane$lane" : "shift_in"}]
        foreach check {setup hold} {
            set delay [dict get {setup max hold min} $check]
            if {[llength [find_timing_paths -from [get_ports $port] -path_delay $delay]]} {
                section $group $port $check -from [get_ports $port]
            } else {
                puts $report "untimed $port $check"
            }
        }
    }

    # Report the outputs that the tester strobes
    foreach port [concat [port_names {scan_out[*]}] [port_names {tx_clk tx_valid tx_data[*]}] spi_miso] {
        port_load $port
        foreach check {setup hold} {
            set delay [dict get {setup max hold min} $check]
            if {[llength [find_timing_paths -to [get_ports $port] -path_delay $delay]]} {
                section shift_out $port $check -to [get_ports $port]
            } else {
                puts $report "untimed $port $check"
            }
        }
    }
    set clocks {core_clk}
}
pulse_widths $clocks
foreach name $clocks {
    clock_slack $name
}
close $report
file rename -force $report_file.partial $report_file

puts "datasheet: wrote $report_file from $routed routed nets"
puts "datasheet: PASS"
