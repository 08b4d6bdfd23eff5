# Clock tree and hold cell breakdown

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# Check the inputs
# CHECK_STRUCTURE_ONLY=1 prints the tree tables of a database without parasitics, to compare two tree stages.
set structure_only [expr {[info exists ::env(CHECK_STRUCTURE_ONLY)] && $::env(CHECK_STRUCTURE_ONLY) eq "1"}]
set inputs [list CHECK_DATABASE]
if {!$structure_only} {
    lappend inputs CHECK_SPEF_SLOW CHECK_SPEF_FAST
}
foreach input $inputs {
    if {![info exists ::env($input)] || $::env($input) eq "" || ![file readable $::env($input)]} {
        error "missing input $input"
    }
}
set typical_liberty [lindex [timing_views typical] 0]
if {![file readable $typical_liberty]} {
    error "missing typical Liberty $typical_liberty"
}

# Print a table, and stop on an empty one
proc table {title header rows} {
    if {![llength $rows]} {
        error "empty table: $title"
    }
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    puts "\n== $title"
    foreach row [concat [list $header] $rows] {
        set line {}
        foreach cell $row width $widths {
            lappend line [format "%-*s" $width $cell]
        }
        puts [string trimright [join $line "  "]]
    }
    flush stdout
}

# Give the median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Read the cell areas of the typical Liberty
puts "reading cell areas from $typical_liberty"
set cell_area [dict create]
set liberty [open $typical_liberty]
set cell ""
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
        dict set cell_area $cell $value
        set cell ""
    }
}
close $liberty
if {[dict size $cell_area] < 50} {
    error "read only [dict size $cell_area] cell areas from $typical_liberty"
}
proc area {master} {
    if {![dict exists $::cell_area $master]} {
        error "no area for $master in the typical Liberty"
    }
    return [dict get $::cell_area $master]
}

# Read the layout, and for timing both corners with sign-off's parasitics
set scene_libraries [dict create slow [timing_views slow] fast [timing_views fast]]
if {!$structure_only} {
    dict for {corner libraries} $scene_libraries {
        foreach library $libraries {
            read_liberty $library
        }
    }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $::env(CHECK_DATABASE)"
}

# Find the instance of a name or stop
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Name the unit of an instance from its hierarchy
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {![regexp {^u_core\.((g_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+)} $name -> unit]} {
        if {[regexp {^u_core\.([a-z_]+)} $name -> unit]} {
            return $unit
        }
        return top
    }
    return $unit
}

# Name the region of the core in a 4x4 grid, columns west to east and rows south to north
set core [$block getCoreArea]
proc region_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min(3, max(0, ($x - [$::core xMin]) * 4 / ([$::core xMax] - [$::core xMin])))}]
    set row [expr {min(3, max(0, ($y - [$::core yMin]) * 4 / ([$::core yMax] - [$::core yMin])))}]
    return "x${column}y${row}"
}

# Tell the kind of a tree cell from its name: the tree builder's, the flow's own branch, or the netlist's
proc cell_kind {name} {
    if {[string match clkbuf_* $name] || [string match clkload* $name]} {
        return builder
    } elseif {[string match *_clock_buffer $name]} {
        return flow
    }
    return netlist
}

