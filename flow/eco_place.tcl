# ECO: placement of the added cells

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/13_eco_edit.odb

set block [ord::get_db_block]

# Find the cells that the edit added
set added {}
set is_added {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend added $inst
        dict set is_added [$inst getName] 1
    }
}
puts "placing [llength $added] added cells"

# Start each added cell at the weighted centre of the cells it connects to
# The cells that its output drives weigh four times as much as those that drive its inputs, so that each bit's new
# logic stays beside the register that it feeds, on the same side of the SRAM rows. Cells that connect only to
# other added cells take their neighbours' centre from the pass before.
set position {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict set position [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set x_sum 0.0
        set y_sum 0.0
        set weights 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set weight [expr {[$iterm isOutputSignal] ? 4.0 : 1.0}]
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $position $name]} {
                    lassign [dict get $position $name] x y
                    set x_sum [expr {$x_sum + $weight * $x}]
                    set y_sum [expr {$y_sum + $weight * $y}]
                    set weights [expr {$weights + $weight}]
                }
            }
        }
        if {$weights > 0} {
            dict set position [$inst getName] [list [expr {round($x_sum / $weights)}] [expr {round($y_sum / $weights)}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        error "added cell [$inst getName] connects to no placed cell"
    }
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the added cells alone
# The filler cells come out so that the rows have room, and every other cell is locked in place.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far legalization moved the added cells
set units [$block getDbUnitsPerMicron]
set distances {}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    lappend distances [expr {(abs($dx) + abs($dy)) / double($units)}]
}
set distances [lsort -real $distances]
puts "added cells moved by legalization: median [lindex $distances [expr {[llength $distances] / 2}]] um, \
largest [lindex $distances end] um"

global_connect
write_db $::env(FLOW_DIR)/14_eco_place.odb
