# Design, views and parasitics of one corner

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)

# Read the corner's Liberty from the timing view table, which the flow and sign-off read too
if {$corner ni {slow fast}} {
    error "unknown corner $corner"
}
foreach view [timing_views $corner] {
    read_liberty $view
}

# Read the layout, or a netlist without one
set kind [file extension $design]
if {$kind in {.def .v}} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $platform/lef/${sram_master}.lef
}
switch $kind {
    .odb {
        read_db $design
    }
    .def {
        read_def $design
    }
    .v {
        read_verilog $design
        link_design $::env(CHECK_TOP)
    }
    default {
        error "unknown design file type $design"
    }
}

# Read the constraints and propagate every clock
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Take parasitics from a SPEF, the routed wires, the placement, or none
set block [ord::get_db_block]
set routed 0
set placed 0
if {$block ne "NULL"} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isPad]} {
            set placed 1
            break
        }
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    # Hand the extraction to the timer through a SPEF, which plain OpenROAD needs too
    set spef $::env(CHECK_OUT)/$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires with the platform's nominal rules"
} elseif {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} else {
    set parasitics "none, pin loads only"
}
puts "CHECK corner=$corner parasitics=[string map {{ } _} $parasitics]"
