# Hand-off views

source flow/settings.tcl
source flow/extraction.tcl

# Stop with a message
proc fail {message} {
    puts "handoff: $message"
    puts "handoff: FAIL"
    exit 1
}

# Read a setting from the environment
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set step [setting HANDOFF_STEP]
set database [setting HANDOFF_DB]
set out [setting HANDOFF_DIR]
set work $out/work
if {$step ni {views liberty}} {
    fail "unknown step $step, expected views or liberty"
}
if {![file isfile $database]} {
    fail "no database $database"
}

# Corner roles of the hand-off's corner names, whose views the timing view table gives
set corner_roles {slow slow typ typical fast fast}
if {$step eq "liberty"} {
    set corner [setting HANDOFF_CORNER]
    if {![dict exists $corner_roles $corner]} {
        fail "unknown corner $corner"
    }
    set spef $out/cuttyhunk_$corner.spef
    foreach file [list $work/views_func.sdc $spef] {
        if {![file isfile $file]} {
            fail "no $file, which the views step writes"
        }
    }
}
file mkdir $work

# Read one corner's Liberty, and return the files
proc read_corner {corner} {
    if {[catch {timing_views [dict get $::corner_roles $corner]} files]} {
        fail $files
    }
    foreach file $files {
        read_liberty $file
    }
    return $files
}

set_thread_count [setting FLOW_THREADS]
read_db $database
set block [ord::get_db_block]
puts "handoff: $step step on $database, [llength [$block getInsts]] instances"

# Count the nets with routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Every file is written to the work folder and moved out once all are checked.
if {$step eq "views"} {
    # Inline the sources of an SDC, optionally without its driving cells
    proc flatten {path keep_drivers} {
        if {![file isfile $path]} {
            fail "no constraints file $path"
        }
        set channel [open $path]
        set lines {}
        foreach line [split [string trimright [read $channel] "\n"] "\n"] {
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> inner]} {
                lappend lines [flatten $inner $keep_drivers] ""
            } elseif {!$keep_drivers && [regexp {^\s*set_driving_cell\s} $line]} {
                lappend lines "# set_driving_cell left out of the timing views"
            } else {
                lappend lines $line
            }
        }
        close $channel
        return [regsub -all {\n{3,}} [join $lines "\n"] "\n\n"]
    }

    # Write the SDC of each mode as one file
    foreach mode {func shift} {
        set channel [open $work/cuttyhunk_$mode.sdc w]
        puts $channel [flatten constraints/$mode.sdc 1]
        close $channel
    }

    # Write the SDC of the timing views
    # write_timing_model counts the driving cell into every arc, so the views are written without it.
    set channel [open $work/views_func.sdc w]
    puts $channel [flatten constraints/func.sdc 0]
    close $channel
    puts "handoff: wrote the SDC of both modes and of the timing views"

    if {$routed} {
        # Extract the routed wires as the flow's final stage does
        set extracted [extract_routed $work/nominal.spef]
        puts "handoff: extracted $extracted routed nets"
    } else {
        puts "handoff: $database has no routed wires, so the parasitics are estimated from placement"
        read_corner slow
        source $platform/setRC.tcl
        estimate_parasitics -placement -spef_file $work/nominal.spef
    }

    # Write the corners' parasitics
    # The kit's extraction rules are nominal, so the slow file scales every capacitance by 1.12 and the fast one by
    # 0.88, as sign-off does with these rules. The typical file keeps the nominal values.
    foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
        if {[catch {scale_spef $work/nominal.spef $work/cuttyhunk_$corner.spef $scale} message]} {
            fail $message
        }
    }
    puts "handoff: wrote the slow, typical and fast parasitics"

    # Write the netlist without fill, pad spacers and bond pads
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical $master
        }
    }
    puts "handoff: left out of the netlist: $physical"
    write_verilog -remove_cells $physical $work/cuttyhunk.v

    # Write the abstract with every used layer blocked
    write_abstract_lef -bloat_occupied_layers $work/cuttyhunk.lef

    set written {cuttyhunk_func.sdc cuttyhunk_shift.sdc cuttyhunk_slow.spef cuttyhunk_typ.spef cuttyhunk_fast.spef
        cuttyhunk.v cuttyhunk.lef}
} else {
    # Time the layout at this corner alone
    # With a second corner loaded, the fast view would get the slow corner's clock-to-output.
    set corner_libraries [read_corner $corner]
    read_sdc $work/views_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    set model $work/cuttyhunk_$corner.lib
    write_timing_model -library_name cuttyhunk_$corner -cell_name cuttyhunk $model

    # Give the I/O supply the pad library's voltage
    # The model takes the core voltage for every supply.
    set pads [lindex $corner_libraries 1]
    set channel [open $pads]
    set pad_text [read $channel]
    close $channel
    if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $pad_text -> io_volts]} {
        fail "no iovdd voltage in $pads"
    }
    set channel [open $model]
    set text [read $channel]
    close $channel
    if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_volts)" text]} {
        fail "no IOVDD voltage in $model"
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "handoff: wrote the $corner timing model, IOVDD at $io_volts V"

    # Find every signal port in the model
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [string first "pin(\"[$bterm getName]\")" $text] < 0} {
            fail "port [$bterm getName] is missing from $model"
        }
    }
    set written [list cuttyhunk_$corner.lib]
}

# Move the checked files out
foreach file $written {
    if {![file isfile $work/$file] || [file size $work/$file] == 0} {
        fail "$work/$file is missing or empty"
    }
}
foreach file $written {
    file rename -force $work/$file $out/$file
    puts "handoff: wrote $out/$file"
}
if {!$routed} {
    puts "handoff: these views are estimates, since the database has no routed wires"
}
puts "handoff: PASS"
