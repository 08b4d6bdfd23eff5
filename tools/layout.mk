# Tool hooks of the layout stages after placement

# laypnr's own repair_routed_timing ended the routing run with LPN-0009, a panic on an index in its buffer sites, on
# the netlist of commit 1382dfd, and a Tcl catch does not hold it. The repair on extracted parasitics (flow/repair.tcl)
# is therefore built from OpenROAD's commands: extraction, incremental global routing, repair_design, repair_timing
# and detailed_route.

# laypnr's default extraction engine gave 3.6% more wire capacitance than sign-off's extraction on the routed
# layout of 6130ff0 (6% on the median net), and its engine of commit e6c046fa came within 1%, which took the flow's
# final functional setup slack at the slow corner from -0.132 ns to +0.098 ns against sign-off's +0.129 ns. The
# final stage and the hand-off views source this script before they extract.
FLOW_EXTRACTION ?= tools/extraction.tcl
export FLOW_EXTRACTION

# The routing stage sources this script for its options of setup repair on global routes.
FLOW_ROUTE_REPAIR ?= tools/route_repair.tcl
export FLOW_ROUTE_REPAIR

# The clock tree stage sources this script for the tree builder's options.
FLOW_CTS_OPTIONS ?= tools/cts_options.tcl
export FLOW_CTS_OPTIONS

# The floorplan stage sources this script for the layout tool's repair parts, which every later stage keeps.
FLOW_LAYOUT_PARTS ?= tools/layout_parts.tcl
export FLOW_LAYOUT_PARTS
