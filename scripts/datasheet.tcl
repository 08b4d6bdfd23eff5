# Data-sheet paths at one corner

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

set corner [setting HANDOFF_CORNER]
set database [setting HANDOFF_DB]
set out [setting HANDOFF_DIR]
set spef $out/cuttyhunk_$corner.spef
set report_file $out/work/datasheet_$corner.txt

# Corner views
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cells pads sram
set libraries [list $platform/lib/$cells.lib $platform/lib/$pads.lib $platform/lib/${sram_master}_$sram.lib]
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
read_sdc constraints/func.sdc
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

# Report each pin of the interfaces
foreach lane {0 1 2 3} {
    set clock [get_clocks rx${lane}_clk]
    foreach port [lsort [lmap item [get_ports [list rx${lane}_frame "rx${lane}_data\[*\]"]] {get_full_name $item}]] {
        foreach check {setup hold} {
            section lane$lane $port $check -from [get_ports $port] -to $clock
        }
    }
}
foreach port [lsort [lmap item [get_ports {tx_valid tx_data[*]}] {get_full_name $item}]] {
    foreach check {setup hold} {
        section link $port $check -to [get_ports $port]
    }
}

# Report the SPI inputs against each edge of spi_sck that captures them
# spi_cs_n resets registers on both edges, and the worst slack alone would hide the larger need at the other edge.
set spi_clock [get_clocks spi_sck]
foreach edge {rise fall} {
    set ends [concat [all_registers -${edge}_clock $spi_clock -data_pins] [all_registers -${edge}_clock $spi_clock -async_pins]]
    foreach port {spi_mosi spi_cs_n} {
        foreach check {setup hold} {
            set delay [dict get {setup max hold min} $check]
            if {[llength [find_timing_paths -from [get_ports $port] -to $ends -path_delay $delay]]} {
                section spi_$edge $port $check -from [get_ports $port] -to $ends
            }
        }
    }
}
foreach check {setup hold} {
    section spi spi_miso $check -to [get_ports spi_miso]
}
close $report
file rename -force $report_file.partial $report_file

puts "datasheet: wrote $report_file from $routed routed nets"
puts "datasheet: PASS"
