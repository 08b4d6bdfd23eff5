# Detailed placement

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/8_trees.odb
source flow/liberty.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Connect the lockup latches and their ties to the supplies
global_connect

# Hold the scan enable tree as planned
# Later repairs would otherwise take a third of its repeaters out and put buffers of their own in.
source flow/trees.tcl
dict for {root_name pin} [tree_roots] {
    set repeaters {}
    set sinks [sinks_of [[ord::get_db_block] findNet $root_name] 0 repeaters]
    if {$pin ne "SCE" || [llength $sinks] < $fanout_tree_least} {
        continue
    }
    foreach inst $repeaters {
        $inst setDoNotTouch 1
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
    }
    puts "holding the [llength $repeaters] repeaters of the scan enable tree from $root_name"
}

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/9_placed.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v
