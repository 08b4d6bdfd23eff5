# Functional mode

# Hold test and scan controls in their functional state
# Case analysis: test_mode low selects the functional clocks and resets at every test mux.
set_case_analysis 0 [get_ports test_mode]
# Case analysis: scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
# Scan data inputs carry nothing while scan_en is low, and the timer ignores the cells' SCE condition, so their checks are left to shift mode.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}]

source constraints/clocks_func.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
source constraints/variation.sdc
