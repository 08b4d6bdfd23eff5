// Reset testbench for unknown control outputs

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 200;
  localparam int OUTPUTS = 5;

  logic core_clk = 1'b0;
  logic rst_n;
  logic [3:0] rx_clk = '0;
  wire spi_miso;
  wire tx_clk;
  wire tx_valid;
  wire [7:0] tx_data;
  wire [1:0] scan_out;

  cuttyhunk dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .stop (1'b0),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (2'b00),
    .scan_out (scan_out),
    .rx0_clk (rx_clk[0]),
    .rx0_frame (1'b0),
    .rx0_data (4'h0),
    .rx1_clk (rx_clk[1]),
    .rx1_frame (1'b0),
    .rx1_data (4'h0),
    .rx2_clk (rx_clk[2]),
    .rx2_frame (1'b0),
    .rx2_data (4'h0),
    .rx3_clk (rx_clk[3]),
    .rx3_frame (1'b0),
    .rx3_data (4'h0),
    .spi_sck (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .tx_clk (tx_clk),
    .tx_valid (tx_valid),
    .tx_data (tx_data)
  );

  // Run the core clock and the four lane clocks apart
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #5.0 rx_clk[0] = ~rx_clk[0];
  always #5.1 rx_clk[1] = ~rx_clk[1];
  always #4.9 rx_clk[2] = ~rx_clk[2];
  always #5.2 rx_clk[3] = ~rx_clk[3];

  // Sample the control outputs in both clock phases
  string names [OUTPUTS] = '{"tx_valid", "tx_clk", "spi_miso", "scan_out[0]", "scan_out[1]"};
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;

  task automatic sample(string phase);
    logic values [OUTPUTS];
    values = '{tx_valid, tx_clk, spi_miso, scan_out[0], scan_out[1]};
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if ($isunknown(values[output_index])) begin
        if (unknown[output_index] == 0) begin
          first_unknown[output_index] = $realtime;
          $display("x_after_reset: %s is %b at %0.2f ns (%s)", names[output_index], values[output_index], $realtime,
                   phase);
        end
        unknown[output_index]++;
      end
    end
    samples++;
  endtask

  initial begin
    // Drive rst_n from X to low, so that every asynchronous reset sees its edge
    rst_n = 1'b0;
    $display("x_after_reset: rst_n low for %0d core cycles, then %0d cycles of sampling", RESET_CYCLES, RUN_CYCLES);

    // Sample while reset is held, once its assertion has settled
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (RESET_CYCLES - SETTLE_CYCLES) begin
      @(negedge core_clk);
      sample("in reset");
      @(posedge core_clk);
      #1 sample("in reset");
    end

    // Release reset and sample every following half cycle
    @(negedge core_clk);
    rst_n = 1'b1;
    $display("x_after_reset: rst_n released at %0.2f ns", $realtime);
    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
      #1 sample("after reset");
      @(negedge core_clk);
      #1 sample("after reset");
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index]) begin
        $display("OUTPUT %s UNKNOWN %0d OF %0d FIRST %0.2f", names[output_index], unknown[output_index], samples,
                 first_unknown[output_index]);
      end else begin
        $display("OUTPUT %s UNKNOWN 0 OF %0d", names[output_index], samples);
      end
    end
    $display("X AFTER RESET DONE");
    $finish;
  end

endmodule
