# Cell graph for the area breakdown

source flow/settings.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set design $::env(CHECK_DESIGN)
set graph_file $::env(CHECK_OUT)/graph.tsv

# Read the typical Liberty for the cell areas, from the timing view table as in the other reports
# Timing is not used, but the timer marks the clock nets.
foreach view [timing_views typical] {
    if {![file exists $view]} {
        error "missing Liberty $view"
    }
    read_liberty $view
}

# Read the layout and the constraints
if {![file exists $design] || [file extension $design] ne ".odb"} {
    error "no layout database $design"
}
read_db $design
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $design"
}

# Return a master's Liberty area, or its footprint with a mark when no Liberty cell has it
proc master_area {master} {
    global area_cache
    set name [$master getName]
    if {![info exists area_cache($name)]} {
        set footprint [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells] > 0} {
            set area_cache($name) [list [get_property [lindex $cells 0] area] $footprint liberty]
        } else {
            set area_cache($name) [list $footprint $footprint footprint]
        }
    }
    return $area_cache($name)
}

# Write one row per instance
puts "area_breakdown: writing $graph_file"
set handle [open $graph_file w]
set index 0
set footprint_only 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    lassign [master_area $master] area footprint source
    if {$source ne "liberty" && [string match CORE* [$master getType]] && ![string match sg13g2_fill* $name] &&
        ![string match sg13g2_decap* $name]} {
        incr footprint_only
    }
    # Ask the timer for a clock only on the cells that the size report would class as clock cells
    set clock 0
    if {[regexp {^sg13g2_(buf|inv|mux2)_} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                if {[[$iterm getNet] getSigType] eq "CLOCK" ||
                    [llength [get_property [sta::db_to_sta_pin $iterm] clocks]] > 0} {
                    set clock 1
                }
            }
        }
    }
    # Count the signal pins, connected or not, as the size report's search for spares does
    set outputs 0
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr outputs [$iterm isOutputSignal]
        incr inputs [$iterm isInputSignal]
    }
    set inst_index([$inst getId]) $index
    puts $handle [join [list I $index [$inst getName] $name [$master getType] $area $footprint $source $clock \
        $outputs $inputs] \t]
    incr index
}
puts "area_breakdown: $index instances"

# Write one row per signal net, with its drivers, loads and ports
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "$inst_index([[$iterm getInst] getId]):[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers $pin
        } elseif {[$iterm getIoType] in {INPUT INOUT}} {
            lappend loads $pin
        }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports "[$bterm getName]:[$bterm getIoType]"
    }
    puts $handle [join [list N [$net getName] [$net getSigType] [join $drivers " "] [join $loads " "] \
        [join $ports " "]] \t]
    incr nets
}
close $handle
puts "area_breakdown: $nets signal nets"

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts "CHECK graph instances=$index nets=$nets footprint_only=$footprint_only core_area_um2=[format %.1f $core_area]"
puts "CHECK done"
