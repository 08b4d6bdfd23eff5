// SPI transfer reset

module cuttyhunk_spi_select (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic spi_cs_n,
  output logic transfer_rst_n
);

  // see spi_cs_n high, held there without the clock
  logic idle_rst_n;
  logic idle_sync_rst_n;
  logic idle;

  assign idle_rst_n = !spi_cs_n;

  cuttyhunk_reset_mux u_idle_reset (
    .functional_rst_n (idle_rst_n),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n (idle_sync_rst_n)
  );

  cuttyhunk_sync #(.RESET_VALUE (1'b1)) u_idle_sync (
    .clk (core_clk),
    .rst_n (idle_sync_rst_n),
    .d (spi_cs_n),
    .q (idle)
  );

  // A transfer is taken only after spi_cs_n has been seen high since rst_n, so one that began in reset, or
  // that rst_n cut, is ignored to its end instead of being framed from its middle.
  logic blocked;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else if (idle) begin
      blocked <= 1'b0;
    end
  end

  // Reset the framing while spi_cs_n is high, asserted and released without the clock, because spi_sck runs
  // only inside a transfer. In test mode only the pin resets it.
  logic select_rst_n;

  assign select_rst_n = rst_n && !spi_cs_n && !blocked;

  cuttyhunk_reset_mux u_transfer_reset (
    .functional_rst_n (select_rst_n),
    .pin_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n (transfer_rst_n)
  );

endmodule