# Walk each clock tree from its root
# Buffers and inverters are tree cells. A clock gate starts a subtree of its own, whose level count restarts at its
# slew buffer. A test clock mux is a boundary: core_clk reaches it through a feed of the flow, and its output is
# the root of the clock that its functional input carries. Registers, SRAM clock pins and the rest are sinks.
set roots [list \
    core_clk [[[instance u_pad_core_clk.u_cell] findITerm p2c] getNet] \
    tx_clk_div [[[instance u_core.u_framer.u_tx_clock.u_div_mux.u_cell] findITerm X] getNet] \
    spi_sck [[[instance u_core.u_clocks.u_spi_mux.u_cell] findITerm X] getNet]]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend roots rx${lane}_clk [[[instance u_core.u_clocks.u_rx${lane}_mux.u_cell] findITerm X] getNet]
}
puts "walking [expr {[llength $roots] / 2}] clock trees from their roots"
set tree_cells {}
set gates {}
set sinks {}
set seen [dict create]
foreach {clock root} $roots {
    # Each entry: net, part, level of the net's driver in the part, cells from the root, fanout-1 cells on the way
    set queue [list [list $root upper 0 0 0 ""]]
    while {[llength $queue]} {
        set next {}
        foreach entry $queue {
            lassign $entry net part level depth singles gate
            if {[dict exists $seen [$net getName]]} {
                error "clock net [$net getName] reached twice"
            }
            dict set seen [$net getName] 1
            set loads [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            set fanout [llength $loads]
            foreach iterm $loads {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
                    set output [[$inst getFirstOutput] getNet]
                    set out_fanout 0
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            incr out_fanout
                        }
                    }
                    set driven_cells 0
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
                            incr driven_cells
                        }
                    }
                    set single [expr {$out_fanout == 1 && $driven_cells == 1}]
                    lappend tree_cells [dict create clock $clock part $part level [expr {$level + 1}] master $master \
                        name [$inst getName] kind [cell_kind [$inst getName]] fanout $out_fanout single $single \
                        region [region_of $inst] gate $gate area [area $master]]
                    lappend next [list $output $part [expr {$level + 1}] [expr {$depth + 1}] \
                        [expr {$singles + $single}] $gate]
                } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                    lappend gates [dict create clock $clock name [$inst getName] level $level depth $depth \
                        unit [unit_of [$inst getName]]]
                    lappend next [list [[$inst findITerm GCLK] getNet] below 0 [expr {$depth + 1}] $singles \
                        [$inst getName]]
                } else {
                    set kind other
                    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && $pin eq "CLK"} {
                        set kind register
                    } elseif {$master eq $sram_master} {
                        set kind sram
                    } elseif {[string match sg13g2_mux2_* $master]} {
                        set kind test_mux
                    }
                    lappend sinks [dict create clock $clock part $part kind $kind name [$inst getName] pin $pin \
                        master $master level $level depth $depth singles $singles gate $gate \
                        unit [unit_of [$inst getName]] region [region_of $inst]]
                }
            }
        }
        set queue $next
    }
}
puts "[llength $tree_cells] tree cells, [llength $gates] clock gates, [llength $sinks] sink pins"

# Tree cells by clock, part, level and master
set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 inv}
set count [dict create]
foreach cell $tree_cells {
    if {[dict get $cell kind] ne "builder"} {
        continue
    }
    set master [dict get $cell master]
    if {[string match sg13g2_inv_* $master]} {
        set master inv
    }
    set key [list [dict get $cell clock] [dict get $cell part] [dict get $cell level]]
    dict update count $key entry {
        dict incr entry $master
        dict incr entry cells
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [dict get $cell area]}]
        dict set entry fanout [expr {([dict exists $entry fanout] ? [dict get $entry fanout] : 0) + [dict get $cell fanout]}]
        dict incr entry singles [dict get $cell single]
    }
}
set rows {}
foreach key [lsort -dictionary [dict keys $count]] {
    set entry [dict get $count $key]
    set row $key
    foreach master $masters {
        lappend row [expr {[dict exists $entry $master] ? [dict get $entry $master] : 0}]
    }
    lappend rows [concat $row [list [dict get $entry cells] [dict get $entry singles] \
        [format %.1f [dict get $entry area]] [format %.2f [expr {double([dict get $entry fanout]) / [dict get $entry cells]}]]]]
}
table "Tree builder cells by clock, part and level (level 1 follows the root or the gate; part upper is above the clock gates)" \
    [concat {clock part level} [lmap master $masters {string map {sg13g2_ {}} $master}] {cells driving_one_cell area_um2 mean_fanout}] $rows

