# Scan chain stitching by location

source flow/settings.tcl
read_db $::env(FLOW_DIR)/7_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_flop_map]

# Name the net on an instance's pin
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

# Find the instance that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return {}
}

# Trace a clock pin back to the root of its tree: a test clock mux or a pad
# Buffers, inverters and clock gates belong to the tree they sit in. The count of inverters gives the edge, and the
# first clock gate on the way names the register's branch, empty for a register on the free clock.
proc clock_root {inst} {
    set net [net_of $inst CLK]
    set inverted 0
    set branch ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list [$net getName] $inverted $branch]
        }
        lassign $driver source pin
        set master [[$source getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* {
                if {$branch eq ""} {
                    set branch [$source getName]
                }
                set net [net_of $source CLK]
            }
            sg13g2_buf_* { set net [net_of $source A] }
            sg13g2_inv_* { set net [net_of $source A]; set inverted [expr {!$inverted}] }
            default { return [list [$source getName] $inverted $branch] }
        }
    }
}

# Tell a spare flop: its data input comes from a tie cell and its outputs drive nothing
proc is_spare {inst} {
    set driver [driver_of [net_of $inst D]]
    if {$driver eq "" || ![string match sg13g2_tie* [[[lindex $driver 0] getMaster] getName]]} {
        return 0
    }
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Collect the scan flops with their tree and place, leaving the spares off the chains
set flops {}
set spares 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    lassign [clock_root $inst] root inverted branch
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $root $inverted $x $y $branch]
}
puts "[llength $flops] scan flops, and $spares spare flops left off the chains"

# Group by tree, falling-edge flops first
# A falling-edge register shifts half a cycle ahead of the rising-edge ones, so it must come before them.
set domains [dict create]
foreach flop $flops {
    lassign $flop name root inverted
    dict lappend domains [list $inverted $root] $flop
}
set order [lsort -index 0 -integer -decreasing [lsort -index 1 [dict keys $domains]]]

# Order each tree's flops in rows of a serpentine, a clock gate's registers together, and keep each synchronizer's
# two stages together
# The branches of two clock gates can differ by a few hundred ps once the tree is built, which a shift path from one
# to the other must make up in hold buffers, so the chain visits the registers of one gate in a run. A gate's
# registers stand in the serpentine at their centre, and each register on the free clock stands alone. Inside a run
# the chain steps to the nearest register left, starting from the one nearest the chain's end, because a gate's
# registers can be spread over a store or an engine, where a fine serpentine crosses the whole spread on every row.
# The chain must never end on a synchronizer's first stage, and its second stage follows the first directly, whichever
# of the two the path reaches first, so that the first stage feeds nothing else.

# Sort items of name, x and y into rows of a band, each row the other way from the last
proc serpentine {items band} {
    set rows [dict create]
    foreach item $items {
        dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set forward 1
    set ordered {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        set forward [expr {!$forward}]
        lappend ordered {*}$sorted
    }
    return $ordered
}

# Step from a point to the nearest register left, until none is left
proc nearest_path {members x y} {
    set left $members
    set path {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 3] - $x) + abs([lindex $flop 4] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $left $best]
        lappend path $flop
        set left [lreplace $left $best $best]
        set x [lindex $flop 3]
        set y [lindex $flop 4]
    }
    return $path
}

