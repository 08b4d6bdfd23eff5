# Tool hooks of the layout stages after placement

# laypnr's repair_routed_timing (repair on extracted parasitics) ended the routing run with LPN-0009, a panic
# on an index in its buffer sites, on the netlist of commit 1382dfd, and a Tcl catch does not hold it. The hook
# stays empty, so the design goes on as the detailed router leaves it; name a script here to bring the step back.
FLOW_POST_ROUTE ?=
export FLOW_POST_ROUTE
