// Plate merge

module cuttyhunk_merge
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] head_valid,
  input  hit_t [3:0] head,
  input  logic [3:0] head_blocking,
  output logic [3:0] store_pop,
  input  logic [WIDE_BITS-1:0] release_time,
  input  logic release_valid,
  input  logic flush,
  input  logic [9:0] cluster_window,
  output logic taken_valid,
  output logic [TIME_BITS-1:0] taken_stamp,
  output logic [ENERGY_BITS-1:0] taken_energy,
  output logic [5:0] taken_row,
  output logic [5:0] taken_row_below,
  output logic [5:0] taken_row_above,
  output logic [5:0] taken_col,
  output logic [5:0] taken_col_below,
  output logic [5:0] taken_col_above,
  output logic quiet,
  output logic blocked,
  output logic stores_empty,
  output logic release_seen,
  output logic flush_seen,
  output logic [TIME_BITS-1:0] release_floor
);

  localparam logic [5:0] MODULE_SIZE = 6'd23;

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // order the heads pairwise
  // later[i][j] (i < j) is set when head j is strictly earlier than head i, so equal times go to the lower module.
  logic [3:0][3:0] later;

  always_comb begin
    later = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        later[i][j] = earlier(head[j].stamp, head[i].stamp);
      end
    end
  end

  // pick the earliest valid head
  logic [3:0] earliest;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      earliest[i] = head_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          earliest[i] = earliest[i] && !(head_valid[j] && later[i][j]);
        end else if (j < i) begin
          earliest[i] = earliest[i] && !(head_valid[j] && !later[j][i]);
        end
      end
    end
  end

  // judge each head against the release time
  logic [3:0] eligible;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = flush || (release_valid && earlier(head[i].stamp, release_time[TIME_BITS-1:0]));
    end
  end

  // take the earliest head when it is eligible and no store hides an entry
  logic any_blocking;
  logic take;

  assign any_blocking = |head_blocking;
  assign store_pop = (earliest & eligible) & {4{!any_blocking}};
  assign take = |store_pop;

  // select the earliest head in plate coordinates
  // Each head is placed in the plate before the select, so no adder follows the select.
  hit_t selected;
  logic [5:0] selected_row;
  logic [5:0] selected_col;

  always_comb begin
    selected = '0;
    selected_row = '0;
    selected_col = '0;
    for (int i = 0; i < 4; i++) begin
      selected = selected | (head[i] & {$bits(hit_t){earliest[i]}});
      selected_row = selected_row | (({1'b0, head[i].row} + (i >= 2 ? MODULE_SIZE : 6'd0)) & {6{earliest[i]}});
      selected_col = selected_col | (({1'b0, head[i].col} + (i % 2 == 1 ? MODULE_SIZE : 6'd0)) & {6{earliest[i]}});
    end
  end

  // register the taken hit and the cycle's merge state
  // The taken hit's data load every cycle; taken_valid alone marks a hit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_stamp <= '0;
      taken_energy <= '0;
      taken_row <= '0;
      taken_row_below <= '0;
      taken_row_above <= '0;
      taken_col <= '0;
      taken_col_below <= '0;
      taken_col_above <= '0;
      quiet <= 1'b0;
      blocked <= 1'b0;
      stores_empty <= 1'b0;
      release_seen <= 1'b0;
      flush_seen <= 1'b0;
      release_floor <= '0;
    end else begin
      taken_valid <= take;
      taken_stamp <= selected.stamp;
      taken_energy <= selected.energy;
      taken_row <= selected_row;
      taken_row_below <= selected_row - 6'd1;
      taken_row_above <= selected_row + 6'd1;
      taken_col <= selected_col;
      taken_col_below <= selected_col - 6'd1;
      taken_col_above <= selected_col + 6'd1;
      quiet <= !any_blocking && !take;
      blocked <= any_blocking;
      stores_empty <= !(|head_valid) && !any_blocking;
      release_seen <= release_valid;
      flush_seen <= flush;
      release_floor <= release_time[TIME_BITS-1:0] - TIME_BITS'(cluster_window);
    end
  end

  // check the merge
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(earliest));
  assert property (@(posedge clk) disable iff (!rst_n) (|head_valid) |-> (|earliest));
  assert property (@(posedge clk) disable iff (!rst_n) (head_valid & head_blocking) == 4'd0);

endmodule
