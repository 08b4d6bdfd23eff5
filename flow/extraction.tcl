# Extraction of the routed layout

# Extract the routed nets into a SPEF at the rules' nominal values
# Cut resistance comes from the technology LEF, because the platform's RC script leaves its estimate values in the
# database's cut layers and extraction reads them from there. A bond-pad net joins the pad cell's pad pin, the bond
# pad and the port by abutment and has no routed wire, yet extraction reads the pad pin's stack of six metals, which
# lies inside the pad cell's obstruction metal, as about 1.6 pF of wire. The pad's Liberty view gives the load of its
# pad pin, and sign-off extracts routed wire alone, so nets without wire are left out of the SPEF.
proc extract_routed {spef} {
    global platform
    set tech [ord::get_db_tech]
    set channel [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    set type ""
    set cuts 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set type ""
            continue
        }
        if {[regexp {^END\s} $line]} {
            set layer ""
            continue
        }
        regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
        if {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr cuts
        }
    }
    close $channel
    if {$cuts == 0} {
        error "no cut resistance in $platform/lef/sg13g2_tech.lef"
    }

    # Choose the extraction engine where the make include names a script
    if {[info exists ::env(FLOW_EXTRACTION)] && $::env(FLOW_EXTRACTION) ne ""} {
        puts "setting up extraction with $::env(FLOW_EXTRACTION)"
        source $::env(FLOW_EXTRACTION)
    } else {
        puts "extraction with the default engine: FLOW_EXTRACTION is not set"
    }

    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

    set routed_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend routed_nets [$net getName]
        }
    }
    write_spef -nets $routed_nets $spef
    return [llength $routed_nets]
}

# Copy a SPEF with its capacitance unit multiplied by a corner's factor
proc scale_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set unit ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$} $line -> unit]} {
            puts $output "*C_UNIT [expr {$unit * $factor}] PF"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {$unit eq ""} {
        error "no *C_UNIT line in PF in $source"
    }
}
