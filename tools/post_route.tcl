# Repair on extracted parasitics

set_extraction_rules_file $platform/IHP_rcx_patterns.rules
repair_routed_timing -hold_margin 0.03 -route_args [list -output_drc $::env(FLOW_DIR)/route_drc.rpt]
