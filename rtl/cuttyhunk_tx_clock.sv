// Output clock divider and forwarding register

module cuttyhunk_tx_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic tx_clk_div,
  output logic tx_clk,
  output logic phase
);

  // divide core_clk by two
  logic divider_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  assign phase = divider_q;

  cuttyhunk_clock_mux u_div_mux (
    .functional_clk (divider_q),
    .test_clk (core_clk),
    .test_mode (test_mode),
    .clk (tx_clk_div)
  );

  // The forwarded clock is sampled on the falling core_clk edge and inverted, so the board's rising edge comes 11.25 ns after data launch.
  logic forward_q;

  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= divider_q;
    end
  end

  assign tx_clk = ~forward_q;

endmodule
