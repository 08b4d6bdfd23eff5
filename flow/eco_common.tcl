# ECO: shared procedures

source flow/common.tcl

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
