# Final checks and hand-off views

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/11_repaired.odb
source flow/common.tcl
set scene_libraries [read_corner_libraries]
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Fill what the routing stage left open in the rows
fill_rows

# Check placement, wiring, antennas and supplies
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set drc_report [open $::env(FLOW_DIR)/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report
if {$markers != 0} {
    lappend failures "$markers router markers, see route_drc.rpt"
}
set antennas [check_antennas -report_file $::env(FLOW_DIR)/final_antenna.rpt]
if {$antennas != 0} {
    lappend failures "$antennas antenna violations"
}
# Check that every input of a standard cell is connected
set open_inputs {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_* [[$inst getMaster] getName]] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_inputs] != 0} {
    lappend failures "[llength $open_inputs] unconnected cell inputs: [lrange $open_inputs 0 9]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $::env(FLOW_DIR)/12_final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FLOW_DIR)/final_power.v

# Extract the routed nets, and time both modes at the slow and fast corners
source flow/extraction.tcl
extract_corners $::env(FLOW_DIR)/final
define_mode_scenes $scene_libraries 1
set scenes {func_slow func_fast shift_slow shift_fast}
report_scenes $scenes 5

set report [open $::env(FLOW_DIR)/final_figures.txt w]

# Report a figure to the log and the figures file
proc figure {name value} {
    puts $::report "$name $value"
    puts "figure $name $value"
}

figure setup_wns_ns [format %.3f [worst_slack -max]]
figure setup_tns_ns [format %.3f [total_negative_slack -max]]
figure hold_wns_ns [format %.3f [worst_slack -min]]
foreach scene $scenes {
    figure setup_wns_ns_$scene [format %.3f [worst_slack -max -scene $scene]]
    figure hold_wns_ns_$scene [format %.3f [worst_slack -min -scene $scene]]
}
figure router_markers $markers
close $report

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "routed design passes its final checks"
