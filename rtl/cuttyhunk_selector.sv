// Kinematic selector

module cuttyhunk_selector
  import cuttyhunk_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cluster_valid,
  input  candidate_t [CANDIDATES-1:0] cluster_candidates,
  input  logic [SUM_BITS-1:0] cluster_energy,
  input  logic [TIME_BITS-1:0] cluster_time,
  input  progress_t progress_in,
  input  logic waiting_in,
  input  logic [9:0] compton_edge,
  input  logic [9:0] energy_low,
  input  logic [9:0] energy_high,
  input  logic [31:0][7:0] scatter_table,
  output logic single_valid,
  output single_t single,
  output progress_t progress_out,
  output logic waiting_out
);

  localparam int LATENCY = 2;
  localparam int TAKE_TO_CLUSTER = 2;
  localparam int LATENCY_LIMIT = 9;

  // weigh each candidate
  // A candidate above the Compton edge gets key 0, so it is chosen only when no candidate lies at or below the edge,
  // and then the first candidate, which has the highest energy, wins the tie.
  logic [CANDIDATES-1:0][8:0] key;
  logic kept;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [4:0] energy_bin;
      energy_bin = cluster_candidates[k].energy[9] ? 5'd31 : cluster_candidates[k].energy[8:4];
      if (cluster_candidates[k].valid && cluster_candidates[k].energy <= compton_edge) begin
        key[k] = {1'b1, scatter_table[energy_bin]};
      end else begin
        key[k] = '0;
      end
    end
  end

  assign kept = cluster_valid && cluster_energy >= {2'd0, energy_low} && cluster_energy <= {2'd0, energy_high};

  // register the weighed cluster
  logic weighed_valid;
  logic [CANDIDATES-1:0][8:0] weighed_key;
  logic [CANDIDATES-1:0][1:0] weighed_module;
  logic [CANDIDATES-1:0][4:0] weighed_row;
  logic [CANDIDATES-1:0][4:0] weighed_col;
  logic [ENERGY_BITS-1:0] weighed_energy;
  logic [TIME_BITS-1:0] weighed_time;
  progress_t weighed_progress;
  logic weighed_waiting;
  logic weighed_load;
  logic weighed_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighed_valid <= 1'b0;
      weighed_progress <= '0;
      weighed_waiting <= 1'b0;
    end else begin
      weighed_valid <= kept;
      weighed_progress <= progress_in;
      weighed_waiting <= waiting_in;
    end
  end

  assign weighed_load = kept;

  cuttyhunk_clock_gate u_weighed_gate (
    .clk (clk),
    .enable (weighed_load),
    .scan_en (scan_en),
    .gated_clk (weighed_clk)
  );

  always_ff @(posedge weighed_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighed_key <= '0;
      weighed_module <= '0;
      weighed_row <= '0;
      weighed_col <= '0;
      weighed_energy <= '0;
      weighed_time <= '0;
    end else begin
      weighed_key <= key;
      for (int k = 0; k < CANDIDATES; k++) begin
        weighed_module[k] <= cluster_candidates[k].module_id;
        weighed_row[k] <= cluster_candidates[k].row;
        weighed_col[k] <= cluster_candidates[k].col;
      end
      weighed_energy <= cluster_energy[ENERGY_BITS-1:0];
      weighed_time <= cluster_time;
    end
  end

  // choose the highest key, the first candidate on a tie
  logic [CANDIDATES-1:0] chosen;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      chosen[k] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < k) begin
          chosen[k] = chosen[k] && weighed_key[k] > weighed_key[j];
        end else if (j > k) begin
          chosen[k] = chosen[k] && weighed_key[k] >= weighed_key[j];
        end
      end
    end
  end

  // register the single
  logic [1:0] chosen_module;
  logic [4:0] chosen_row;
  logic [4:0] chosen_col;

  always_comb begin
    chosen_module = '0;
    chosen_row = '0;
    chosen_col = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      chosen_module = chosen_module | (weighed_module[k] & {2{chosen[k]}});
      chosen_row = chosen_row | (weighed_row[k] & {5{chosen[k]}});
      chosen_col = chosen_col | (weighed_col[k] & {5{chosen[k]}});
    end
  end

  logic single_load;
  logic single_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
      progress_out <= '0;
      waiting_out <= 1'b0;
    end else begin
      single_valid <= weighed_valid;
      progress_out <= weighed_progress;
      waiting_out <= weighed_waiting;
    end
  end

  assign single_load = weighed_valid;

  cuttyhunk_clock_gate u_single_gate (
    .clk (clk),
    .enable (single_load),
    .scan_en (scan_en),
    .gated_clk (single_clk)
  );

  always_ff @(posedge single_clk or negedge rst_n) begin
    if (!rst_n) begin
      single <= '0;
    end else begin
      single.module_id <= chosen_module;
      single.row <= chosen_row;
      single.col <= chosen_col;
      single.energy <= weighed_energy;
      single.stamp <= weighed_time;
    end
  end

  // check the fixed delay from a close to its single
  // The engine's cluster leaves TAKE_TO_CLUSTER cycles after the take that closes it, and one cycle after a
  // timeout close, which the engine checks itself.
  assert property (@(posedge clk) TAKE_TO_CLUSTER + LATENCY <= LATENCY_LIMIT);
  assert property (@(posedge clk) disable iff (!rst_n) single_valid == $past(kept, LATENCY));
  assert property (@(posedge clk) disable iff (!rst_n) progress_out == $past(progress_in, LATENCY));
  // The flag is high in reset while its registers clear, so the check starts LATENCY cycles after reset.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n, LATENCY) |-> waiting_out == $past(waiting_in, LATENCY));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(chosen));

  // check the stopped clocks
  assert property (@(posedge clk) disable iff (!rst_n) !weighed_load |-> ((cluster_valid && cluster_energy >= {2'd0, energy_low} && cluster_energy <= {2'd0, energy_high}) ? {key, cluster_energy[ENERGY_BITS-1:0], cluster_time} : {weighed_key, weighed_energy, weighed_time}) == {weighed_key, weighed_energy, weighed_time})
    else $error("selector: weighed cluster would load while its clock is stopped");

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !weighed_load |-> ((cluster_valid && cluster_energy >= {2'd0, energy_low} && cluster_energy <= {2'd0, energy_high}) ? {cluster_candidates[k].module_id, cluster_candidates[k].row, cluster_candidates[k].col} : {weighed_module[k], weighed_row[k], weighed_col[k]}) == {weighed_module[k], weighed_row[k], weighed_col[k]})
      else $error("selector: weighed position would load while its clock is stopped");
  end

  assert property (@(posedge clk) disable iff (!rst_n) !single_load |-> (weighed_valid ? {chosen_module, chosen_row, chosen_col, weighed_energy, weighed_time} : single) == single)
    else $error("selector: single would load while its clock is stopped");

endmodule