# Tree cells by clock, part and master
set count [dict create]
foreach cell $tree_cells {
    set key [list [dict get $cell clock] [dict get $cell part] [dict get $cell kind] [dict get $cell master]]
    dict update count $key entry {
        dict incr entry cells
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [dict get $cell area]}]
    }
}
set rows {}
foreach key [lsort -dictionary [dict keys $count]] {
    set entry [dict get $count $key]
    lappend rows [concat $key [list [dict get $entry cells] [format %.1f [dict get $entry area]]]]
}
table "Tree cells by clock, part, kind (builder or the flow's own branch) and master" \
    {clock part kind master cells area_um2} $rows

# Fanout distribution of the tree builder's cells
set count [dict create]
foreach cell $tree_cells {
    if {[dict get $cell kind] ne "builder"} {
        continue
    }
    set fanout [dict get $cell fanout]
    dict incr count [list [dict get $cell clock] [dict get $cell part] [expr {$fanout > 8 ? ">8" : $fanout}]]
}
set rows {}
set fanouts {1 2 3 4 5 6 7 8 >8}
set parts [lsort -unique [lmap key [dict keys $count] {lrange $key 0 1}]]
foreach part [lsort -dictionary $parts] {
    lappend rows [concat $part [lmap fanout $fanouts {
        expr {[dict exists $count [list {*}$part $fanout]] ? [dict get $count [list {*}$part $fanout]] : 0}
    }]]
}
table "Tree builder cells by pins driven" [concat {clock part} $fanouts] $rows

# The flow's own branches
set rows {}
foreach cell $tree_cells {
    if {[dict get $cell kind] ne "builder"} {
        lappend rows [list [dict get $cell name] [dict get $cell kind] [dict get $cell master] [dict get $cell clock] [dict get $cell part] \
            [dict get $cell level] [dict get $cell fanout] [dict get $cell area]]
    }
}
table "Clock cells other than the tree builder's: the flow's own branches (SRAM clock buffers, capture clock buffers, test clock feeds, forwarding clock) and the netlist's clock inverters" \
    {cell kind master clock part level fanout area_um2} $rows

# Sinks by clock, part and kind
set count [dict create]
foreach sink $sinks {
    dict incr count [list [dict get $sink clock] [dict get $sink part] [dict get $sink kind]]
}
foreach gate $gates {
    dict incr count [list [dict get $gate clock] upper clock_gate]
}
table "Sink pins by clock, part and kind" {clock part kind pins} \
    [lmap key [lsort -dictionary [dict keys $count]] {concat $key [dict get $count $key]}]

# Give the least tree for some sinks: leaves of 8 pins, and levels of at most 8 above them up to one cell
proc least_tree {pins} {
    set cells [expr {($pins + 7) / 8}]
    set level $cells
    while {$level > 1} {
        set level [expr {($level + 7) / 8}]
        incr cells $level
    }
    return $cells
}

# Each clock gate's subtree against its least tree
# The least tree is the gate's slew buffer, ceil(registers/8) leaves and the levels of fanout 8 above them. Its
# cells are priced at sg13g2_buf_4, the slew buffer at its placed master.
set leaf_area [area sg13g2_buf_4]
set gate_cells [dict create]
foreach cell $tree_cells {
    if {[dict get $cell part] eq "below" && [dict get $cell kind] eq "builder"} {
        dict update gate_cells [dict get $cell gate] entry {
            dict incr entry cells
            dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [dict get $cell area]}]
            if {[dict get $cell level] == 1} {
                dict set entry slew [dict get $cell master]
            }
            dict set entry depth [expr {max([dict get $cell level], [dict exists $entry depth] ? [dict get $entry depth] : 0)}]
            dict incr entry singles [dict get $cell single]
        }
    }
}
set gate_sinks [dict create]
foreach sink $sinks {
    if {[dict get $sink part] eq "below"} {
        dict incr gate_sinks [dict get $sink gate]
    }
}
set rows {}
set least_by [dict create]

