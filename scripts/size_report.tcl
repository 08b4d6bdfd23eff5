# Core utilization and placed cell count

source scripts/load_design.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Sort the instances by kind and add up their areas
foreach kind {macro pad fill decap tap antenna cell} {
    set count($kind) 0
    set area($kind) 0.0
}
set buffers 0
set buffer_area 0.0
set inverters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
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
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {$kind eq "cell" && [regexp {^sg13g2_(buf_|dlygate)} $name]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    } elseif {$kind eq "cell" && [string match sg13g2_inv_* $name]} {
        lappend inverters [$inst getName]
    }
}

# Count buffers and inverters that drive a clock
set clock_buffers 0
set clock_inverters 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $name]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            if {[string match sg13g2_inv_* $name]} {
                incr clock_inverters
            } else {
                incr clock_buffers
            }
        }
    }
}

set figures [list core_area_um2=[format %.1f $core_area] buffers=$buffers buffer_area_um2=[format %.1f $buffer_area] \
    clock_buffers=$clock_buffers clock_inverters=$clock_inverters]
foreach kind {macro pad fill decap tap antenna cell} {
    lappend figures ${kind}s=$count($kind) ${kind}_area_um2=[format %.1f $area($kind)]
}
puts "CHECK size [join $figures]"
puts "CHECK done"
