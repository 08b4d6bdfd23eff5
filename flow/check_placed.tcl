# Checks and figures of the placed design

source flow/settings.tcl
read_db $::env(FLOW_DIR)/9_placed.odb
source flow/liberty.tcl
set mode $::env(FLOW_MODE)
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}
set report [open $::env(FLOW_DIR)/placed_$mode.txt w]

# Report a figure to the log and the report file
proc figure {name value} {
    puts $::report "$name $value"
    puts "figure $name $value"
}

# Find endpoints that no constraint reaches
# The forwarded clock's own port is the source of its clock and is left out.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
sta::with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set listing 0
set unconstrained {}
foreach line [split $text "\n"] {
    if {[string match "Warning:*unconstrained endpoint*" $line]} {
        set listing 1
        continue
    }
    if {[string match "Warning:*" $line]} {
        set listing 0
    }
    set name [string trim $line]
    if {$listing && $name ne "" && $name ni $sources} {
        lappend unconstrained $name
    }
}
figure unconstrained_endpoints [llength $unconstrained]
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Hold the SRAMs inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend failures "SRAM $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "SRAM $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "SRAM $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "SRAMs $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
figure macros [llength $macros]
if {[llength $macros] != 8} {
    lappend failures "expected 8 SRAMs, found [llength $macros]"
}

# Find supply pins left off their nets
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
figure unconnected_supply_pins $open_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net is not in one piece: $message"
    }
}

# Measure area, cells and utilization over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure placed_cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure core_area_um2 [format %.0f $core_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Measure setup slack by clock, and hold, with ideal clocks before the tree
foreach clock [all_clocks] {
    set name [get_name $clock]
    set slacks [lmap path [find_timing_paths -to $clock -path_delay max -group_path_count 1] {$path slack}]
    if {[llength $slacks]} {
        figure setup_slack_${name}_ns [format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
    }
}
figure setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ns [format %.3f [total_negative_slack -max]]
figure hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

# Check legality
if {[catch {check_placement} message]} {
    lappend failures "placement is not legal: $message"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "placed design passes its checks in $mode mode"
