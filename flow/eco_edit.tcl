# ECO: netlist edit on the released database

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(ECO_START)

set block [ord::get_db_block]
set database [ord::get_db]

# Read the patch: nets, cells with their pins, and register inputs to move
set new_nets {}
set new_cells {}
set moves {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] \n] {
    switch -- [lindex $line 0] {
        net { lappend new_nets [lindex $line 1] }
        cell { lappend new_cells [lrange $line 1 end] }
        reconnect { lappend moves [lrange $line 1 end] }
    }
}
close $patch_file

set added {}
set removed {}
set changed_nets {}

# Cells that the sweep may remove: combinational kit cells alone
set kept_masters {
    sg13g2_dfrbp* sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp* sg13g2_slgcp* sg13g2_sighold
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
}

proc removable {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_* $master]} {
        return 0
    }
    foreach pattern $::kept_masters {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in the database"
    }
    return $net
}

# Create the patch's nets and cells
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    odb::dbNet_create $block $name
}
foreach cell $new_cells {
    set pins [lassign $cell name master_name]
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name already exists"
    }
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [find_net $net_name]
        dict set changed_nets $net_name 1
    }
    lappend added $name
}
puts "added [llength $added] cells"

# Move each changed register input onto its new cone
set lost {}
foreach move $moves {
    lassign $move inst_name pin net_name was
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne $was} {
        error "$inst_name/$pin is not on $was"
    }
    $iterm disconnect
    $iterm connect [find_net $net_name]
    dict set changed_nets $net_name 1
    dict set changed_nets $was 1
    lappend lost $was
}
puts "reconnected [llength $moves] register inputs"

# Sweep the gates that no longer drive anything
# A net whose only remaining sinks are antenna diodes is dead too, and its diodes go with it.
while {[llength $lost]} {
    set net [$block findNet [lindex $lost 0]]
    set lost [lrange $lost 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
        continue
    }
    set driver ""
    set diodes {}
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {$master eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks} {
        continue
    }
    if {$driver ne "" && ![removable $driver]} {
        continue
    }
    foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
    }
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend lost [[$iterm getNet] getName]
                dict set changed_nets [[$iterm getNet] getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "removed [llength $removed] cells that drove nothing"

# Record the edit for the later ECO stages and the sign-off configuration
set record [open $::env(FLOW_DIR)/eco_edit.txt w]
foreach name $added {
    puts $record "added $name"
}
foreach name $removed {
    puts $record "removed $name"
}
foreach name [dict keys $changed_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $record "net $name"
    }
}
close $record

write_db $::env(FLOW_DIR)/13_eco_edit.odb
