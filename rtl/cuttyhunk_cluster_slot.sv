// Open-cluster slot

module cuttyhunk_cluster_slot
  import cuttyhunk_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic data_load,
  input  logic [TIME_BITS-1:0] hit_stamp,
  input  logic [ENERGY_BITS-1:0] hit_energy,
  input  logic [5:0] hit_row,
  input  logic [5:0] hit_row_below,
  input  logic [5:0] hit_row_above,
  input  logic [5:0] hit_col,
  input  logic [5:0] hit_col_below,
  input  logic [5:0] hit_col_above,
  input  logic [9:0] cluster_window,
  input  logic [TIME_BITS-1:0] release_floor,
  input  logic start,
  input  logic join_hit,
  input  logic close,
  output logic match,
  output logic expired,
  output logic open,
  output logic [TIME_BITS-1:0] first_time,
  output logic [SUM_BITS-1:0] energy_sum,
  output logic [CANDIDATES-1:0] candidate_valid,
  output logic [CANDIDATES-1:0][5:0] candidate_row,
  output logic [CANDIDATES-1:0][5:0] candidate_col,
  output logic [CANDIDATES-1:0][ENERGY_BITS-1:0] candidate_energy
);

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // last stamp that still joins, first time plus window
  logic [TIME_BITS-1:0] end_time;

  // match the hit against the window and the kept crystals
  logic in_window;
  logic [CANDIDATES-1:0] near;

  assign in_window = !earlier(end_time, hit_stamp);

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      near[k] = candidate_valid[k]
        && (candidate_row[k] == hit_row || candidate_row[k] == hit_row_below || candidate_row[k] == hit_row_above)
        && (candidate_col[k] == hit_col || candidate_col[k] == hit_col_below || candidate_col[k] == hit_col_above);
    end
  end

  assign match = open && in_window && (|near);
  assign expired = earlier(first_time, release_floor);

  // insert the hit by falling energy, after equal ones
  logic [CANDIDATES-1:0] stays;
  logic [CANDIDATES-1:0] inserted_valid;
  logic [CANDIDATES-1:0][5:0] inserted_row;
  logic [CANDIDATES-1:0][5:0] inserted_col;
  logic [CANDIDATES-1:0][ENERGY_BITS-1:0] inserted_energy;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      stays[k] = candidate_valid[k] && candidate_energy[k] >= hit_energy;
    end
    if (stays[0]) begin
      inserted_valid[0] = 1'b1;
      inserted_row[0] = candidate_row[0];
      inserted_col[0] = candidate_col[0];
      inserted_energy[0] = candidate_energy[0];
    end else begin
      inserted_valid[0] = 1'b1;
      inserted_row[0] = hit_row;
      inserted_col[0] = hit_col;
      inserted_energy[0] = hit_energy;
    end
    for (int k = 1; k < CANDIDATES; k++) begin
      if (stays[k]) begin
        inserted_valid[k] = 1'b1;
        inserted_row[k] = candidate_row[k];
        inserted_col[k] = candidate_col[k];
        inserted_energy[k] = candidate_energy[k];
      end else if (stays[k - 1]) begin
        inserted_valid[k] = 1'b1;
        inserted_row[k] = hit_row;
        inserted_col[k] = hit_col;
        inserted_energy[k] = hit_energy;
      end else begin
        inserted_valid[k] = candidate_valid[k - 1];
        inserted_row[k] = candidate_row[k - 1];
        inserted_col[k] = candidate_col[k - 1];
        inserted_energy[k] = candidate_energy[k - 1];
      end
    end
  end

  // add the energy, saturating
  logic [SUM_BITS:0] sum_wide;
  logic [SUM_BITS-1:0] sum_joined;

  assign sum_wide = {1'b0, energy_sum} + {{(SUM_BITS + 1 - ENERGY_BITS){1'b0}}, hit_energy};
  assign sum_joined = sum_wide[SUM_BITS] ? {SUM_BITS{1'b1}} : sum_wide[SUM_BITS-1:0];

  // update the slot state
  // A start wins over a close in the same cycle, which is how a new hit takes the place of the older cluster.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      candidate_valid <= '0;
    end else if (start) begin
      open <= 1'b1;
      candidate_valid <= CANDIDATES'(1);
    end else if (join_hit) begin
      candidate_valid <= inserted_valid;
    end else if (close) begin
      open <= 1'b0;
    end
  end

  // update the slot data
  // Start and join settle at the end of the one-cycle join loop, too late for a clock gate, so the data clock runs
  // on an earlier superset from the engine and the hold mux still picks the load.
  logic data_clk;

  cuttyhunk_clock_gate u_data_gate (
    .clk (clk),
    .enable (data_load),
    .scan_en (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_time <= '0;
      end_time <= '0;
      energy_sum <= '0;
      candidate_row <= '0;
      candidate_col <= '0;
      candidate_energy <= '0;
    end else if (start) begin
      first_time <= hit_stamp;
      end_time <= hit_stamp + TIME_BITS'(cluster_window);
      energy_sum <= {{(SUM_BITS - ENERGY_BITS){1'b0}}, hit_energy};
      candidate_row[0] <= hit_row;
      candidate_col[0] <= hit_col;
      candidate_energy[0] <= hit_energy;
      // The entries behind the first are invalid; they take the inserted values only to share the join's muxes.
      for (int k = 1; k < CANDIDATES; k++) begin
        candidate_row[k] <= inserted_row[k];
        candidate_col[k] <= inserted_col[k];
        candidate_energy[k] <= inserted_energy[k];
      end
    end else if (join_hit) begin
      energy_sum <= sum_joined;
      candidate_row <= inserted_row;
      candidate_col <= inserted_col;
      candidate_energy <= inserted_energy;
    end
  end

  // check that the data hold while their clock is stopped
  assert property (@(posedge clk) disable iff (!rst_n) !data_load |->
    {start ? hit_stamp : first_time,
     start ? hit_stamp + TIME_BITS'(cluster_window) : end_time,
     start ? {{(SUM_BITS - ENERGY_BITS){1'b0}}, hit_energy} : (join_hit ? sum_joined : energy_sum),
     start ? {inserted_row[CANDIDATES-1:1], hit_row} : (join_hit ? inserted_row : candidate_row),
     start ? {inserted_col[CANDIDATES-1:1], hit_col} : (join_hit ? inserted_col : candidate_col),
     start ? {inserted_energy[CANDIDATES-1:1], hit_energy} : (join_hit ? inserted_energy : candidate_energy)}
      == {first_time, end_time, energy_sum, candidate_row, candidate_col, candidate_energy})
    else $error("cluster slot: data would load while their clock is stopped");

  // check the candidate order
  for (genvar k = 1; k < CANDIDATES; k++) begin : g_order
    assert property (@(posedge clk) disable iff (!rst_n) candidate_valid[k] |-> (candidate_valid[k - 1] && candidate_energy[k - 1] >= candidate_energy[k]));
  end

endmodule
