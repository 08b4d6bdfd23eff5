// Test-mode delay branch

module cuttyhunk_test_delay (
  input  logic data,
  input  logic test_mode,
  output logic delayed
);

  // Select the second input in test mode. It is the same net until the layout's shift-mode hold repair puts
  // delay cells ahead of that pin alone, because in test mode the capture register takes core_clk about 3 ns
  // after the pin's edge.
  sg13g2_mux2_1 u_cell (
    .A0 (data),
    .A1 (data),
    .S (test_mode),
    .X (delayed)
  );

endmodule
