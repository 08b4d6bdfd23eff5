# Cuttyhunk-CP sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 placed cells; this is a ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"

[decks]
density = true

# clocks, scan shift first
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tx_clk_div", "tx_clk"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# lane inputs, against the falling edge of their rx clock (-clock_fall)
[[timing.port]]
name = ["rx*_data", "rx*_frame"]
modes = ["func"]
input_ns = [-2.0, 2.0]

# output interface, against the forwarded tx_clk at its pin
[[timing.port]]
name = ["tx_data", "tx_valid"]
modes = ["func"]
output_ns = [-1.5, 5.0]
load_ff = 10000

# SPI mode 0: the controller launches spi_mosi and spi_cs_n on the falling edge of spi_sck (-clock_fall), and
# samples spi_miso on the rising edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

# any other port timed in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10000

# scan shift at 25 MHz from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# cluster engine throughput during a catch-up burst, from the workload run
[[goal]]
figure = "bench_catchup_hits_per_cycle"
min = 1.0

# outline fixed at RTL freeze: the 2,755 um square die whose 2.0 mm core holds the placed design at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 7.6e6
