# ECO: shared procedures

# Record each cell's master, place and orientation
proc record_cells {block} {
    set recorded {}
    foreach inst [$block getInsts] {
        dict set recorded [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $recorded
}

# Legalize the cells that the ECO added or resized
# Every other recorded cell is locked in its recorded place, apart from the patch's own cells (eco_*), which may
# make room. Timing repair shifts some neighbours of the cells that it sizes, so those go back to their places first.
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

# Route in detail, and call the router again while it leaves violations and their count falls
# The router ends a call when its count stops falling, and a further call goes on from the wires that it left.
proc route_in_detail {} {
    set report $::env(FLOW_DIR)/route_drc.rpt
    set before -1
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $report
        set file [open $report]
        set markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
        puts "detailed route call $call left $markers violations"
        if {$markers == 0 || ($before >= 0 && $markers >= $before)} {
            break
        }
        set before $markers
    }
}

# Define the scenes of both modes at the given corners, with each corner's parasitics where spef is set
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

# Set the repair's cells, the SRAMs' hold room and the routing layers' shares as the release's routing stage does
proc set_repair_and_routing {} {
    set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]
    }
    set_mode func
    set_routing_layers -signal $::signal_layers
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal2 0.15
}

# Hold every cell and net outside the given sets, and return what was held
# Repair may then size and buffer only what is free, so the released cells keep their masters and places. Filler
# cells and the released design's own holds are left as they are.
proc hold_others {block free_cells free_nets} {
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $free_cells $name] && ![$inst isDoNotTouch] && ![string match FILLER_* $name]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "holding [llength $held_cells] cells and [llength $held_nets] nets"
    return [list $held_cells $held_nets]
}

# Release what hold_others held
proc release_holds {held} {
    lassign $held held_cells held_nets
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}
