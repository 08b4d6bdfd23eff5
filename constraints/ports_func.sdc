# Functional port timing

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Lane inputs, against the falling edge of their clock
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx${lane}_frame rx${lane}_data[*]]]
    set_input_delay -clock rx${lane}_clk -clock_fall -max 2.0 $lane_inputs
    set_input_delay -clock rx${lane}_clk -clock_fall -min -2.0 $lane_inputs
}

# Output link, against the forwarded clock at its pin
set link_outputs [get_ports {tx_valid tx_data[*]}]
set_output_delay -clock tx_clk -max 5.0 $link_outputs
set_output_delay -clock tx_clk -min -1.5 $link_outputs

# SPI, mode 0: inputs launched on the falling edge of the clock, the output sampled on its rising edge
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Test pins
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 3.75 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 3.75 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
