# Shared tie cells

source flow/settings.tcl
read_db $::env(FLOW_DIR)/6_power.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the cell that drives a net, or NULL
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

# Collect the pins behind a tie cell, through the buffers that synthesis put on its net
proc constant_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [constant_loads [[$inst getFirstOutput] getNet]] more more_buffers
            lappend loads {*}$more
            lappend buffers {*}$more_buffers
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# Give the centre of a pin's shape, in um
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Rebuild each constant into the SRAMs as tie cells of at most tie_fanout pins
# Synthesis gives each constant one tie cell and a tree of buffers over the die, which the repair would otherwise
# split into one tie cell for each of the 1,872 SRAM pins. The new cells and nets are held under dont_touch, which keeps the
# repair from splitting them again. Here the pins of each SRAM are taken in order along its
# pin edge, and every run of tie_fanout neighbours gets its own tie cell at their middle, just outside the halo.
set sram_row_height 3.78
set tie_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    lassign [constant_loads $net] loads buffers
    set sram_loads {}
    set other_loads {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
            dict lappend sram_loads [[$iterm getInst] getName] $iterm
        } else {
            lappend other_loads $iterm
        }
    }
    if {![dict size $sram_loads]} {
        continue
    }
    puts "[$inst getName] ($master): [llength $loads] pins, [dict size $sram_loads] SRAMs, [llength $buffers] buffers"

    # Take the SRAM pins off the synthesized net and its buffers
    dict for {sram iterms} $sram_loads {
        foreach iterm $iterms {
            $iterm disconnect
        }
    }
    foreach buffer [lreverse $buffers] {
        set output [[$buffer getFirstOutput] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }

    # Tie each run of neighbouring pins to a cell of its own
    dict for {sram iterms} $sram_loads {
        set sram_inst [$block findInst $sram]
        set sram_box [$sram_inst getBBox]
        set sram_bottom [ord::dbu_to_microns [$sram_box yMin]]
        set sram_top [ord::dbu_to_microns [$sram_box yMax]]
        set placed {}
        foreach iterm $iterms {
            lappend placed [list $iterm {*}[pin_center $iterm]]
        }
        set placed [lsort -real -index 1 $placed]
        for {set first 0} {$first < [llength $placed]} {incr first $tie_fanout} {
            set run [lrange $placed $first [expr {$first + $tie_fanout - 1}]]
            set tie_name [string map {. _ \[ _ \] _ \\ {}} $sram]_tie_$tie_count
            set tie [odb::dbInst_create $block [$db findMaster $master] $tie_name]
            set tie_net [odb::dbNet_create $block ${tie_name}_net]
            [$tie getFirstOutput] connect $tie_net
            set x_sum 0.0
            set pin_y 0.0
            foreach entry $run {
                lassign $entry iterm x y
                $iterm connect $tie_net
                set x_sum [expr {$x_sum + $x}]
                set pin_y $y
            }
            set x [expr {$x_sum / [llength $run]}]
            set pin_bottom [expr {abs($pin_y - $sram_bottom) < abs($pin_y - $sram_top)}]
            set y [expr {$pin_bottom ? $sram_bottom - $sram_halo - $sram_row_height : $sram_top + $sram_halo}]
            $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $tie setPlacementStatus PLACED
            $tie_net setDoNotTouch 1
            $tie setDoNotTouch 1
            incr tie_count
        }
    }

    # Remove the synthesized tie cell where nothing else needs it
    if {![llength $other_loads]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "SRAM constants: $tie_count tie cells of at most $tie_fanout pins"

write_db $::env(FLOW_DIR)/6_ties.odb
