# Shift port timing

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs and outputs
set tester_inputs [get_ports {rx*_clk rx*_frame rx*_data[*] spi_sck spi_cs_n spi_mosi test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]

# Asynchronous pins
# The timer starts no path at a port without an input delay, so each pin gets one, and the bound below replaces its cycle.
set_input_delay -clock core_clk -max 0.0 [get_ports {rst_n stop}]
set_input_delay -clock core_clk -min 0.0 [get_ports {rst_n stop}]
# rst_n resets every register through the reset muxes and is held by the tester during shift: bound it to half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold from rst_n is untimed, because the tester never moves it near a shift edge.
set_false_path -hold -from [get_ports rst_n]
# stop enters through a core_clk synchronizer: bound it to half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports stop]
# Hold from stop is untimed, because its first register is a synchronizer.
set_false_path -hold -from [get_ports stop]
