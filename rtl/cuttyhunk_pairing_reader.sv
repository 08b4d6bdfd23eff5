// Pairing queue reader

module cuttyhunk_pairing_reader
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [6:0] write_ptr,
  input  logic grant,
  input  logic [1:0][TIME_BITS-1:0] pair_stamp,
  input  logic pop,
  output logic request,
  output logic [4:0] pair_index,
  output logic head_valid,
  output logic [TIME_BITS-1:0] head_stamp,
  output logic next_valid,
  output logic [TIME_BITS-1:0] next_stamp,
  output logic [6:0] head_ptr,
  output logic drained
);

  logic [6:0] fetch_ptr;
  logic [3:0][TIME_BITS-1:0] slot;
  logic [2:0] count;
  logic [2:0] remain;
  logic second_ready;
  logic [2:0] taken;
  logic [TIME_BITS-1:0] first_stamp;

  assign pair_index = fetch_ptr[5:1];
  assign drained = fetch_ptr == write_ptr;
  assign head_valid = count != 3'd0;
  assign next_valid = count > 3'd1;
  assign head_stamp = slot[0];
  assign next_stamp = slot[1];
  assign head_ptr = fetch_ptr - {4'd0, count};

  // ask for a pair while two slots are surely free
  assign request = !drained && (count <= 3'd2);

  // a pair read from an even entry may bring its odd partner along
  assign second_ready = !fetch_ptr[0] && (fetch_ptr + 7'd1 != write_ptr);
  assign taken = grant ? (second_ready ? 3'd2 : 3'd1) : 3'd0;
  assign first_stamp = fetch_ptr[0] ? pair_stamp[1] : pair_stamp[0];
  assign remain = count - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      count <= '0;
    end else begin
      fetch_ptr <= fetch_ptr + {4'd0, taken};
      count <= remain + taken;
    end
  end

  // slots, one gated bank each
  logic [3:0] slot_load;

  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic slot_clk;
    logic [TIME_BITS-1:0] value;

    assign slot_load[index] = (pop && 3'(index) < remain) || (grant && 3'(index) == remain) || (grant && second_ready && 3'(index) == remain + 3'd1);

    cuttyhunk_clock_gate u_gate (
      .clk (clk),
      .enable (slot_load[index]),
      .scan_en (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (3'(index) < remain) begin
        value <= slot[(index + 1) % 4];
      end else if (3'(index) == remain) begin
        value <= first_stamp;
      end else begin
        value <= pair_stamp[1];
      end
    end

    assign slot[index] = value;

    assert property (@(posedge clk) disable iff (!rst_n) !slot_load[index] |-> ((3'(index) < remain) ? (pop ? slot[(index + 1) % 4] : slot[index]) : (grant && 3'(index) == remain) ? first_stamp : (grant && second_ready && 3'(index) == remain + 3'd1) ? pair_stamp[1] : slot[index]) == slot[index])
      else $error("pairing reader: slot would load while its clock is stopped");
  end

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid)
    else $error("pop from an empty reader");

  assert property (@(posedge clk) disable iff (!rst_n) grant |-> request)
    else $error("grant without a request");

endmodule