# Add one gate's subtree to the sums of a key, with the cells over and under its least tree where asked
proc add_gate_sum {key registers entry least least_area least_depth count_over} {
    dict update ::least_by $key sum {
        dict incr sum gates
        dict incr sum sinks $registers
        dict incr sum placed [dict get $entry cells]
        dict incr sum least $least
        dict set sum placed_area [expr {([dict exists $sum placed_area] ? [dict get $sum placed_area] : 0.0) + [dict get $entry area]}]
        dict set sum least_area [expr {([dict exists $sum least_area] ? [dict get $sum least_area] : 0.0) + $least_area}]
        dict incr sum extra_levels [expr {[dict get $entry depth] - $least_depth}]
        if {$count_over} {
            set over [expr {[dict get $entry cells] - $least}]
            dict incr sum [expr {$over > 0 ? "over" : "under"}] $over
        }
    }
}

foreach gate $gates {
    set name [dict get $gate name]
    set registers [expr {[dict exists $gate_sinks $name] ? [dict get $gate_sinks $name] : 0}]
    if {![dict exists $gate_cells $name]} {
        error "clock gate $name has no subtree"
    }
    set entry [dict get $gate_cells $name]
    set least [expr {1 + [least_tree $registers]}]
    set least_area [expr {[area [dict get $entry slew]] + [least_tree $registers] * $leaf_area}]
    set leaves [expr {($registers + 7) / 8}]
    set least_depth [expr {2 + int(ceil(log(max(1, $leaves)) / log(8)))}]
    lappend rows [list $name [dict get $gate clock] [dict get $gate unit] [dict get $gate depth] $registers \
        [dict get $entry cells] $least [expr {[dict get $entry cells] - $least}] [dict get $entry singles] \
        [dict get $entry depth] $least_depth [dict get $entry slew] [format %.1f [dict get $entry area]] \
        [format %.1f $least_area]]
    foreach part [list below [dict get $gate unit]] {
        add_gate_sum [list [dict get $gate clock] $part] $registers $entry $least $least_area $least_depth \
            [expr {$part eq "below"}]
    }
}
table "Clock gates: registers, subtree and least subtree (cells below the gate, tree builder only)" \
    {gate clock unit cells_above registers placed least excess driving_one_cell levels least_levels slew_buffer placed_um2 least_um2} $rows

# The upper parts against their least trees
# Sinks of an upper part are the pins on its nets other than the builder's own cells: registers, gates, SRAM and
# test feeds, test muxes.
set upper [dict create]
foreach cell $tree_cells {
    if {[dict get $cell part] eq "upper" && [dict get $cell kind] eq "builder"} {
        dict update upper [dict get $cell clock] entry {
            dict incr entry cells
            dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [dict get $cell area]}]
        }
    } elseif {[dict get $cell part] eq "upper" && [dict get $cell level] >= 1} {
        dict update upper [dict get $cell clock] entry {
            dict incr entry flow_sinks
        }
    }
}
foreach sink $sinks {
    if {[dict get $sink part] eq "upper" && [dict get $sink level] > 0} {
        dict update upper [dict get $sink clock] entry {
            dict incr entry sinks
        }
    }
}
foreach gate $gates {
    dict update upper [dict get $gate clock] entry {
        dict incr entry sinks
    }
}
set rows {}
set totals [dict create]
foreach {clock root} $roots {
    set entry [dict get $upper $clock]
    set pins [expr {[dict get $entry sinks] + ([dict exists $entry flow_sinks] ? [dict get $entry flow_sinks] : 0)}]
    set least [least_tree $pins]
    set least_area [expr {$least * $leaf_area}]
    lappend rows [list $clock upper - $pins [dict get $entry cells] $least [expr {[dict get $entry cells] - $least}] \
        [format %.1f [dict get $entry area]] [format %.1f $least_area] \
        [format %.1f [expr {[dict get $entry area] - $least_area}]] - - -]
    dict incr totals placed [dict get $entry cells]
    dict incr totals least $least
    dict set totals placed_area [expr {([dict exists $totals placed_area] ? [dict get $totals placed_area] : 0.0) + [dict get $entry area]}]
    dict set totals least_area [expr {([dict exists $totals least_area] ? [dict get $totals least_area] : 0.0) + $least_area}]
    if {[dict exists $least_by [list $clock below]]} {
        set sum [dict get $least_by [list $clock below]]
        lappend rows [list $clock below [dict get $sum gates] [dict get $sum sinks] [dict get $sum placed] \
            [dict get $sum least] [expr {[dict get $sum placed] - [dict get $sum least]}] \
            [format %.1f [dict get $sum placed_area]] [format %.1f [dict get $sum least_area]] \
            [format %.1f [expr {[dict get $sum placed_area] - [dict get $sum least_area]}]] [dict get $sum extra_levels] \
            [expr {[dict exists $sum over] ? [dict get $sum over] : 0}] [expr {[dict exists $sum under] ? [dict get $sum under] : 0}]]
        dict incr totals placed [dict get $sum placed]
        dict incr totals least [dict get $sum least]
        dict set totals placed_area [expr {[dict get $totals placed_area] + [dict get $sum placed_area]}]
        dict set totals least_area [expr {[dict get $totals least_area] + [dict get $sum least_area]}]
    }
}
lappend rows [list all - - - [dict get $totals placed] [dict get $totals least] \
    [expr {[dict get $totals placed] - [dict get $totals least]}] [format %.1f [dict get $totals placed_area]] \
    [format %.1f [dict get $totals least_area]] \
    [format %.1f [expr {[dict get $totals placed_area] - [dict get $totals least_area]}]] - - -]
