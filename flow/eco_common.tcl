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
