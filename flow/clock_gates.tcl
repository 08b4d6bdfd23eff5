# Clock gates

source flow/settings.tcl
read_db $::env(FLOW_DIR)/4_scan.odb

set block [ord::get_db_block]
set scan_en [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]

# Hold every gate's test enable on scan_en
# The RTL's gates already take scan_en through their wrapper. A gate that synthesis added would have its test
# enable tied off, and would stop its registers' clock during shift, so it is moved onto scan_en.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gates
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
        incr moved
        puts "moved the test enable of [$inst getName] onto scan_en"
    }
    set_dont_touch [$inst getName]
}
puts "$gates clock gates, $moved of them moved onto scan_en"

write_db $::env(FLOW_DIR)/5_clock_gates.odb