table "Placed tree against the least tree (tree builder cells; least cells priced at sg13g2_buf_4, a gate's slew buffer at its master)" \
    {clock part gates sink_pins placed least excess placed_um2 least_um2 excess_um2 extra_levels cells_over_in_gates_above_least cells_under_in_gates_below_least} $rows

set rows {}
foreach key [lsort -dictionary [dict keys $least_by]] {
    if {[lindex $key 1] eq "below"} {
        continue
    }
    set sum [dict get $least_by $key]
    lappend rows [list {*}$key [dict get $sum gates] [dict get $sum sinks] [dict get $sum placed] [dict get $sum least] \
        [expr {[dict get $sum placed] - [dict get $sum least]}] [format %.1f [dict get $sum placed_area]] \
        [format %.1f [dict get $sum least_area]] [dict get $sum extra_levels]]
}
table "Clock gate subtrees against their least trees, by unit" \
    {clock unit gates registers placed least excess placed_um2 least_um2 extra_levels} $rows

# Cells that drive one tree cell alone, by region, for the trunk and the balancing chains
set count [dict create]
foreach cell $tree_cells {
    if {[dict get $cell kind] eq "builder" && [dict get $cell clock] eq "core_clk"} {
        set key [list [dict get $cell part] [dict get $cell region]]
        dict update count $key entry {
            dict incr entry cells
            dict incr entry singles [dict get $cell single]
            if {[dict get $cell single]} {
                dict set entry single_area [expr {([dict exists $entry single_area] ? [dict get $entry single_area] : 0.0) + [dict get $cell area]}]
            }
        }
    }
}
set register_count [dict create]
foreach sink $sinks {
    if {[dict get $sink clock] eq "core_clk" && [dict get $sink kind] eq "register"} {
        dict update register_count [dict get $sink region] entry {
            dict incr entry registers
            dict set entry depth [expr {([dict exists $entry depth] ? [dict get $entry depth] : 0) + [dict get $sink depth]}]
            dict set entry singles [expr {([dict exists $entry singles] ? [dict get $entry singles] : 0) + [dict get $sink singles]}]
        }
    }
}
set rows {}
foreach key [lsort -dictionary [dict keys $count]] {
    set entry [dict get $count $key]
    set region [lindex $key 1]
    set registers [expr {[dict exists $register_count $region] ? [dict get $register_count $region registers] : 0}]
    set mean_depth -
    set mean_singles -
    if {$registers} {
        set mean_depth [format %.2f [expr {double([dict get $register_count $region depth]) / $registers}]]
        set mean_singles [format %.2f [expr {double([dict get $register_count $region singles]) / $registers}]]
    }
    lappend rows [list {*}$key [dict get $entry cells] [dict get $entry singles] \
        [format %.1f [expr {[dict exists $entry single_area] ? [dict get $entry single_area] : 0.0}]] \
        $registers $mean_depth $mean_singles]
}
table "core_clk tree builder cells by region (x west to east, y south to north): cells that drive one tree cell alone, and each region's registers with the mean cells and one-cell drivers from the pad (gates counted)" \
    {part region cells driving_one_cell driving_one_um2 registers mean_cells_from_pad mean_one_cell_drivers_on_path} $rows

