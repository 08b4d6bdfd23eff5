# Shared steps of the layout stages after placement

# Read the cells, pads and SRAM at each corner from the timing view table, and return each corner's list of libraries
proc read_corner_libraries {{corners {slow fast}}} {
    set scene_libraries {}
    foreach corner $corners {
        set libraries [timing_views $corner]
        foreach library $libraries {
            read_liberty $library
        }
        dict set scene_libraries $corner $libraries
    }
    return $scene_libraries
}

# Define the scenes of both modes at the given corners, with each corner's parasitics where spef is set
# The clocks are propagated under their own mode, or those of shift mode stay ideal.
proc define_mode_scenes {scene_libraries {spef 0}} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/$mode.sdc
        dict for {corner libraries} $scene_libraries {
            if {$spef} {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
            } else {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries
            }
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Return the options that the make include's script for a step sets, or none where no script is named
proc tool_options {environment name} {
    set $name {}
    if {[info exists ::env($environment)] && $::env($environment) ne ""} {
        source $::env($environment)
    }
    return [set $name]
}

# Set the repair's cells and the routing layers' shares
proc set_repair_and_routing {} {
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers
    dict for {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Report the worst paths and slack of each scene
proc report_scenes {scenes {paths 3}} {
    foreach scene $scenes {
        report_checks -scenes $scene -path_delay min_max -format end -group_path_count $paths
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule, so the rows take plain fill cells alone.
proc fill_rows {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Route in detail, and call the router again while it leaves violations and their count falls
# The router ends a call when its count stops falling, and a further call goes on from the wires that it left.
proc route_in_detail {} {
    set report $::env(FLOW_DIR)/route_drc.rpt
    set before -1
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $report
        set markers [count_markers $report]
        puts "detailed route call $call left $markers violations"
        if {$markers == 0 || ($before >= 0 && $markers >= $before)} {
            break
        }
        set before $markers
    }

    # Take the wires off the nets that the markers name, and lay them again around the marked places
    # A call goes on from the wires that the last one left, so a wire that breaks a rule stays where it is, and a
    # new global route of the net takes the same way. The marked layer is closed to the global router within 10 um
    # of each marker, and a whole new global route gives the nets without wires new guides around those places. The
    # router keeps every sound wire, so it lays only those nets again.
    for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
        set file [open $report]
        set text [read $file]
        close $file
        set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {string map {\\ {}} $name}]]
        set places [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
        set closed {}
        foreach {match x1 y1 x2 y2 layer} $places {
            if {![dict exists $::routing_adjustments $layer]} {
                continue
            }
            set region [list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 10}]]
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
            lappend closed $region $layer
        }
        set block [ord::get_db_block]
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -allow_congestion
        foreach {region layer} $closed {
            set_global_routing_region_adjustment $region -layer $layer -adjustment [dict get $::routing_adjustments $layer]
        }
        detailed_route -output_drc $report
        set markers [count_markers $report]
        puts "detailed route of [llength $names] marked nets, round $round, left $markers violations"
    }
}

# Count the markers in a router report
proc count_markers {report} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}

# Record each cell's master, place and orientation
proc record_cells {block} {
    set recorded {}
    foreach inst [$block getInsts] {
        dict set recorded [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $recorded
}

# Legalize the cells that were added or resized since they were recorded
# Every other recorded cell is locked in its recorded place, apart from an ECO's own cells (eco_*), which may make
# room. Timing repair shifts some neighbours of the cells that it sizes, so those go back to their places first.
proc legalize_changed {block recorded} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [string match eco_* $name] || ![dict exists $recorded $name]} {
            continue
        }
        lassign [dict get $recorded $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Give the nets that still break an antenna rule a diode, and route them again
proc fix_antennas {block recorded} {
    if {[check_antennas] != 0} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 20
        legalize_changed $block $recorded
        fill_rows
        route_in_detail
    }
    check_antennas -report_file $::env(FLOW_DIR)/antenna.rpt
}

# List the cells added, resized, moved or removed since they were recorded, and take the wires off their nets and
# off the given nets, so that the router lays them again
# Returns the lines of the record: added, resized, moved, removed and net.
proc unroute_changed {block recorded {nets {}}} {
    set lines {}
    set touched $nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} {
            continue
        }
        if {![dict exists $recorded $name]} {
            lappend lines "added $name"
        } elseif {[lindex [dict get $recorded $name] 0] ne [[$inst getMaster] getName]} {
            lappend lines "resized $name [lindex [dict get $recorded $name] 0] [[$inst getMaster] getName]"
        } elseif {[lrange [dict get $recorded $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
            lappend lines "moved $name"
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [dict keys $recorded] {
        if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
            lappend lines "removed $name"
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend lines "net $name"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $lines
}

# Extract the routed nets, scale them to the slow and fast corners, and read them under those names
# Sign-off times the slow corner with 1.12 and the fast corner with 0.88 times the rules' capacitance and the same
# resistance. The factor goes into the capacitance unit of a copy of the SPEF, and the slow corner's can take a
# further margin.
# The timer keeps a file read under a name until the process ends, so each process extracts and reads once.
proc extract_corners {prefix {slow_margin 1.0}} {
    extract_routed ${prefix}_typical.spef
    foreach {corner factor} [list slow [expr {1.12 * $slow_margin}] fast 0.88] {
        scale_spef ${prefix}_typical.spef ${prefix}_$corner.spef $factor
        read_spef -name $corner ${prefix}_$corner.spef
    }
}
