// Event and error counters

module cuttyhunk_counters
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic hold,
  input  logic [COUNTERS-1:0][3:0] count_add,
  output logic [COUNTERS-1:0][31:0] value
);

  // A clear wins over an increment in the same cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic count;
    logic [31:0] value_next;

    assign count = clear || (!hold && count_add[index] != 4'd0);
    assign value_next = clear ? 32'd0 : value[index] + 32'(count_add[index]);

    cuttyhunk_gated_register #(.WIDTH (32)) u_value (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .load (count),
      .d (value_next),
      .q (value[index])
    );
  end

endmodule
