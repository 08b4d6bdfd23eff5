# Fanout tree of scan_en

source flow/settings.tcl
read_db $::env(FLOW_DIR)/8_stitched.odb

source flow/trees.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Give the centre of a pin's shape, in dbu
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split points into groups of at most size, by halving the set across its wider side
# Every group but the last on each side is full, so a level needs the fewest cells.
proc split_groups {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] [split_groups [lrange $sorted $first end] $size]]
}

# Choose a repeater's drive by the reach of the pins that it drives
proc repeater_master {group inverting} {
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set reach [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set size [expr {$reach < 100.0 ? 1 : $reach < 200.0 ? 2 : $reach < 400.0 ? 4 : 8}]
    return [expr {$inverting ? "sg13g2_inv_$size" : "sg13g2_buf_$size"}]
}

set roots [tree_roots]

# Rebuild the scan enable tree level by level from its sinks, in groups of the fanout limit
# Placement's own buffering gives it a third more repeaters than the limit needs, many driving a few pins. Each group
# gets an inverter at the middle of its pins, with buffers on the top level where the count of levels would leave
# the sinks inverted. The reset trees stay as placement and repair build them: a planned reset tree came out larger,
# because the repair keeps reset nets to sharp edges and splits the longer nets of a planned tree.
set built 0
dict for {root_name pin} $roots {
    set root [$block findNet $root_name]
    set repeaters {}
    set sinks [sinks_of $root 0 repeaters]
    if {[llength $sinks] < $fanout_tree_least || $pin ne "SCE"} {
        continue
    }
    set inverted [lsearch -all -index 1 $sinks 1]
    if {[llength $inverted]} {
        puts "$root_name: [llength $inverted] sinks behind an odd count of inverters, left as it is"
        continue
    }
    set tree_name fanout_[string map {. _ \[ _ \] _ \\ {}} [string trim $root_name _]]

    # Take the old repeaters out
    # Clock gates are held under dont_touch, which odb enforces on their pins too, so the mark is lifted meanwhile.
    set held {}
    foreach entry $sinks {
        set inst [[lindex $entry 0] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
        [lindex $entry 0] disconnect
    }
    foreach inst $repeaters {
        set output [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Count the levels of an inverter tree, so that the sinks keep the root's polarity
    set levels 0
    for {set count [llength $sinks]} {$count > $tie_fanout} {set count [expr {($count + $tie_fanout - 1) / $tie_fanout}]} {
        incr levels
    }

    # Group the pins of each level under a new repeater
    set level_pins {}
    foreach entry $sinks {
        set iterm [lindex $entry 0]
        lappend level_pins [list $iterm {*}[pin_center $iterm]]
    }
    set cells 0
    set level 0
    while {[llength $level_pins] > $tie_fanout} {
        incr level
        set inverting [expr {!($level == $levels && $levels % 2)}]
        set groups [split_groups $level_pins $tie_fanout]
        set next {}
        set index 0
        foreach group $groups {
            set name ${tree_name}_tree_${level}_$index
            set repeater [odb::dbInst_create $block [$db findMaster [repeater_master $group $inverting]] $name]
            set output [odb::dbNet_create $block ${name}_net]
            [$repeater getFirstOutput] connect $output
            set x 0
            set y 0
            foreach entry $group {
                lassign $entry iterm pin_x pin_y
                $iterm connect $output
                incr x $pin_x
                incr y $pin_y
            }
            $repeater setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $repeater setPlacementStatus PLACED
            set input [$repeater findITerm A]
            lappend next [list $input {*}[pin_center $input]]
            incr index
            incr cells
        }
        set level_pins $next
    }
    foreach entry $level_pins {
        [lindex $entry 0] connect $root
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "$root_name ($pin): [llength $sinks] sinks, [llength $repeaters] repeaters replaced by $cells in $level levels, [llength $level_pins] on the root"
    incr built
}
puts "$built trees rebuilt"
global_connect

write_db $::env(FLOW_DIR)/8_trees.odb
