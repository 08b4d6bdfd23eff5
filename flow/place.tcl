# Global placement

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_DIR)/6_spares.odb
source flow/liberty.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers

# Bar cells that repair must not use
set_dont_use $dont_use_cells

# Spread the cells
global_placement -timing_driven -density $place_density

write_db $::env(FLOW_DIR)/7_global.odb
