# Clock trees

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/9_placed.odb

# Time both modes at the slow and fast corners
# Setup is repaired at the slow corner and hold at both, since sign-off times hold at the fast one.
source flow/common.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    dict for {corner libraries} $scene_libraries {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}
set_mode func
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_middle_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# Find an instance by name or stop
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Give the centre of an instance's pin, in um
proc pin_center {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Move a cell to a spot for the legalizer to settle
proc move_to {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# Move a pin onto another net, past a dont_touch mark on its instance
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Add a clock buffer between a net and some of its pins, named NAME_buffer and driving the net NAME
proc clock_buffer {name master input loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        reconnect $iterm $output
    }
    move_to $buffer $x $y
    return $buffer
}

# Gather each lane's capture registers by its pads, on a branch of their own
# The five capture registers stand together at the mean height of the lane's five data pads, just inside the core
# edge, so that the five wires from the pads are about equally long. Each register's test-mode delay mux stands
# on its pad side, and the nets from the pads and into the registers are held as they are, so that no repair puts
# a cell on one of them alone. The mux's test input gets a delay cell and a net of its own, which the shift-mode hold
# repair then lengthens, since it can't add a cell to a held net or part a pin from the functional one. The test clock
# mux stands beside them and drives them through one buffer, which the tree builder leaves alone.
set capture_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
    set heights {}
    foreach pad [list frame data_3 data_2 data_1 data_0] {
        lappend heights [lindex [pin_center [instance u_pad_rx${lane}_${pad}.u_cell] p2c] 1]
    }
    set y [expr {[tcl::mathop::+ {*}$heights] / 5.0}]
    set mux [instance u_core.u_clocks.u_rx${lane}_mux.u_cell]
    set west [expr {[lindex [pin_center $mux X] 0] < $core_middle_x}]
    set x [expr {$west ? $core_left + 4.0 : $core_right - 12.0}]
    set clock_pins {}
    set row -2
    set delays [list u_frame_delay]
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend delays g_data_delay\[$bit\].u_delay
    }
    foreach register [list capture_frame capture_data\[0\] capture_data\[1\] capture_data\[2\] capture_data\[3\]] delay $delays {
        set flop [instance u_core.g_lane\[$lane\].u_rx.${register}\$_DFF_PN0_]
        set delay_mux [instance u_core.g_lane\[$lane\].u_rx.$delay.u_cell]
        set delay_width [ord::dbu_to_microns [[$delay_mux getMaster] getWidth]]
        set flop_width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
        set row_y [expr {$y + $row * 3.78}]
        if {$west} {
            move_to $delay_mux $x $row_y
            move_to $flop [expr {$x + $delay_width + 0.48}] $row_y
        } else {
            move_to $delay_mux [expr {$x + $flop_width + 0.48}] $row_y
            move_to $flop $x $row_y
        }
        set_dont_touch [[[$flop findITerm D] getNet] getName]
        set pad_net [[$delay_mux findITerm A0] getNet]
        set test_name rx${lane}_[string map {\[ _ \] _ . _} $delay]
        set test_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] ${test_name}_test_cell]
        set test_net [odb::dbNet_create $block ${test_name}_test]
        [$test_cell findITerm A] connect $pad_net
        [$test_cell findITerm X] connect $test_net
        reconnect [$delay_mux findITerm A1] $test_net
        set_dont_touch [$pad_net getName]
        move_to $test_cell [lindex [pin_center $delay_mux A1] 0] [expr {$row_y + 3.78 * ($row < 0 ? -0.5 : 0.5)}]
        lappend clock_pins [$flop findITerm CLK]
        incr row
    }
    move_to $mux $x [expr {$y + 3 * 3.78}]
    set buffer [clock_buffer rx${lane}_capture_clock sg13g2_buf_4 [[$mux findITerm X] getNet] $clock_pins $x [expr {$y + 4 * 3.78}]]
    set_dont_touch [$buffer getName]
    lappend capture_nets rx${lane}_capture_clock
}
set_cts_config -skip_nets $capture_nets

# Put the forwarding register, its clock inverter and the pad's driver beside the tx_clk pad
lassign [pin_center [instance u_pad_tx_clk.u_cell] c2p] tx_x tx_y
set forward [instance u_core.u_framer.u_tx_clock.forward_q\$_DFF_NN0_]
move_to $forward $tx_x [expr {$core_top - 8.0}]
set forward_inverter [[[[$forward findITerm CLK] getNet] getFirstOutput] getInst]
move_to $forward_inverter $tx_x [expr {$core_top - 12.0}]
move_to [[[[[instance u_pad_tx_clk.u_cell] findITerm c2p] getNet] getFirstOutput] getInst] [expr {$tx_x + 8.0}] [expr {$core_top - 8.0}]

