# Clock-domain crossings and asynchronous pins

# Lane FIFOs
foreach lane {0 1 2 3} {
    # Gray write pointers and held FIFO words reach core_clk through synchronizers: bound their skew to one core period.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]
    # Hold across the lane FIFO is untimed, because the receiving register is a synchronizer or reads held data.
    set_false_path -hold -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]
    # Gray read pointers and the lane reset reach the lane clock through synchronizers: bound their skew to one core period.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
    # Hold into the lane clock is untimed, because every receiving register is a synchronizer.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
}

# SPI handshake
# Request toggles and the held request words cross from spi_sck into core_clk: bound them to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Hold into core_clk from spi_sck is untimed, because the toggle is synchronized and the words are held.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# Response toggles and held response words cross from core_clk into spi_sck: bound them to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Hold into spi_sck from core_clk is untimed, because the toggle is synchronized and the words are held.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
# spi_cs_n also enters core_clk through a synchronizer. Its arrival holds the pin's 10 ns input delay against spi_sck, so its bound is that delay and one core period.
set_max_delay 17.5 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Asynchronous pins
# The timer starts no path at a port without an input delay, so each pin gets one, and the bound below replaces its cycle.
set_input_delay -clock core_clk -max 0.0 [get_ports {rst_n stop}]
set_input_delay -clock core_clk -min 0.0 [get_ports {rst_n stop}]
# rst_n asserts asynchronously everywhere and is released through a synchronizer in each domain: bound it to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Hold from rst_n is untimed, because its release is synchronized in every domain.
set_false_path -hold -from [get_ports rst_n]
# stop is an asynchronous pin that enters through a core_clk synchronizer: bound it to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports stop]
# Hold from stop is untimed, because its first register is a synchronizer.
set_false_path -hold -from [get_ports stop]
