# ECO: metal-only edit on the spare cells

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_START)

set block [ord::get_db_block]
source flow/eco_common.tcl
set start_cells [record_cells $block]

# Read the edit
set gates {}
set connects {}
set scans {}
set select distance
set edit_file [open $::env(ECO_EDITS)]
foreach line [split [read $edit_file] \n] {
    switch -- [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        connect { lappend connects [lrange $line 1 end] }
        scan { lappend scans [lindex $line 1] }
        select { set select [lindex $line 1] }
        "" - "#" { }
        default {
            if {![string match #* [lindex $line 0]]} {
                error "cannot read edit line: $line"
            }
        }
    }
}
close $edit_file
puts "edit: [llength $gates] gates and [llength $connects] pin moves, spares chosen by $select"
if {$select ni {distance slack}} {
    error "unknown spare choice $select"
}

# Read the start's timing at the slow corner, where the edit asks for spares chosen by slack
# Each net that a gate joins then weighs its added wire by how little setup slack it has.
if {$select eq "slack"} {
    set scene_libraries [read_corner_libraries {slow}]
    read_spef -name slow [file dirname $::env(ECO_START)]/final_slow.spef
    define_mode_scenes $scene_libraries 1
}

proc pin_slack {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e30
    }
    return $slack
}

proc net_slack {net} {
    set worst 1e30
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set worst [expr {min($worst, [pin_slack $iterm])}]
        }
    }
    return $worst
}

# Weigh a net's added wire: 1 at 1 ns of slack or more, and the inverse of the slack below, up to 10
proc slack_weight {slack} {
    if {$slack >= 1.0} {
        return 1.0
    }
    return [expr {1.0 / max($slack, 0.1)}]
}

# Tell whether a net is driven by a tie cell, a cell with an output and no signal input
proc tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

# Find the unused spares: every data input on a tie net and every output driving nothing
# A spare flip-flop has its clock, reset and scan enable connected from the start.
proc unused_spare {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {![tie_net [$iterm getNet]]} {
                return 0
            }
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                return 0
            }
        }
    }
    return [expr {$inputs > 0}]
}

