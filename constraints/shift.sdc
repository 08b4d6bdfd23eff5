# Scan shift mode

# Select the test clock and resets
# Case analysis: test_mode high sends core_clk through every test clock mux and rst_n through every reset mux. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/clocks_shift.sdc
source constraints/ports_shift.sdc
source constraints/variation.sdc
