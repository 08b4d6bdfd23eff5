# Repair and detailed placement

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/8_stitched.odb
source flow/liberty.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Connect the lockup latches and their ties to the supplies
global_connect

# Buffer long and wide nets, scan_en and the resets among them
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(FLOW_DIR)/9_placed.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v