if {$structure_only} {
    puts "\nCHECK done structure_only=1"
    exit
}

# Time both modes at both corners with sign-off's parasitics
puts "\nreading sign-off's parasitics and the constraints of both modes"
read_spef -name slow $::env(CHECK_SPEF_SLOW)
read_spef -name fast $::env(CHECK_SPEF_FAST)
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_slow -mode func -liberty [dict get $scene_libraries slow] -spef slow
define_scene func_fast -mode func -liberty [dict get $scene_libraries fast] -spef fast
define_scene shift_fast -mode shift -liberty [dict get $scene_libraries fast] -spef fast
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Give the rising-edge arrivals of a clock at a pin in a scene, early and late, or nothing for the falling edge
proc arrivals {pin scene {clock core_clk}} {
    sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

# core_clk arrivals at the registers and SRAM clock pins, by unit and by region
set pad_pin [get_pins u_pad_core_clk.u_cell/pad]
set rows {}
foreach scene {func_slow func_fast} {
    set pad_late [lindex [arrivals $pad_pin $scene] 1]
    if {$pad_late eq ""} {
        error "no rising arrival of core_clk at the pad in $scene"
    }
    set by_unit [dict create]
    set by_region [dict create]
    set skipped 0
    foreach sink $sinks {
        if {[dict get $sink clock] ne "core_clk" || [dict get $sink kind] ni {register sram}} {
            continue
        }
        set pin [get_pins "[dict get $sink name]/[dict get $sink pin]"]
        set times [arrivals $pin $scene]
        if {![llength $times]} {
            incr skipped
            continue
        }
        set insertion [expr {[lindex $times 1] - $pad_late}]
        dict lappend by_unit [dict get $sink unit] $insertion
        dict lappend by_region [dict get $sink region] $insertion
        dict lappend by_unit all $insertion
    }
    puts "$scene: $skipped core_clk sink pins take the falling edge and are left out"
    foreach {kind groups} [list unit $by_unit region $by_region] {
        foreach group [lsort -dictionary [dict keys $groups]] {
            set values [dict get $groups $group]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            lappend rows [list [string map {func_ {}} $scene] $kind $group [llength $values] [format %.3f $low] \
                [format %.3f [median $values]] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
        }
    }
}
table "core_clk insertion from the pad (late arrival, ns) at the registers and SRAM clock pins, by unit and region" \
    {corner by group pins min median max skew} $rows

# Follow a hold cell's output to the pins it serves, through other hold cells, buffers, inverters and the lane
# delay muxes
proc is_hold_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_dlygate* $master] || [string match hold* [$inst getName]]}]
}
proc served {inst} {
    set found {}
    set net [[$inst getFirstOutput] getNet]
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName] output_port top]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_hold_cell $load] || [string match *_delay.u_cell [$load getName]] \
            || [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
            lappend found {*}[served $load]
        } elseif {[string match sg13g2_IOPad* [$master getName]]} {
            lappend found [list pin [$load getName]/$pin output_port pads]
        } elseif {[$master getName] eq $::sram_master} {
            lappend found [list pin [$load getName]/$pin sram_input [unit_of [$load getName]]]
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            set kind [dict get {D D SCD SI SCE SE RESET_B reset} $pin]
            lappend found [list pin [$load getName]/$pin $kind [unit_of [$load getName]]]
        } else {
            lappend found [list pin [$load getName]/$pin logic [unit_of [$load getName]]]
        }
    }
    return $found
}

