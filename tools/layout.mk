# Tool hooks of the layout stages after placement

# After detailed routing, laypnr repairs setup, hold and limits on extracted parasitics and routes each change
# again (repair_routed_timing). The routing stage sources this hook where it is named.
FLOW_POST_ROUTE ?= tools/post_route.tcl
export FLOW_POST_ROUTE
