# Slack of the merge and cluster loops

source scripts/load_design.tcl
if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    error "missing parasitics CHECK_SPEF"
}
read_spef $::env(CHECK_SPEF)

# Give the worst path's slack and end between two sets of registers
proc worst {from to kind} {
    set paths [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        error "no $kind path between the register sets"
    }
    set path [lindex $paths 0]
    return "[format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

# Time each plate's stores and engine
# The merge reads the four store heads of its plate and pops one in the same cycle, so its loop runs from the
# store registers through the engine's merge back to the store registers.
foreach plate {0 1} {
    set stores {}
    for {set store [expr {4 * $plate}]} {$store < 4 * $plate + 4} {incr store} {
        set stores [concat $stores [get_cells [format {u_core.g_store[%d].u_store.*} $store] -filter "is_sequential == true"]]
    }
    set engine [get_cells [format {u_core.g_plate[%d].u_engine.*} $plate] -filter "is_sequential == true"]
    foreach {label from to} [list merge_loop $stores $stores stores_to_engine $stores $engine engine_loop $engine $engine] {
        puts "LOOP corner=$::env(CHECK_CORNER) plate=$plate loop=$label setup=[worst $from $to max] hold=[worst $from $to min]"
    }
}
puts "LOOP done"