puts "\nfollowing the delay cells and hold buffers to their endpoints"
set hold_groups [dict create]
set endpoint_group [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr hold_cells
    set ends [served $inst]
    if {![llength $ends]} {
        error "hold cell [$inst getName] serves no pin"
    }
    # Count a cell on a wide net, such as the scan enable tree, against the net and time none of its pins
    if {[llength $ends] > 64} {
        set ends [list [list net [[[$inst getFirstOutput] getNet] getName] "wide_net_[llength $ends]_pins" top]]
    }
    set keys [lsort -unique [lmap end $ends {list [lindex $end 3] [lindex $end 2]}]]
    set key [expr {[llength $keys] == 1 ? [lindex $keys 0] : [list shared [join [lsort -unique [lmap k $keys {lindex $k 1}]] +]]}]
    set master [[$inst getMaster] getName]
    dict update hold_groups $key entry {
        dict incr entry cells
        dict incr entry $master
        dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + [area $master]}]
    }
    foreach end $ends {
        if {[lindex $end 0] eq "pin"} {
            dict set endpoint_group [lindex $end 1] $key
        }
    }
}
set rows {}
set hold_masters {}
dict for {key entry} $hold_groups {
    foreach master [dict keys $entry] {
        if {[string match sg13g2_* $master] && $master ni $hold_masters} {
            lappend hold_masters $master
        }
    }
}
set hold_masters [lsort $hold_masters]
set hold_area 0.0
foreach key [lsort -dictionary [dict keys $hold_groups]] {
    set entry [dict get $hold_groups $key]
    set endpoints [llength [lmap {pin group} $endpoint_group {if {$group ne $key} continue; set pin}]]
    lappend rows [concat $key $endpoints [dict get $entry cells] \
        [lmap master $hold_masters {expr {[dict exists $entry $master] ? [dict get $entry $master] : 0}}] \
        [format %.1f [dict get $entry area]]]
    set hold_area [expr {$hold_area + [dict get $entry area]}]
}
lappend rows [concat {all -} [dict size $endpoint_group] $hold_cells [lmap master $hold_masters {list -}] [format %.1f $hold_area]]
table "Delay cells and hold buffers by the unit and pin kind of the endpoints they serve" \
    [concat {unit pin_kind endpoints cells} [lmap master $hold_masters {string map {sg13g2_ {}} $master}] area_um2] $rows

# Time the hold of each endpoint that a hold cell serves, at the fast corner
# Scan pins are timed in shift mode, the others in both modes with the worse one kept. The data path without the delay cells
# takes off the arcs through hold cells and lane delay muxes' test inputs.
puts "timing the hold of [dict size $endpoint_group] endpoints at the fast corner"
set timed [dict create]
dict for {pin_name key} $endpoint_group {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        error "no timer pin $pin_name"
    }
    set end ""
    set scenes [expr {[lindex [split $pin_name /] end] in {SCD SCE} ? {shift_fast} : {func_fast shift_fast}}]
    foreach candidate $scenes {
        set_scene $candidate
        if {[lindex $key 1] eq "output_port"} {
            set ends [find_timing_paths -through $pin -path_delay min -scenes $candidate]
        } else {
            set ends [find_timing_paths -to $pin -path_delay min -scenes $candidate]
        }
        if {[llength $ends] && ($end eq "" || [[lindex $ends 0] slack] < [$end slack])} {
            set end [lindex $ends 0]
            set scene $candidate
        }
    }
    if {$end eq ""} {
        dict set timed $pin_name [list $key - unconstrained]
        continue
    }
    set points [get_property $end points]
    set delay_cells 0.0
    set previous ""
    set previous_arrival 0.0
    set hops 0
    foreach point $points {
        set point_pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        set name [get_full_name $point_pin]
        if {$previous ne ""} {
            set inst_name [join [lrange [split $name /] 0 end-1] /]
            set previous_inst [join [lrange [split $previous /] 0 end-1] /]
            if {$inst_name eq $previous_inst} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && ([is_hold_cell $inst] || ([string match *_delay.u_cell $inst_name] && [string match */A1 $previous]))} {
                    set delay_cells [expr {$delay_cells + $arrival - $previous_arrival}]
                    incr hops
                }
            }
        }
        set previous $name
        set previous_arrival $arrival
    }
    set start [get_full_name [get_property $end startpoint]]
    # Take an input port's launch as the arrival at the port, its input delay included
    set launch [sta::time_sta_ui [[lindex $points 0] arrival]]
    set start_inst [join [lrange [split $start /] 0 end-1] /]
    if {$start_inst ne ""} {
        set launch ""
        set clock_pin [get_pins -quiet $start_inst/CLK]
        if {[llength $clock_pin]} {
            set clock_name [get_name [$end source_clk]]
            set times [arrivals $clock_pin $scene $clock_name]
            if {[llength $times]} {
                set launch [lindex $times 0]
            }
        }
    }
    set data [sta::time_sta_ui [$end data_arrival_time]]
    set capture [sta::time_sta_ui [$end target_clk_arrival]]
    set slack [sta::time_sta_ui [$end slack]]
    dict set timed $pin_name [list $key $scene $slack $start $launch $capture $data $delay_cells $hops]
}

