# Slow corner views

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(FLOW_DIR)/liberty/${sram_master}_slow_1p08V_125C.lib
source $platform/setRC.tcl
