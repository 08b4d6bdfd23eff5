# Global placement

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/6_power.odb
source flow/liberty.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers

# Bar cells that repair must not use
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Spread the cells
global_placement -timing_driven -density $place_density

write_db $::env(FLOW_DIR)/7_global.odb