# The worst 20 endpoints of each group with 20 or more endpoints, and the cause of every group's hold need
# The hold is made by skew where the slack without the delay cells would be positive with the capture clock as early
# as the launch clock, and by a short path where even that would fail.
set rows {}
set cause_rows {}
foreach key [lsort -dictionary [dict keys $hold_groups]] {
    set members {}
    dict for {pin_name record} $timed {
        if {[lindex $record 0] eq $key && [lindex $record 2] ne "unconstrained"} {
            lappend members [concat [list $pin_name] [lrange $record 1 end]]
        }
    }
    set skew_made 0
    set short 0
    set unknown 0
    set skews {}
    set paths {}
    foreach member $members {
        lassign $member pin_name scene slack start launch capture data delay_cells hops
        if {$launch eq ""} {
            incr unknown
            continue
        }
        set path [expr {$data - $launch - $delay_cells}]
        set bare [expr {$slack - $delay_cells}]
        lappend skews [expr {$capture - $launch}]
        lappend paths $path
        if {$bare >= 0} {
            continue
        } elseif {$bare + ($capture - $launch) >= 0} {
            incr skew_made
        } else {
            incr short
        }
    }
    set not_needed [expr {[llength $members] - $skew_made - $short - $unknown}]
    lappend cause_rows [list {*}$key [llength $members] $skew_made $short $not_needed $unknown \
        [expr {[llength $skews] ? [format %.3f [median $skews]] : "-"}] \
        [expr {[llength $paths] ? [format %.3f [median $paths]] : "-"}]]
    if {[llength $members] < 20} {
        continue
    }
    foreach member [lrange [lsort -real -index 2 $members] 0 19] {
        lassign $member pin_name scene slack start launch capture data delay_cells hops
        set path [expr {$launch eq "" ? "-" : [format %.3f [expr {$data - $launch - $delay_cells}]]}]
        lappend rows [list {*}$key $pin_name [string map {_fast {}} $scene] [format %.3f $slack] $start \
            [expr {$launch eq "" ? "-" : [format %.3f $launch]}] [format %.3f $capture] \
            [expr {$launch eq "" ? "-" : [format %.3f [expr {$capture - $launch}]]}] $path [format %.3f $delay_cells] $hops]
    }
}
table "Hold at the fast corner, worst 20 endpoints of each group of 20 or more (ns; path is launch clock pin to endpoint without the delay cells)" \
    {unit pin_kind endpoint mode slack startpoint launch_clock capture_clock skew path delay_cells delay_hops} $rows
table "Cause of the hold need by group at the fast corner: endpoints whose slack without the delay cells would fail, by skew (met with capture as early as launch) or by a short path" \
    {unit pin_kind endpoints by_skew short_path met_without unknown median_skew median_path} $cause_rows

puts "\nCHECK done"
