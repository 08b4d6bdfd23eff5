// Pairing singles queue

module cuttyhunk_pairing_queue
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  single_t write_data,
  input  logic [6:0] hold_prompt,
  input  logic [6:0] hold_delayed,
  input  logic prompt_request,
  input  logic delayed_request,
  input  logic [4:0] prompt_pair,
  input  logic [4:0] delayed_pair,
  input  logic [5:0] payload_index,
  output logic [6:0] write_ptr,
  output logic drop,
  output logic prompt_grant,
  output logic delayed_grant,
  output logic [1:0][TIME_BITS-1:0] pair_stamp,
  output logic [21:0] payload,
  output logic [6:0] occupancy,
  output logic empty
);

  localparam int DEPTH = 64;

  single_t entry [DEPTH];
  logic [6:0] free_ptr;
  logic full;
  logic write;

  // pointers carry a wrap bit, so equal indexes mean full or empty
  assign full = (write_ptr[5:0] == free_ptr[5:0]) && (write_ptr[6] != free_ptr[6]);
  assign empty = write_ptr == free_ptr;
  assign write = write_valid && !full;
  assign drop = write_valid && full;
  assign occupancy = write_ptr - free_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 7'(write);
    end
  end

  // free behind the search that is further behind
  // The free pointer is registered, so an entry is reused one cycle after both
  // searches have let it go; the holds cover the candidates still to be read.
  logic [6:0] prompt_distance;
  logic [6:0] delayed_distance;

  assign prompt_distance = write_ptr - hold_prompt;
  assign delayed_distance = write_ptr - hold_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_ptr <= '0;
    end else begin
      free_ptr <= (prompt_distance > delayed_distance) ? hold_prompt : hold_delayed;
    end
  end

  // store entries, one gated bank each
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    cuttyhunk_clock_gate u_gate (
      .clk (clk),
      .enable (write && (write_ptr[5:0] == 6'(index))),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    single_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[index] = value;
  end

  // share the pair port between the searches, alternating when both ask
  logic turn_delayed;
  logic [4:0] pair_index;

  assign delayed_grant = delayed_request && (!prompt_request || turn_delayed);
  assign prompt_grant = prompt_request && !delayed_grant;
  assign pair_index = delayed_grant ? delayed_pair : prompt_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_delayed <= 1'b0;
    end else if (prompt_request && delayed_request) begin
      turn_delayed <= !delayed_grant;
    end
  end

  // read ports
  assign pair_stamp[0] = entry[{pair_index, 1'b0}].stamp;
  assign pair_stamp[1] = entry[{pair_index, 1'b1}].stamp;
  assign payload = entry[payload_index][$bits(single_t)-1:TIME_BITS];

  // check arrival order against the newest queued single
  function automatic logic not_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] step;
    step = a - b;
    return !step[TIME_BITS-1];
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) write_valid && !empty |-> not_before(write_data.stamp, entry[6'(write_ptr[5:0] - 6'd1)].stamp))
    else $error("single older than the previous single of its plate");

endmodule
