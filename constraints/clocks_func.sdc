# Functional clocks

# Core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 10.0 [get_ports rx${lane}_clk]
}
set_clock_uncertainty -setup 0.3 [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]

# Divided clock of the output registers
# The divider register feeds the test clock mux, so the divided clock is created on the mux output, where the tree can start.
create_generated_clock -name tx_clk_div -source [get_ports core_clk] -divide_by 2 [get_pins u_core.u_framer.u_tx_clock.u_div_mux.u_cell/X]
set_clock_uncertainty -setup 0.45 [get_clocks tx_clk_div]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk_div]

# Forwarded clock at its pin
# forward_q samples the divider on the falling core_clk edge and is inverted, so the pin rises on core_clk edge 4, 11.25 ns after launch.
create_generated_clock -name tx_clk -source [get_ports core_clk] -edges {4 6 8} [get_ports tx_clk]
set_clock_uncertainty -setup 0.45 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]