set band [ord::microns_to_dbu 40.0]
set chain_order {}
set gate_runs 0
foreach domain $order {
    set groups [dict create]
    foreach flop [dict get $domains $domain] {
        lassign $flop name root inverted x y branch
        dict lappend groups [expr {$branch eq "" ? "free $name" : $branch}] $flop
    }
    set units {}
    dict for {key members} $groups {
        set x 0
        set y 0
        foreach flop $members {
            incr x [lindex $flop 3]
            incr y [lindex $flop 4]
        }
        lappend units [list $key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set seen [dict create]
    foreach unit [serpentine $units $band] {
        set members [dict get $groups [lindex $unit 0]]
        if {[llength $members] > 1} {
            incr gate_runs
            if {![info exists end_x]} {
                lassign [lrange $unit 1 2] end_x end_y
            }
            set members [nearest_path $members $end_x $end_y]
        }
        foreach flop $members {
            set name [lindex $flop 0]
            if {[dict exists $seen $name]} {
                continue
            }
            if {[string match *stage2* $name]} {
                set first [string map {stage2 stage1} $name]
                if {[$block findInst $first] ne "NULL" && ![dict exists $seen $first]} {
                    dict set seen $first 1
                    lappend chain_order $first
                }
            }
            dict set seen $name 1
            lappend chain_order $name
            lassign [lrange $flop 3 4] end_x end_y
            if {[string match *stage1* $name]} {
                set second [string map {stage1 stage2} $name]
                if {[$block findInst $second] ne "NULL" && ![dict exists $seen $second]} {
                    dict set seen $second 1
                    lappend chain_order $second
                    lassign [[$block findInst $second] getLocation] end_x end_y
                }
            }
        }
    }
}
puts "$gate_runs clock gates' registers stitched in runs"

# Split into chains of even length, never after a first stage
set per_chain [expr {([llength $chain_order] + $scan_chains - 1) / $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {$chain == $scan_chains - 1 ? [llength $chain_order] - 1 : $start + $per_chain - 1}]
    while {[string match *stage1* [lindex $chain_order $end]]} {
        incr end
    }
    lappend chains [lrange $chain_order $start $end]
    set start [expr {$end + 1}]
}

# Give a flop's output a net, for a register that nothing reads
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in pad to the gate that drives its scan_out pad
# The RTL ties scan_out to scan_in through an AND with test_mode, so the chain goes in between.
set lockup [$db findMaster $lockup_master]
set tie [$db findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [net_of [$block findInst u_pad_scan_in_${chain}.u_cell] p2c]
    set scan_out [net_of [$block findInst u_pad_scan_out_${chain}.u_cell] c2p]
    lassign [driver_of $scan_out] gate
    set gate_input ""
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $scan_in && [$iterm isInputSignal]} {
            set gate_input $iterm
        }
    }
    if {$gate_input eq ""} {
        error "the gate [$gate getName] before scan_out\[$chain\] does not read scan_in\[$chain\]"
    }

    set previous ""
    set previous_root ""
    set previous_inverted 0
    set link $scan_in
    foreach name [lindex $chains $chain] {
        set flop [$block findInst $name]
        lassign [clock_root $flop] root inverted branch
        # Put a lockup latch where the chain crosses into another clock tree
        # It opens while the launching flop's clock is low, so the next tree captures half a cycle later. A
        # falling-edge flop already launches half a cycle ahead of a rising-edge one, and a latch there would add a
        # whole shift cycle.
        if {$previous ne "" && $root ne $previous_root && !($previous_inverted && !$inverted)} {
            set latch_name "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $lockup $latch_name]
            set high [odb::dbInst_create $block $tie "${latch_name}_tie"]
            set high_net [odb::dbNet_create $block "${latch_name}_high"]
            [$high findITerm L_HI] connect $high_net
            [$latch findITerm RESET_B] connect $high_net
            [$latch findITerm D] connect $link
            [$latch findITerm GATE_N] connect [net_of $previous CLK]
            set link [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $link
            lassign [$previous getLocation] x y
            foreach cell [list $latch $high] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr latches
        }
        [$flop findITerm SCD] connect $link
        set link [output_net $flop]
        set previous $flop
        set previous_root $root
        set previous_inverted $inverted
    }
    $gate_input disconnect
    $gate_input connect $link
    puts "chain $chain: [llength [lindex $chains $chain]] flops from scan_in\[$chain\] to [$gate getName]"
}
puts "$latches lockup latches"

write_db $::env(FLOW_DIR)/8_stitched.odb