# Take the SRAMs' clock pins and the test clock muxes' core_clk inputs off core_clk until the tree stands
# The tree builder would give the macros a tree of their own, and the test muxes' inputs count only in shift
# mode, so all of them are hung on the built register tree at an arrival chosen below.
set core_clk_net [[[instance u_pad_core_clk.u_cell] findITerm p2c] getNet]
set srams {}
set test_clock_inputs {}
foreach iterm [$core_clk_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    } elseif {[string match *_mux.u_cell [$inst getName]]} {
        lappend test_clock_inputs $iterm
    } else {
        continue
    }
    $iterm disconnect
}
if {[llength $srams] != 8 || [llength $test_clock_inputs] != 6} {
    error "expected 8 SRAMs and 6 test clock muxes on core_clk, found [llength $srams] and [llength $test_clock_inputs]"
}

global_connect
detailed_placement

# Build the trees from the pads
# The builder lays the core_clk trunk itself from the southwest pad to the middle of the core and balances every
# branch to the farthest registers in the northeast. Leaves drive 8 pins at most, the kit's fanout limit, and are
# buf_1 to buf_4 sized to their cluster's pins and spread for a slew of 120 ps at the registers, against sign-off's
# 150 ps at the typical corner. With its own choice the builder drove the clusters of 90 to 170 um that the gated
# registers form with buf_4 to buf_16 for 84 ps. Given a leaf list it also takes inverters above the leaves. The
# make include names a script with the layout tool's option for the slew aim. The builder copies no gate: a copy of
# a test clock mux, made while the mux's core_clk input is off the net, would leave its registers without a clock in
# shift mode.
set cts_tool_options [tool_options FLOW_CTS_OPTIONS cts_tool_options]
clock_tree_synthesis -sink_clustering_size 8 -apply_ndr none -no_gate_clones \
    -sink_clustering_buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {*}$cts_tool_options

# Show where the core_clk trunk ends
set net $core_clk_net
set stages 0
while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    set stage [[lindex $loads 0] getInst]
    set net [[$stage getFirstOutput] getNet]
    incr stages
}
set branch [[$net getFirstOutput] getInst]
lassign [$branch getLocation] branch_x branch_y
puts "core_clk trunk: $stages stages from the pad to [$branch getName] at\
    [format {%.0f %.0f} [ord::dbu_to_microns $branch_x] [ord::dbu_to_microns $branch_y]] um,\
    the core's middle is at [format {%.0f %.0f} $core_middle_x $core_middle_y] um"

# Time the built trees
# The constraints are read again with the tree marked as built, as port delays follow the tree.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Find the timer's pin for a pin of the database
proc timer_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Give a pin's late arrival after a rising edge of a clock in functional mode at the slow corner, in ns
proc arrival {pin {clock core_clk}} {
    sta::with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r \[^:\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no arrival from $clock at [get_full_name $pin]: $text"
    }
    return $late
}

# Collect the nets of the core_clk tree above its clock gates, each with its polarity
set tree_nets {}
set level [list $core_clk_net 0]
while {[llength $level]} {
    set next {}
    foreach {net inverted} $level {
        dict set tree_nets $net $inverted
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend next [[[$iterm getInst] getFirstOutput] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend next [[[$iterm getInst] getFirstOutput] getNet] [expr {!$inverted}]
            }
        }
    }
    set level $next
}
puts "core_clk tree: [dict size $tree_nets] nets above the clock gates"

