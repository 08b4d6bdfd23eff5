// Reset synchronizers and test reset muxes

module cuttyhunk_resets (
  input  logic core_clk,
  input  logic [3:0] rx_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:0] lane_reset,
  output logic core_rst_n,
  output logic [3:0] rx_rst_n,
  output logic [3:0] fifo_rd_rst_n,
  output logic [3:0] lane_in_reset
);

  // core domain
  logic core_sync_n;

  cuttyhunk_reset_sync u_core_sync (.clk (core_clk), .rst_in_n (rst_n), .rst_out_n (core_sync_n));
  cuttyhunk_reset_mux u_core_mux (.functional_rst_n (core_sync_n), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (core_rst_n));

  // lane resets, both sides of each FIFO
  logic [3:0] lane_source_n;
  logic [3:0] rx_sync_n;
  logic [3:0] fifo_sync_n;

  // Gate the register bits off in test mode, since shifting through them would otherwise reset the synchronizers in the chain.
  assign lane_source_n = {4{rst_n}} & ~(lane_reset & {4{~test_mode}});

  cuttyhunk_reset_sync u_rx0_sync (.clk (rx_clk[0]), .rst_in_n (lane_source_n[0]), .rst_out_n (rx_sync_n[0]));
  cuttyhunk_reset_sync u_rx1_sync (.clk (rx_clk[1]), .rst_in_n (lane_source_n[1]), .rst_out_n (rx_sync_n[1]));
  cuttyhunk_reset_sync u_rx2_sync (.clk (rx_clk[2]), .rst_in_n (lane_source_n[2]), .rst_out_n (rx_sync_n[2]));
  cuttyhunk_reset_sync u_rx3_sync (.clk (rx_clk[3]), .rst_in_n (lane_source_n[3]), .rst_out_n (rx_sync_n[3]));

  cuttyhunk_reset_mux u_rx0_mux (.functional_rst_n (rx_sync_n[0]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (rx_rst_n[0]));
  cuttyhunk_reset_mux u_rx1_mux (.functional_rst_n (rx_sync_n[1]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (rx_rst_n[1]));
  cuttyhunk_reset_mux u_rx2_mux (.functional_rst_n (rx_sync_n[2]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (rx_rst_n[2]));
  cuttyhunk_reset_mux u_rx3_mux (.functional_rst_n (rx_sync_n[3]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (rx_rst_n[3]));

  cuttyhunk_reset_sync u_fifo0_sync (.clk (core_clk), .rst_in_n (lane_source_n[0]), .rst_out_n (fifo_sync_n[0]));
  cuttyhunk_reset_sync u_fifo1_sync (.clk (core_clk), .rst_in_n (lane_source_n[1]), .rst_out_n (fifo_sync_n[1]));
  cuttyhunk_reset_sync u_fifo2_sync (.clk (core_clk), .rst_in_n (lane_source_n[2]), .rst_out_n (fifo_sync_n[2]));
  cuttyhunk_reset_sync u_fifo3_sync (.clk (core_clk), .rst_in_n (lane_source_n[3]), .rst_out_n (fifo_sync_n[3]));

  cuttyhunk_reset_mux u_fifo0_mux (.functional_rst_n (fifo_sync_n[0]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (fifo_rd_rst_n[0]));
  cuttyhunk_reset_mux u_fifo1_mux (.functional_rst_n (fifo_sync_n[1]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (fifo_rd_rst_n[1]));
  cuttyhunk_reset_mux u_fifo2_mux (.functional_rst_n (fifo_sync_n[2]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (fifo_rd_rst_n[2]));
  cuttyhunk_reset_mux u_fifo3_mux (.functional_rst_n (fifo_sync_n[3]), .pin_rst_n (rst_n), .test_mode (test_mode), .rst_n (fifo_rd_rst_n[3]));

  // core view of each lane's reset
  assign lane_in_reset = lane_reset | ~fifo_sync_n;

endmodule
