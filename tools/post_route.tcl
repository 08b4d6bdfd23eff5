# Repair on extracted parasitics

# laypnr's repair_routed_timing has panicked on this design (LPN-0009, an index out of bounds in its buffer
# sites) before changing a cell; the routed design is then kept as the detailed router left it, and the log says so.
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
if {[catch {repair_routed_timing -hold_margin 0.03 -route_args [list -output_drc $::env(FLOW_DIR)/route_drc.rpt]} message]} {
    puts "repair on extracted parasitics stopped: $message"
    puts "the routed design is kept as the detailed router left it"
}