# Hang a pin on the core_clk tree where its rising arrival comes nearest a target
# Only nets in phase with the pad, within reach of the pin and with room under the fanout limit of 8 serve.
# A net whose driver stands over 60 um away feeds the pin through a buffer of its own, placed by that driver so
# that the tree net takes no long wire and its other registers keep their arrival. Up to eight candidates are tried,
# nearest estimate to the target first, each timed once hung, and the first whose timed arrival lies within the
# tolerance stays, since the estimate of a far feed missed by 0.37 ns on one layout. An early bound below the
# tolerance keeps a pin from landing ahead of its target by more than that.
proc hang_on_tree {iterm target name tolerance {reach 400.0} {early ""}} {
    upvar #0 tree_nets tree_nets
    if {$early eq ""} {
        set early $tolerance
    }
    lassign [pin_center [$iterm getInst] [[$iterm getMTerm] getName]] x y
    set candidates {}
    dict for {net inverted} $tree_nets {
        set driver [$net getFirstOutput]
        if {$inverted || $driver eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [pin_center [$driver getInst] [[$driver getMTerm] getName]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > $reach} {
            continue
        }
        set buffered [expr {$distance > 60.0}]
        set estimate [expr {[arrival [timer_pin $driver]] + ($buffered ? 0.12 + $distance * 0.0003 : 0.0)}]
        lappend candidates [list [expr {abs($estimate - $target)}] $net $estimate $buffered $driver_x $driver_y]
    }
    if {![llength $candidates]} {
        error "no net of the core_clk tree can take $name"
    }
    set tried {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        lassign $candidate - net estimate buffered driver_x driver_y
        if {$buffered} {
            set buffer [clock_buffer $name sg13g2_buf_8 $net [list $iterm] $driver_x [expr {$driver_y + 3.78}]]
        } else {
            $iterm connect $net
        }
        estimate_parasitics -placement
        set timed [arrival [timer_pin $iterm]]
        if {[string is double -strict $timed] && $timed >= $target - $early && $timed <= $target + $tolerance} {
            puts "$name: hung on [$net getName], [format %.2f $timed] ns (estimate [format %.2f $estimate]) for a\
                target of [format %.2f $target] ns"
            return
        }
        lappend tried "[$net getName] $timed"
        if {$buffered} {
            set output [[$buffer findITerm X] getNet]
            $iterm disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        } else {
            $iterm disconnect
        }
    }
    error "$name: no net of the core_clk tree brings it within $early ns before and $tolerance ns after\
        [format %.2f $target] ns (tried\
        [join $tried {, }])"
}

# Take the median arrival over some pins
proc median_arrival {pins {clock core_clk}} {
    set arrivals [lsort -real [lmap pin $pins {arrival $pin $clock}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Find the registers behind a pin, through buffers
proc readers {iterm} {
    set found {}
    set nets [list [$iterm getNet]]
    while {![llength $found] && [llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal]} {
                    continue
                } elseif {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    lappend found [$inst findITerm CLK]
                } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend next [[$inst getFirstOutput] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Clock each SRAM as early as its own part of the tree and core_clk's skew budget allow
# The macro's input hold time at the fast corner (0.33 to 0.39 ns) is longer than the short paths from the store's
# registers, and an earlier clock pin covers part of it in place of delay cells, while the 5.3 ns read gains the
# same time. The aim is 0.40 ns ahead of the latest core_clk register as timed here at the slow corner, and the pin
# takes the tree net within 400 um that comes nearest it: a feed from nearer the root, over a longer wire, read 0.3
# ns later here than on the routed layout and broke the 0.6 ns skew budget. A pin may land up to 0.5 ns after its
# aim but only 0.02 ns ahead of it: an SRAM hung 0.12 ns early read 0.655 ns of skew once routed, and with an aim of
# 0.45 ns two SRAMs that landed on their aim here read 0.612 ns once routed, 0.13 ns earlier than timed here.
set core_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "core_clk"} {
        set late [arrival $pin]
        if {[string is double -strict $late]} {
            lappend core_arrivals $late
        }
    }
}
set latest_register [tcl::mathfunc::max {*}$core_arrivals]
puts "core_clk: latest of [llength $core_arrivals] timed registers at [format %.2f $latest_register] ns"
foreach sram $srams {
    set registers [readers [$sram findITerm A_DOUT\[0\]]]
    if {![llength $registers]} {
        error "no register takes the read data of [$sram getName]"
    }
    set target [expr {min($latest_register - 0.40, [median_arrival [lmap register $registers {timer_pin $register}]] - 0.1)}]
    hang_on_tree [$sram findITerm A_CLK] $target [$sram getName]_clock 0.5 400.0 0.02
}

# Feed each test clock mux from the core_clk tree so that its registers meet the core registers in shift mode
# In shift mode core_clk reaches these registers through the mux, so the mux input is hung where its arrival,
# plus the branch behind the mux as timed in functional mode, matches the median of the core registers. A lane's
# branch can need a feed nearer the root than any net in reach, so it may land up to half of sign-off's 1.2 ns
# port skew in shift mode away from that aim, and the stage stops beyond it.
set core_median [median_arrival [all_registers -rise_clock core_clk -edge_triggered -clock_pins]]
foreach iterm $test_clock_inputs {
    set mux [$iterm getInst]
    regexp {u_(rx\d|spi|div)_mux} [$mux getName] -> kind
    set clock [dict get {rx0 rx0_clk rx1 rx1_clk rx2 rx2_clk rx3 rx3_clk spi spi_sck div tx_clk_div} $kind]
    set source [expr {$kind eq "div" ? "core_clk" : $clock}]
    set branch [expr {[median_arrival [all_registers -rise_clock $clock -edge_triggered -clock_pins] $clock] - [arrival [timer_pin [$mux findITerm A0]] $source]}]
    hang_on_tree $iterm [expr {$core_median - $branch}] [$mux getName]_test_clock 0.6 1500.0
}

# Feed the forwarding register's inverter from a level of the tree 0.9 ns ahead of the median register
# Its falling-edge insertion passes the pad's slower falling edge and the branch behind the inverter, and the
# early feed, found up to 1500 um away, keeps it within the budget. The forwarded clock has several ns of margin
# against the data.
set forward_input [$forward_inverter findITerm A]
set forward_net [$forward_input getNet]
$forward_input disconnect
hang_on_tree $forward_input [expr {$core_median - 0.9}] tx_clk_forward_clock 0.25 1500.0

# Remove a tree buffer that drove the inverter alone
if {[llength [$forward_net getITerms]] == 1} {
    set driver [[$forward_net getFirstOutput] getInst]
    puts "removing [$driver getName], which drove nothing but the forwarding register's inverter"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $forward_net
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slews, loads and fanout, setup, then hold
# This is the layout's first repair of slews, loads and fanout: one at placement as well added buffers that this
# one built again.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(FLOW_DIR)/10_cts.odb
