# Core utilization and placed cell count

source scripts/load_design.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Return an instance's connected output pin, or NULL
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Tell whether an output carries a clock, by the net's use or by the timer in functional mode
# The placed database marks no net as a clock before the trees are built, so the timer decides there.
proc drives_clock {iterm} {
    if {$iterm eq "NULL"} {
        return 0
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return 1
    }
    return [expr {[llength [get_property [sta::db_to_sta_pin $iterm] clocks]] > 0}]
}

# The loads of an output pin: the input pins on its net, and "port" for each port
proc output_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads [lrepeat [llength [$net getBTerms]] port]
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other getIoType] in {INPUT INOUT}} {
            lappend loads $other
        }
    }
    return $loads
}

# Tell whether an output pin reaches a load or a port
proc drives_load {iterm} {
    return [expr {[llength [output_loads $iterm]] > 0}]
}

# Tell whether a cell has signal outputs and none of them drives anything
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[drives_load $iterm]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

# Tell whether a pin's net is driven by a tie cell
proc on_tie_net {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

# Find the spare cells by their connections, whatever their names
# A spare gate drives nothing and has every input on a tie net. A spare flip-flop drives nothing and has D on a tie
# net, its clock, scan enable and reset being on the trees. A spare that a fix has put to use drives logic, so it
# falls back into its functional class below.
set spares [dict create]
set tie_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    if {[string match sg13g2_tie* $name]} {
        lappend tie_cells $inst
        continue
    }
    if {![drives_nothing $inst]} {
        continue
    }
    if {[string match sg13g2_sdfrbp* $name]} {
        if {[on_tie_net [$inst findITerm D]]} {
            dict set spares [$inst getName] flops
        }
        continue
    }
    set inputs 0
    set tied 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
            incr tied [on_tie_net $iterm]
        }
    }
    if {$inputs > 0 && $tied == $inputs} {
        dict set spares [$inst getName] gates
    }
}

# Count a tie cell as the spares' own when it has loads and every one of them is a spare
foreach inst $tie_cells {
    set loads 0
    set spare_loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [output_loads $iterm] {
            incr loads
            if {$load ne "port" && [dict exists $spares [[$load getInst] getName]]} {
                incr spare_loads
            }
        }
    }
    if {$loads > 0 && $spare_loads == $loads} {
        dict set spares [$inst getName] ties
    }
}

# Sort the instances by kind and add up their areas
set kinds {macro pad fill decap tap antenna cell}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}

# Name every class and part that the report shows, so that each gets a record, empty or not
set parts {
    registers flops registers lockup_latches
    logic gates
    repair fanout repair rebuffer repair load_slew repair max_cap repair other
    clock tree_buffers clock own_buffers clock inverters clock gates clock muxes
    hold delay_cells hold buffers
    ties ties
    spares gates spares flops spares ties
    antennas antennas
    pads pads pads bondpads pads ring
    srams srams
    fills fills
    decaps decaps
    taps taps
}
foreach {class part} $parts {
    set class_count($class,$part) 0
    set class_area($class,$part) 0.0
}
set buffered_groups {reset scan_enable test_mode sram_outputs other}
foreach group $buffered_groups {
    set buffered($group) 0
}

set instances 0
set repair_buffers {}
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set inst_name [$inst getName]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

    # Sort by master type for the placed cell count
    if {[string match BLOCK* $type]} {
        set kind macro
    } elseif {[string match PAD* $type] || [string match sg13g2_IOPad* $name] || $name eq "bondpad_70x70"} {
        set kind pad
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name]} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind antenna
    } elseif {[string match CORE* $type]} {
        set kind cell
    } else {
        set kind pad
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]

    # Sort by the master's name and by the net that the cell drives
    switch $kind {
        macro {
            set class srams
            set part srams
        }
        pad {
            set class pads
            if {$name eq "bondpad_70x70"} {
                set part bondpads
            } elseif {[string match sg13g2_IOPad* $name]} {
                set part pads
            } else {
                set part ring
            }
        }
        fill - decap - tap - antenna {
            set class ${kind}s
            set part ${kind}s
        }
        default {
            set output [output_term $inst]
            if {[dict exists $spares $inst_name]} {
                set class spares
                set part [dict get $spares $inst_name]
            } elseif {[regexp {^sg13g2_s?df} $name]} {
                set class registers
                set part flops
            } elseif {[regexp {^sg13g2_dl[hl]} $name]} {
                set class registers
                set part lockup_latches
            } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
                set class clock
                set part gates
            } elseif {[string match sg13g2_tie* $name]} {
                set class ties
                set part ties
            } elseif {[string match sg13g2_dlygate* $name]} {
                set class hold
                set part delay_cells
            } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $name] && [drives_clock $output]} {
                set class clock
                if {[string match sg13g2_inv_* $name]} {
                    set part inverters
                } elseif {[string match sg13g2_mux2_* $name]} {
                    set part muxes
                } elseif {[regexp {^clk(buf|load)_} $inst_name]} {
                    set part tree_buffers
                } else {
                    set part own_buffers
                }
            } elseif {[string match sg13g2_buf_* $name] && [string match hold* $inst_name]} {
                set class hold
                set part buffers
            } elseif {[regexp {^fanout_.+_tree_[0-9]+_[0-9]+$} $inst_name] && [regexp {^sg13g2_(buf|inv)_} $name]} {
                set class repair
                set part fanout
                lappend repair_buffers $inst
            } elseif {[regexp {^(fanout|rebuffer|load_slew|max_cap)[0-9]} $inst_name -> step] &&
                      [regexp {^sg13g2_(buf|inv)_} $name]} {
                set class repair
                set part $step
                lappend repair_buffers $inst
            } elseif {[string match sg13g2_buf_* $name]} {
                set class repair
                set part other
                lappend repair_buffers $inst
            } else {
                set class logic
                set part gates
            }
        }
    }
    incr class_count($class,$part)
    set class_area($class,$part) [expr {$class_area($class,$part) + $cell_area}]
}

# Trace each repair buffer back through buffers and inverters to the net that it helps to drive
# A loop of buffers would never end the walk, so it stops after 1000 steps.
foreach inst $repair_buffers {
    set current $inst
    set group other
    for {set step 0} {$step < 1000} {incr step} {
        set input NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set source_master [$source getMaster]
        if {[regexp {^sg13g2_(buf_|inv_|dlygate)} [$source_master getName]]} {
            set current $source
            continue
        }
        set source_name [$source getName]
        if {[string match BLOCK* [$source_master getType]]} {
            set group sram_outputs
        } elseif {[string match u_pad_rst_n.* $source_name] || [string match u_core.u_resets.* $source_name]} {
            set group reset
        } elseif {[string match u_pad_scan_en.* $source_name]} {
            set group scan_enable
        } elseif {[string match u_pad_test_mode.* $source_name]} {
            set group test_mode
        }
        break
    }
    incr buffered($group)
}

set figures [list core_area_um2=[format %.1f $core_area] instances=$instances]
foreach kind $kinds {
    lappend figures ${kind}s=$count($kind) ${kind}_area_um2=[format %.1f $area($kind)]
}
puts "CHECK size [join $figures]"
foreach {class part} $parts {
    puts "CHECK class name=$class part=$part cells=$class_count($class,$part) \
        area_um2=[format %.1f $class_area($class,$part)]"
}
foreach group $buffered_groups {
    puts "CHECK buffered net=$group cells=$buffered($group)"
}
puts "CHECK done"
