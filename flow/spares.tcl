# Spare cell clusters

source flow/settings.tcl
read_db $::env(FLOW_DIR)/6_ties.odb

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48

# Give a box of an instance in um
proc box_of {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Tell whether two boxes overlap
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

# Keep out of the SRAM halos
set srams {}
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
        lassign [box_of $inst] x1 y1 x2 y2
        lappend keep_out [list [expr {$x1 - $sram_halo}] [expr {$y1 - $sram_halo}] [expr {$x2 + $sram_halo}] [expr {$y2 + $sram_halo}]]
    }
}

# Keep out of each lane's capture region, beside its pads at their mean height
# The clock tree stage gathers the lane's capture registers there.
for {set lane 0} {$lane < 4} {incr lane} {
    set heights {}
    set pad_x 0.0
    foreach pad {frame data_3 data_2 data_1 data_0} {
        lassign [box_of [$block findInst u_pad_rx${lane}_${pad}.u_cell]] x1 y1 x2 y2
        lappend heights [expr {($y1 + $y2) / 2}]
        set pad_x [expr {($x1 + $x2) / 2}]
    }
    set y [expr {[tcl::mathop::+ {*}$heights] / 5.0}]
    set y1 [expr {$y - $capture_region_height / 2}]
    set y2 [expr {$y + $capture_region_height / 2}]
    if {$pad_x < ($core_left + $core_right) / 2} {
        lappend keep_out [list $core_left $y1 [expr {$core_left + $capture_region_depth}] $y2]
    } else {
        lappend keep_out [list [expr {$core_right - $capture_region_depth}] $y1 $core_right $y2]
    }
    puts "lane $lane capture region: [format {%.1f %.1f} [lindex $keep_out end 0] $y1] to [format {%.1f %.1f} [lindex $keep_out end 2] $y2] um"
}

# Find the store channels: the gaps between SRAM rows whose pin edges face each other
# The lower SRAM of such a pair is flipped, so its pins are on its top edge.
set rows_by_height {}
foreach sram $srams {
    lassign [box_of $sram] x1 y1 x2 y2
    dict lappend rows_by_height $y1 [list $y2 [$sram getOrient]]
}
set heights [lsort -real [dict keys $rows_by_height]]
set channels {}
for {set index 0} {$index < [llength $heights] - 1} {incr index} {
    set lower [lindex $heights $index]
    set upper [lindex $heights [expr {$index + 1}]]
    lassign [lindex [dict get $rows_by_height $lower] 0] lower_top orientation
    if {$orientation eq "MX"} {
        lappend channels [list $lower_top $upper]
        puts "store channel from [format %.1f $lower_top] to [format %.1f $upper] um"
    }
}

# Place the clusters' centres on a square grid, with the grid points inside a channel moved onto its middle line
# The core's sides are divided into as many equal steps as the pitch gives, so the grid stands centred in the core.
# A channel row serves the band between the two SRAMs, so a grid point there gives way to it.
proc grid_points {low high pitch} {
    set count [expr {round(($high - $low) / $pitch)}]
    set step [expr {($high - $low) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$low + ($index + 0.5) * $step}]
    }
    return $points
}
set grid_x [grid_points $core_left $core_right $spare_pitch]
set centres {}
foreach y [grid_points $core_bottom $core_top $spare_pitch] {
    set in_channel 0
    foreach channel $channels {
        if {$y >= [lindex $channel 0] && $y <= [lindex $channel 1]} {
            set in_channel 1
        }
    }
    if {!$in_channel} {
        foreach x $grid_x {
            lappend centres [list $x $y]
        }
    }
}
foreach channel $channels {
    set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    foreach x $grid_x {
        lappend centres [list $x $y]
    }
}

# Lay out a cluster in two rows
# The flip-flop, mux and strong buffer form the first row, the small gates the second, and each row ends with its
# tie cells.
set mix_masters {}
foreach {name master} $spare_mix {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master for spare $name"
    }
    dict set mix_masters $name $cell
}
set first_row {flop mux2 buffer_strong}
set width 0.0
set tie_width [ord::dbu_to_microns [[$db findMaster sg13g2_tielo] getWidth]]
set row_widths {0.0 0.0}
foreach {name master} $spare_mix {
    set row [expr {$name in $first_row ? 0 : 1}]
    lset row_widths $row [expr {[lindex $row_widths $row] + [ord::dbu_to_microns [[dict get $mix_masters $name] getWidth]]}]
}
set cluster_width [expr {max([lindex $row_widths 0], [lindex $row_widths 1]) + 2 * $tie_width}]
set cluster_height [expr {2 * $row_height}]

