# ECO: routing of the changed nets alone

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/13_eco_spares.odb

set block [ord::get_db_block]
source flow/eco_common.tcl
set start_cells [record_cells $block]

# Read the nets whose pins the edit changed
set changed {}
set record [open $::env(FLOW_DIR)/eco_spares.txt]
foreach line [split [read $record] \n] {
    if {[lindex $line 0] eq "net"} {
        set net [$block findNet [lindex $line 1]]
        if {$net ne "NULL"} {
            dict set changed [$net getName] $net
        }
    }
}
close $record
puts "routing [dict size $changed] changed nets"

# Record every other net's wire, to show afterwards that the router left it alone
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set kept_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        dict set kept_wires [$net getName] [wire_shapes $net]
    }
}

# Hold every cell and every other net
set held [hold_others $block {} $changed]

# Route the changed nets globally beside the released routes
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl
define_mode_scenes $scene_libraries
set_repair_and_routing
global_route -start_incremental
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion.rpt

# Route in detail with the options that keep the router from adding cells
set eco_route_options {}
if {[info exists ::env(FLOW_ECO_ROUTE)] && $::env(FLOW_ECO_ROUTE) ne ""} {
    source $::env(FLOW_ECO_ROUTE)
}
puts "detailed route options: $eco_route_options"
set report $::env(FLOW_DIR)/route_drc.rpt
detailed_route -output_drc $report {*}$eco_route_options
set file [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "detailed route left $markers violations"
release_holds $held

# Check that the cells are the released ones and count the nets whose wires changed
if {[record_cells $block] ne $start_cells} {
    error "routing changed the cells of the database"
}
set rerouted {}
dict for {name shapes} $kept_wires {
    if {[wire_shapes [$block findNet $name]] ne $shapes} {
        lappend rerouted $name
    }
}
puts "nets rerouted besides the changed ones: [llength $rerouted] [lrange $rerouted 0 19]"
set record [open $::env(FLOW_DIR)/eco_route.txt w]
puts $record "changed_nets [dict size $changed]"
puts $record "other_nets_rerouted [llength $rerouted]"
foreach name $rerouted {
    puts $record "rerouted $name"
}
close $record

if {$markers != 0 || [llength $rerouted]} {
    error "the changed nets did not route alone and clean"
}
write_db $::env(FLOW_DIR)/11_repaired.odb
