// Clock test muxes

module cuttyhunk_clocks (
  input  logic core_clk,
  input  logic [3:0] rx_clk_pad,
  input  logic spi_sck_pad,
  input  logic test_mode,
  output logic [3:0] rx_clk,
  output logic spi_clk
);

  // lane clocks
  cuttyhunk_clock_mux u_rx0_mux (.functional_clk (rx_clk_pad[0]), .test_clk (core_clk), .test_mode (test_mode), .clk (rx_clk[0]));
  cuttyhunk_clock_mux u_rx1_mux (.functional_clk (rx_clk_pad[1]), .test_clk (core_clk), .test_mode (test_mode), .clk (rx_clk[1]));
  cuttyhunk_clock_mux u_rx2_mux (.functional_clk (rx_clk_pad[2]), .test_clk (core_clk), .test_mode (test_mode), .clk (rx_clk[2]));
  cuttyhunk_clock_mux u_rx3_mux (.functional_clk (rx_clk_pad[3]), .test_clk (core_clk), .test_mode (test_mode), .clk (rx_clk[3]));

  // SPI clock
  cuttyhunk_clock_mux u_spi_mux (.functional_clk (spi_sck_pad), .test_clk (core_clk), .test_mode (test_mode), .clk (spi_clk));

endmodule