set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [unused_spare $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
dict for {master list} $spares {
    puts "unused spares: [llength $list] $master"
}

# Find the spares with a pin under a released Metal2 wire of another net
# A wire over a pin along half its height or more can leave the router no way in without moving that wire, so such a
# spare is passed over.
set tile 20000
set spare_pins {}
dict for {master list} $spares {
    foreach inst $list {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
                continue
            }
            set box [$iterm getBBox]
            for {set column [expr {[$box xMin] / $tile}]} {$column <= [$box xMax] / $tile} {incr column} {
                dict lappend spare_pins $column [list $inst [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set blocked {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        for {set column [expr {$x1 / $tile}]} {$column <= $x2 / $tile} {incr column} {
            if {![dict exists $spare_pins $column]} {
                continue
            }
            foreach entry [dict get $spare_pins $column] {
                lassign $entry inst pin_x1 pin_x2 pin_y1 pin_y2
                if {$x1 >= $pin_x2 || $x2 <= $pin_x1} {
                    continue
                }
                set overlap [expr {min([$shape yMax], $pin_y2) - max([$shape yMin], $pin_y1)}]
                if {2 * $overlap < $pin_y2 - $pin_y1} {
                    continue
                }
                set own 0
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $inst} {
                        set own 1
                    }
                }
                if {!$own} {
                    dict set blocked [$inst getName] 1
                }
            }
        }
    }
}
puts "unused spares with a released Metal2 wire over a pin: [dict size $blocked]"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the instance of the list nearest to a point, as a Manhattan distance between centres, and that distance
proc nearest {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Place each gate where the cells it joins are: the drivers of its inputs and the loads of its output
# A gate whose input comes from another new gate counts that gate's spare, so a chain stays together.
proc anchor_cells {gate} {
    set pins [lassign $gate name master]
    set cells {}
    foreach {pin net_name} $pins {
        if {$net_name in {tie out}} {
            continue
        }
        if {[string match eco_* $net_name] && [dict exists $::gate_cells $net_name]} {
            lappend cells {*}[dict get $::gate_cells $net_name]
            continue
        }
        foreach iterm [[find_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    foreach connect $::connects {
        lassign $connect inst_name pin net_name was
        if {$net_name eq "eco_$name"} {
            lappend cells [find_inst $inst_name]
        }
    }
    foreach gate_line $::gates {
        set other_pins [lrange $gate_line 2 end]
        foreach {pin net_name} $other_pins {
            if {$net_name eq "eco_$name"} {
                lappend cells {*}[anchor_loads [lindex $gate_line 0]]
            }
        }
    }
    return $cells
}

proc anchor_loads {name} {
    set cells {}
    foreach connect $::connects {
        lassign $connect inst_name pin net_name was
        if {$net_name eq "eco_$name"} {
            lappend cells [find_inst $inst_name]
        }
    }
    return $cells
}

# Lift the flow's dont_touch marks for the edit, and put them back after it
# The spare cells and their tie nets carry the marks, so that no repair or sweep takes them.
set touch_marks [list {} {}]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lset touch_marks 0 end+1 $inst
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lset touch_marks 1 end+1 $net
        $net setDoNotTouch 0
    }
}

# Return the cells that a gate joins, each with the weight of the net that joins it
# An input net counts at its cell nearest the spare, since the router can tap it anywhere, and a moved pin counts at
# its own cell with its own slack.
proc weighted_anchors {gate} {
    set pins [lassign $gate name master]
    set anchors {}
    set joined {}
    foreach {pin net_name} $pins {
        if {$net_name in {tie out} || [dict exists $joined $net_name]} {
            continue
        }
        dict set joined $net_name 1
        if {[string match eco_* $net_name] && [dict exists $::gate_cells $net_name]} {
            lappend anchors [list [dict get $::gate_cells $net_name] 1.0 $net_name 1e30]
            continue
        }
        set net [find_net $net_name]
        set cells {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
        set slack [net_slack $net]
        lappend anchors [list $cells [slack_weight $slack] $net_name $slack]
    }
    foreach connect $::connects {
        lassign $connect inst_name pin net_name was
        if {$net_name eq "eco_$name"} {
            set inst [find_inst $inst_name]
            set slack [pin_slack [$inst findITerm $pin]]
            lappend anchors [list [list $inst] [slack_weight $slack] $inst_name/$pin $slack]
        }
    }
    foreach gate_line $::gates {
        foreach {pin net_name} [lrange $gate_line 2 end] {
            if {$net_name eq "eco_$name"} {
                foreach cell [anchor_loads [lindex $gate_line 0]] {
                    lappend anchors [list [list $cell] 1.0 eco_$name 1e30]
                }
            }
        }
    }
    return $anchors
}

# Return the spare of the list with the least weighted wire to the anchors, and that sum
proc cheapest {insts anchors} {
    set best ""
    set best_cost 0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set cost 0.0
        foreach anchor $anchors {
            lassign $anchor cells weight
            set reach ""
            foreach cell $cells {
                lassign [centre $cell] cell_x cell_y
                set distance [expr {abs($cell_x - $inst_x) + abs($cell_y - $inst_y)}]
                if {$reach eq "" || $distance < $reach} {
                    set reach $distance
                }
            }
            set cost [expr {$cost + $weight * $reach}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    return [list $best $best_cost]
}

# Map each gate onto an unused spare of its master
set gate_cells {}
set gate_spares {}
set used {}
set changed_nets {}
set record [open $::env(FLOW_DIR)/eco_spares.txt w]
foreach gate $gates {
    set pins [lassign $gate name master]
    set cells [anchor_cells $gate]
    if {![llength $cells]} {
        error "gate $name joins no released cell"
    }
    set x 0
    set y 0
    foreach cell $cells {
        lassign [centre $cell] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]
    if {![dict exists $spares $master]} {
        error "no unused spare $master for gate $name"
    }
    set candidates {}
    foreach spare [dict get $spares $master] {
        if {![dict exists $used [$spare getName]] && ![dict exists $blocked [$spare getName]]} {
            lappend candidates $spare
        }
    }
    if {$select eq "slack"} {
        set anchors [weighted_anchors $gate]
        lassign [cheapest $candidates $anchors] best best_cost
        foreach anchor $anchors {
            lassign $anchor cells weight joined slack
            if {$slack < 1e29} {
                set line [format "slack %s %s %.3f ns, weight %.2f" $name $joined $slack $weight]
                puts $line
                puts $record $line
            }
        }
    } else {
        lassign [nearest $candidates $x $y] best best_distance
    }
    if {$best eq ""} {
        error "no unused spare $master is left for gate $name"
    }
    lassign [nearest [list $best] $x $y] best best_distance
    dict set used [$best getName] $name
    dict set gate_spares $name $best
    dict set gate_cells eco_$name [list $best]

    # Take the used inputs off their tie nets, and give the output its own net
    set output_pin ""
    foreach {pin net_name} $pins {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        if {$net_name eq "out"} {
            set output_pin $pin
            continue
        }
        if {$net_name eq "tie"} {
            continue
        }
        set tie [$iterm getNet]
        $iterm disconnect
        dict set changed_nets [$tie getName] 1
        if {[$block findNet $net_name] eq "NULL" && [string match eco_* $net_name]} {
            odb::dbNet_create $block $net_name
        }
        $iterm connect [find_net $net_name]
        dict set changed_nets $net_name 1
    }
    set output_net [$block findNet eco_$name]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block eco_$name]
    }
    set outputs {}
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal] && ($output_pin eq "" || [[$iterm getMTerm] getName] eq $output_pin)} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "gate $name needs one output pin of $master, given as out where there are two"
    }
    set iterm [lindex $outputs 0]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $output_net
    dict set changed_nets eco_$name 1
    set location [centre $best]
    set line [format "spare %s %s %s at %.1f %.1f um, %.1f um from the centre of its %d cells" $name $master \
        [$best getName] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] \
        [ord::dbu_to_microns $best_distance] [llength $cells]]
    puts $line
    puts $record $line
}

# Move the released pins onto their new nets
foreach connect $connects {
    lassign $connect inst_name pin net_name was
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq "NULL" || [string map {\\ {}} [$old getName]] ne $was} {
        error "$inst_name/$pin is not on $was"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    dict set changed_nets $was 1
    dict set changed_nets $net_name 1
    puts $record "moved $inst_name/$pin from $was to $net_name"
}

# Link each used spare flip-flop into a scan chain
# The flop nearest to it on the same clock net gives up its scan input, so the spare shifts between that flop and
# its former predecessor with the clock arrival of the flop it joins.
foreach name $scans {
    if {![dict exists $gate_spares $name]} {
        error "scan names $name, which is no gate of the edit"
    }
    set spare [dict get $gate_spares $name]
    set clock [[$spare findITerm CLK] getNet]
    set candidates {}
    foreach iterm [$clock getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $spare || [dict exists $used [$flop getName]] || [$flop findITerm SCD] eq "NULL"} {
            continue
        }
        set scan_in [[$flop findITerm SCD] getNet]
        if {$scan_in ne "NULL" && ![tie_net $scan_in] && ![unused_spare $flop]} {
            lappend candidates $flop
        }
    }
    lassign [centre $spare] spare_x spare_y
    lassign [nearest $candidates $spare_x $spare_y] best best_distance
    if {$best eq ""} {
        error "no chain flop on the clock net of [$spare getName]"
    }
    set scan_in [[$best findITerm SCD] getNet]
    set spare_scan [$spare findITerm SCD]
    dict set changed_nets [[$spare_scan getNet] getName] 1
    $spare_scan disconnect
    $spare_scan connect $scan_in
    set spare_out [$spare findITerm Q]
    set link [$spare_out getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block eco_scan_$name]
        $spare_out connect $link
    }
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $link
    dict set changed_nets [$scan_in getName] 1
    dict set changed_nets [$link getName] 1
    set line [format "scan %s %s between %s and %s, %.1f um apart" $name [$spare getName] [$scan_in getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    puts $line
    puts $record $line
}

release_holds $touch_marks

# Check that no cell was added, removed, resized or moved
set final_cells [record_cells $block]
if {$final_cells ne $start_cells} {
    error "the edit changed the cells of the database"
}

# Record the nets whose pins changed, for the router
foreach name [dict keys $changed_nets] {
    puts $record "net $name"
}
close $record
puts "edit: [dict size $used] spares used, [dict size $changed_nets] nets changed, no cell added, removed or moved"

write_db $::env(FLOW_DIR)/13_eco_spares.odb
