// Cluster engine

module cuttyhunk_cluster_engine
  import cuttyhunk_pkg::*;
#(
  parameter int CANDIDATES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] head_valid,
  input  hit_t [3:0] head,
  input  logic [3:0] head_blocking,
  output logic [3:0] store_pop,
  input  logic [WIDE_BITS-1:0] release_time,
  input  logic release_valid,
  input  logic flush,
  input  logic [9:0] cluster_window,
  input  logic probe_arm,
  input  logic [15:0] probe_count,
  output logic [15:0] probe_cycles,
  output logic probe_done,
  output logic cluster_valid,
  output candidate_t [CANDIDATES-1:0] cluster_candidates,
  output logic [SUM_BITS-1:0] cluster_energy,
  output logic [TIME_BITS-1:0] cluster_time,
  output progress_t progress,
  output logic progress_waiting,
  output logic idle
);

  localparam logic [5:0] MODULE_SIZE = 6'd23;
  localparam int SELECTOR_LATENCY = 2;

  // merge the plate's stores
  logic taken_valid;
  logic [TIME_BITS-1:0] taken_stamp;
  logic [ENERGY_BITS-1:0] taken_energy;
  logic [5:0] taken_row;
  logic [5:0] taken_row_below;
  logic [5:0] taken_row_above;
  logic [5:0] taken_col;
  logic [5:0] taken_col_below;
  logic [5:0] taken_col_above;
  logic quiet;
  logic blocked;
  logic stores_empty;
  logic release_seen;
  logic flush_seen;
  logic [TIME_BITS-1:0] release_floor;

  cuttyhunk_merge u_merge (
    .clk (clk),
    .rst_n (rst_n),
    .head_valid (head_valid),
    .head (head),
    .head_blocking (head_blocking),
    .store_pop (store_pop),
    .release_time (release_time),
    .release_valid (release_valid),
    .flush (flush),
    .cluster_window (cluster_window),
    .taken_valid (taken_valid),
    .taken_stamp (taken_stamp),
    .taken_energy (taken_energy),
    .taken_row (taken_row),
    .taken_row_below (taken_row_below),
    .taken_row_above (taken_row_above),
    .taken_col (taken_col),
    .taken_col_below (taken_col_below),
    .taken_col_above (taken_col_above),
    .quiet (quiet),
    .blocked (blocked),
    .stores_empty (stores_empty),
    .release_seen (release_seen),
    .flush_seen (flush_seen),
    .release_floor (release_floor)
  );

  // open-cluster slots
  logic [1:0] slot_start;
  logic [1:0] slot_join;
  logic [1:0] slot_close;
  logic [1:0] slot_match;
  logic [1:0] slot_expired;
  logic [1:0] slot_open;
  logic [1:0][TIME_BITS-1:0] slot_first;
  logic [1:0][SUM_BITS-1:0] slot_sum;
  logic [1:0][CANDIDATES-1:0] slot_valid;
  logic [1:0][CANDIDATES-1:0][5:0] slot_row;
  logic [1:0][CANDIDATES-1:0][5:0] slot_col;
  logic [1:0][CANDIDATES-1:0][ENERGY_BITS-1:0] slot_energy;
  logic [1:0] slot_data_load;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    cuttyhunk_cluster_slot #(.CANDIDATES(CANDIDATES)) u_slot (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .data_load (slot_data_load[slot]),
      .hit_stamp (taken_stamp),
      .hit_energy (taken_energy),
      .hit_row (taken_row),
      .hit_row_below (taken_row_below),
      .hit_row_above (taken_row_above),
      .hit_col (taken_col),
      .hit_col_below (taken_col_below),
      .hit_col_above (taken_col_above),
      .cluster_window (cluster_window),
      .release_floor (release_floor),
      .start (slot_start[slot]),
      .join_hit (slot_join[slot]),
      .close (slot_close[slot]),
      .match (slot_match[slot]),
      .expired (slot_expired[slot]),
      .open (slot_open[slot]),
      .first_time (slot_first[slot]),
      .energy_sum (slot_sum[slot]),
      .candidate_valid (slot_valid[slot]),
      .candidate_row (slot_row[slot]),
      .candidate_col (slot_col[slot]),
      .candidate_energy (slot_energy[slot])
    );
  end

  // decide joins, opens and closes
  // older names the slot that opened first, and while one slot is open it is the older. A timeout acts on the merge
  // state of the cycle before (quiet and the release floor), the cycle whose take would be in the slots now, so a
  // close never passes over an eligible hit that could still join.
  logic older;
  logic new_cluster;
  logic only_older;
  logic new_slot;
  logic replace;
  logic timeout;
  logic closing;

  assign new_cluster = taken_valid && !slot_match[0] && !slot_match[1];
  assign only_older = slot_open[older] && !slot_open[!older];
  assign new_slot = only_older ? !older : older;
  assign replace = new_cluster && (&slot_open);
  assign timeout = quiet && slot_open[older] && (flush_seen || (release_seen && slot_expired[older]));
  assign closing = replace || timeout;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_join[slot] = taken_valid && slot_match[slot] && (1'(slot) == older || !slot_match[older]);
      slot_start[slot] = new_cluster && 1'(slot) == new_slot;
      slot_close[slot] = timeout && 1'(slot) == older;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (closing) begin
      older <= !older;
    end
  end

  // gate the slot data
  // A slot's data load only on a start or a join, and both need a taken hit, so the registered taken_valid is an
  // early superset of their load.
  assign slot_data_load = {2{taken_valid}};

  // register the closing cluster
  // The candidate valid flags stay on the free clock with cluster_valid, so the record is held in its own fields
  // and put together for the port.
  logic [CANDIDATES-1:0] record_valid;
  logic [CANDIDATES-1:0][1:0] record_module;
  logic [CANDIDATES-1:0][4:0] record_row;
  logic [CANDIDATES-1:0][4:0] record_col;
  logic [CANDIDATES-1:0][ENERGY_BITS-1:0] record_energy;

  // place the closing candidates in their modules
  logic [CANDIDATES-1:0][1:0] closing_module;
  logic [CANDIDATES-1:0][4:0] closing_row;
  logic [CANDIDATES-1:0][4:0] closing_col;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      closing_module[k] = {slot_row[older][k] >= MODULE_SIZE, slot_col[older][k] >= MODULE_SIZE};
      closing_row[k] = 5'(slot_row[older][k] >= MODULE_SIZE ? slot_row[older][k] - MODULE_SIZE : slot_row[older][k]);
      closing_col[k] = 5'(slot_col[older][k] >= MODULE_SIZE ? slot_col[older][k] - MODULE_SIZE : slot_col[older][k]);
    end
  end

  // register the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      record_valid <= '0;
    end else begin
      cluster_valid <= closing;
      if (closing) begin
        record_valid <= slot_valid[older];
      end
    end
  end

  // gate the record clock
  // Closing settles at the end of the one-cycle join loop, too late for a clock gate. The gate runs on a superset
  // built from registers (a take with both slots open, or a quiet cycle with a release or flush seen and the older
  // slot open) and the hold mux still picks the load.
  logic record_load;
  logic record_clk;

  assign record_load = (taken_valid && (&slot_open)) || (quiet && slot_open[older] && (flush_seen || release_seen));

  cuttyhunk_clock_gate u_record_gate (
    .clk (clk),
    .enable (record_load),
    .scan_en (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_module <= '0;
      record_row <= '0;
      record_col <= '0;
      record_energy <= '0;
      cluster_energy <= '0;
      cluster_time <= '0;
    end else if (closing) begin
      cluster_energy <= slot_sum[older];
      cluster_time <= slot_first[older];
      record_module <= closing_module;
      record_row <= closing_row;
      record_col <= closing_col;
      record_energy <= slot_energy[older];
    end
  end

  // put the record together
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      cluster_candidates[k].valid = record_valid[k];
      cluster_candidates[k].module_id = record_module[k];
      cluster_candidates[k].row = record_row[k];
      cluster_candidates[k].col = record_col[k];
      cluster_candidates[k].energy = record_energy[k];
    end
  end

  // check that the record holds while its clock is stopped
  assert property (@(posedge clk) disable iff (!rst_n) !record_load |->
    (closing
      ? {closing_module, closing_row, closing_col, slot_energy[older], slot_sum[older], slot_first[older]}
      : {record_module, record_row, record_col, record_energy, cluster_energy, cluster_time})
      == {record_module, record_row, record_col, record_energy, cluster_energy, cluster_time})
    else $error("cluster engine: cluster record would load while its clock is stopped");

  // progress time
  cuttyhunk_progress u_progress (
    .clk (clk),
    .rst_n (rst_n),
    .older_open (slot_open[older]),
    .older_first (slot_first[older]),
    .any_open (|slot_open),
    .taken_valid (taken_valid),
    .taken_stamp (taken_stamp),
    .blocked (blocked),
    .stores_empty (stores_empty),
    .release_seen (release_seen),
    .flush_seen (flush_seen),
    .release_floor (release_floor),
    .progress (progress),
    .waiting (progress_waiting)
  );

  // report idle once the end-of-stream mark has left the selector
  // The flush may end in the cycle in which the engines report idle, so idle waits the selector's latency for the
  // mark, and the last single ahead of it, to reach the pairing unit.
  logic [SELECTOR_LATENCY-1:0] mark_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_sent <= '0;
    end else begin
      mark_sent <= {mark_sent[SELECTOR_LATENCY-2:0], progress.final_mark};
    end
  end

  assign idle = mark_sent[SELECTOR_LATENCY-1] && !(|slot_open);

  // throughput probe
  cuttyhunk_probe u_probe (
    .clk (clk),
    .rst_n (rst_n),
    .arm (probe_arm),
    .count (probe_count),
    .take (taken_valid),
    .cycles (probe_cycles),
    .done (probe_done)
  );

  // check the slot order and the close latency
  // A taken hit reaches the slots one cycle after its pop and a close is registered one cycle later, so the
  // cluster of a close forced by a take leaves two cycles after the take.
  assert property (@(posedge clk) disable iff (!rst_n) slot_open[!older] |-> slot_open[older]);
  assert property (@(posedge clk) disable iff (!rst_n) quiet |-> !taken_valid);
  assert property (@(posedge clk) disable iff (!rst_n) cluster_valid == $past(closing));
  assert property (@(posedge clk) disable iff (!rst_n) replace |-> $past(|store_pop));

  // check that no hit reaches the stores after the end-of-stream mark
  assert property (@(posedge clk) disable iff (!rst_n) progress.final_mark |-> !(|head_valid) && !(|head_blocking));

  // check that two clusters of one hit in a row are never one photon
  // The closing slot is compared with the cluster register, which still holds the cluster before it. Only clusters
  // of one hit are compared, because a larger cluster can legitimately gain a crystal next to the first hit of the
  // next cluster, and the energy window can drop the clusters between two singles.
  function automatic logic [5:0] plate_index(input logic upper, input logic [4:0] index);
    return {1'b0, index} + (upper ? MODULE_SIZE : 6'd0);
  endfunction

  function automatic logic close_by(input logic [5:0] a, input logic [5:0] b);
    return a == b || a == b + 6'd1 || b == a + 6'd1;
  endfunction

  if (CANDIDATES > 1) begin : g_photon_check
    logic [TIME_BITS-1:0] gap;

    assign gap = slot_first[older] - cluster_time;

    assert property (@(posedge clk) disable iff (!rst_n)
      closing && slot_valid[older][0] && !slot_valid[older][1]
        && cluster_candidates[0].valid && !cluster_candidates[1].valid
        && gap <= TIME_BITS'(cluster_window)
      |-> !(close_by(slot_row[older][0], plate_index(cluster_candidates[0].module_id[1], cluster_candidates[0].row))
        && close_by(slot_col[older][0], plate_index(cluster_candidates[0].module_id[0], cluster_candidates[0].col))));
  end

endmodule
