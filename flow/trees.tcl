# Fanout trees of scan_en and the resets: shared queries

# Tell a repeater: a buffer or an inverter
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

# Collect the pins behind a net through its repeaters, each with the count of inverters on the way
proc sinks_of {net parity repeaters_name} {
    upvar $repeaters_name repeaters
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend sinks {*}[sinks_of [[$inst getFirstOutput] getNet] [expr {$parity ^ $inverts}] repeaters]
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
    return $sinks
}

# Find the roots of the scan enable and reset trees, each with the register pin that it feeds
# A root is the first net before a scan enable or reset pin of a register that no repeater drives.
proc tree_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {SCE RESET_B} {
            set net [[$inst findITerm $pin] getNet]
            while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            dict set roots [$net getName] $pin
        }
    }
    return $roots
}