# Orientation of each row by its lower edge
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Find the nets that every spare flip-flop joins: core_clk, scan_en and the reset with the most registers
# A spare flip-flop is clocked and on the scan enable and reset trees from the start, so a fix that uses one wires
# only its data, and the timer checks its scan enable in shift mode like any other register's.
set core_clk [[[$block findInst u_pad_core_clk.u_cell] findITerm p2c] getNet]
set scan_en [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
set reset_loads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict incr reset_loads [[[$inst findITerm RESET_B] getNet] getName]
    }
}
set reset_net ""
dict for {name count} $reset_loads {
    if {$reset_net eq "" || $count > [dict get $reset_loads $reset_net]} {
        set reset_net $name
    }
}
puts "spare flip-flops join [$core_clk getName], [$scan_en getName] and $reset_net ([dict get $reset_loads $reset_net] registers)"
set reset_net [$block findNet $reset_net]

# Build and fix each cluster
set cluster 0
set dropped 0
foreach centre $centres {
    lassign $centre x y
    set x1 [expr {$core_left + round(($x - $cluster_width / 2 - $core_left) / $site_width) * $site_width}]
    set y1 [expr {$core_bottom + round(($y - $row_height - $core_bottom) / $row_height) * $row_height}]
    set cluster_box [list $x1 $y1 [expr {$x1 + $cluster_width}] [expr {$y1 + $cluster_height}]]
    set blocked 0
    foreach area $keep_out {
        if {[overlap $cluster_box $area]} {
            set blocked 1
        }
    }
    if {$blocked} {
        incr dropped
        continue
    }

    # Place the cells of each row from the left, ties last
    set low_pins {}
    set cells {}
    set row_x [list $x1 $x1]
    foreach {name master} [concat $spare_mix {tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tielo tie_3 sg13g2_tielo}] {
        set row [expr {$name in $first_row || $name in {tie_0 tie_1} ? 0 : 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$name]
        set row_y [expr {$y1 + $row * $row_height}]
        set origin_y [ord::microns_to_dbu $row_y]
        $inst setOrient [dict get $row_orient $origin_y]
        $inst setLocation [ord::microns_to_dbu [lindex $row_x $row]] $origin_y
        $inst setPlacementStatus FIRM
        lset row_x $row [expr {[lindex $row_x $row] + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        dict set cells $name $inst
        if {[string match tie_* $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {$name eq "flop" && $pin eq "CLK"} {
                $iterm connect $core_clk
            } elseif {$name eq "flop" && $pin eq "SCE"} {
                $iterm connect $scan_en
            } elseif {$name eq "flop" && $pin eq "RESET_B"} {
                $iterm connect $reset_net
            } else {
                lappend low_pins $iterm
            }
        }
    }

    # Tie the inputs low, at most tie_fanout pins to a tie cell
    set tie 0
    for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
        set tie_inst [dict get $cells tie_$tie]
        set low [odb::dbNet_create $block spare_${cluster}_low_$tie]
        [$tie_inst getFirstOutput] connect $low
        foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $low
        }
        set_dont_touch [$low getName]
        incr tie
    }
    if {$tie != 4} {
        error "cluster $cluster has [llength $low_pins] pins to tie low, which need $tie tie cells, not 4"
    }

    # Fix the cells, and keep the repair from taking out the gates and ties
    # The flip-flop stays free of dont_touch, so that the clock tree and the repair can move its clock, scan enable
    # and reset onto their trees.
    dict for {name inst} $cells {
        $inst setPlacementStatus FIRM
        if {$name ne "flop"} {
            set_dont_touch [$inst getName]
        }
    }
    incr cluster
}
global_connect
puts "spare cells: $cluster clusters of [expr {[llength $spare_mix] / 2}] cells and 4 tie cells, $dropped grid points dropped in keep-out areas"

write_db $::env(FLOW_DIR)/6_spares.odb
