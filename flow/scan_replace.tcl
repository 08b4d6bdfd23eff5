# Scan flop replacement

source flow/settings.tcl
read_db $::env(FLOW_DIR)/3_macros.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set scan_en [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
    error "the scan_en pad drives no net"
}

# Swap each flop for its scan twin under the same name
# The scan cells have two more pins, which odb's own swap refuses, so each flop is rebuilt with its connections.
# SCD stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $plain]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    incr swapped
}
puts "replaced $swapped flops with scan flops"

# Leave no plain flop behind
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

write_db $::env(FLOW_DIR)/4_scan.odb
