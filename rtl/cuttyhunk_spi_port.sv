// SPI register port

module cuttyhunk_spi_port
  import cuttyhunk_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic spi_clk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output config_t cfg,
  output logic [7:0][OFFSET_BITS-1:0] offset,
  output logic [31:0][7:0] scatter_table,
  input  logic [3:0] lane_in_reset,
  output logic counter_clear,
  output logic probe_arm,
  output logic output_reset,
  input  logic [COUNTERS-1:0][3:0] count_add,
  input  logic counters_hold,
  input  logic [17:0] status,
  input  logic [1:0][15:0] probe_cycles,
  input  logic [1:0] probe_done,
  input  logic [31:0] occupancy
);

  // transfer reset
  logic transfer_rst_n;

  cuttyhunk_spi_select u_select (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .spi_cs_n (spi_cs_n),
    .transfer_rst_n (transfer_rst_n)
  );

  // spi_sck side
  logic request_toggle;
  logic request_write;
  logic [6:0] request_address;
  logic [31:0] request_data;
  logic response_toggle;
  logic [31:0] response_data;

  cuttyhunk_spi_shift u_shift (
    .spi_clk (spi_clk),
    .rst_n (rst_n),
    .transfer_rst_n (transfer_rst_n),
    .scan_en (scan_en),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .request_toggle (request_toggle),
    .request_write (request_write),
    .request_address (request_address),
    .request_data (request_data),
    .response_toggle (response_toggle),
    .response_data (response_data)
  );

  // core side
  logic [COUNTERS-1:0][31:0] counter_value;

  cuttyhunk_registers u_registers (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .request_toggle (request_toggle),
    .request_write (request_write),
    .request_address (request_address),
    .request_data (request_data),
    .response_toggle (response_toggle),
    .response_data (response_data),
    .cfg (cfg),
    .offset (offset),
    .scatter_table (scatter_table),
    .lane_in_reset (lane_in_reset),
    .counter_clear (counter_clear),
    .probe_arm (probe_arm),
    .output_reset (output_reset),
    .counter_value (counter_value),
    .status (status),
    .probe_cycles (probe_cycles),
    .occupancy (occupancy)
  );

  cuttyhunk_counters u_counters (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .clear (counter_clear),
    .hold (counters_hold),
    .count_add (count_add),
    .value (counter_value)
  );

endmodule
