// Cuttyhunk-CP core

module cuttyhunk_core
  import cuttyhunk_pkg::*;
#(
  parameter int CANDIDATES = 3
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic stop,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic [3:0] rx_clk,
  input  logic [3:0] rx_frame,
  input  logic [15:0] rx_data,

  output logic tx_clk,
  output logic tx_valid,
  output logic [7:0] tx_data,

  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso
);

  // clocks
  logic [3:0] rx_clock;
  logic spi_clock;

  cuttyhunk_clocks u_clocks (
    .core_clk (core_clk),
    .rx_clk_pad (rx_clk),
    .spi_sck_pad (spi_sck),
    .test_mode (test_mode),
    .rx_clk (rx_clock),
    .spi_clk (spi_clock)
  );

  // resets
  config_t cfg;
  logic core_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] fifo_rd_rst_n;
  logic [3:0] lane_in_reset;

  cuttyhunk_resets u_resets (
    .core_clk (core_clk),
    .rx_clk (rx_clock),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .lane_reset (cfg.lane_reset),
    .core_rst_n (core_rst_n),
    .rx_rst_n (rx_rst_n),
    .fifo_rd_rst_n (fifo_rd_rst_n),
    .lane_in_reset (lane_in_reset)
  );

  // stop pin
  logic stop_sync;

  cuttyhunk_sync u_stop_sync (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .d (stop),
    .q (stop_sync)
  );

  // Scan chains are stitched between scan_in and this gate after placement, so scan_out stays low outside test mode.
  assign scan_out = scan_in & {2{test_mode}};

  // register port
  logic [7:0][OFFSET_BITS-1:0] offset;
  logic [31:0][7:0] scatter_table;
  logic [COUNTERS-1:0][3:0] count_add;
  logic [3:0] event_drop_amount;
  logic counter_clear;
  logic counters_hold;
  logic probe_arm;
  logic output_reset;
  logic [17:0] status;
  logic [1:0][15:0] probe_cycles;
  logic [1:0] probe_done;
  logic [31:0] occupancy;

  cuttyhunk_spi_port u_spi (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .spi_clk (spi_clock),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .cfg (cfg),
    .offset (offset),
    .scatter_table (scatter_table),
    .lane_in_reset (lane_in_reset),
    .counter_clear (counter_clear),
    .probe_arm (probe_arm),
    .output_reset (output_reset),
    .count_add (count_add),
    .counters_hold (counters_hold),
    .status (status),
    .probe_cycles (probe_cycles),
    .probe_done (probe_done),
    .occupancy (occupancy)
  );

  // lanes
  logic [3:0] fifo_valid;
  logic [3:0][FIFO_BITS-1:0] fifo_data;
  logic [3:0] fifo_pop;
  logic [3:0][WIDE_BITS-1:0] watermark;
  logic [3:0] lane_joined;
  logic [3:0] lane_recent;
  logic [3:0] lane_seen;
  logic [3:0][STAMP_BITS-1:0] lane_seen_stamp;
  logic [3:0] lane_taken;
  logic [3:0][WIDE_BITS-1:0] lane_taken_time;
  logic [3:0] lane_taken_ahead;
  logic [3:0] lane_time_confirm;
  logic [3:0] lane_edge_taken;
  logic [3:0][5:0] lane_edge_count;
  logic [3:0] lane_live;
  logic [3:0] lane_lag_stale;
  logic [7:0] store_wr_valid;
  hit_t [3:0] store_wr_entry;
  logic [7:0] store_full;
  logic [WIDE_BITS-1:0] release_time;
  logic release_valid;
  logic [WIDE_BITS-1:0] time_floor;
  logic time_valid;
  logic [WIDE_BITS-1:0] anchor_floor;
  logic time_checking;
  logic edge_noted;
  logic [5:0] edge_count;
  logic accept;
  logic flush;
  logic [3:0] drop_parity;
  logic [3:0] drop_format;
  logic [3:0] drop_late;
  logic [3:0] drop_full;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic wr_valid;
    logic [FIFO_BITS-1:0] wr_data;

    cuttyhunk_lane_rx #(.LANE(lane)) u_rx (
      .rx_clk (rx_clock[lane]),
      .rx_rst_n (rx_rst_n[lane]),
      .test_mode (test_mode),
      .frame (rx_frame[lane]),
      .data (rx_data[4*lane +: 4]),
      .wr_valid (wr_valid),
      .wr_data (wr_data)
    );

    cuttyhunk_lane_fifo #(.WIDTH(FIFO_BITS)) u_fifo (
      .scan_en (scan_en),
      .wr_clk (rx_clock[lane]),
      .wr_rst_n (rx_rst_n[lane]),
      .wr_valid (wr_valid),
      .wr_data (wr_data),
      .rd_clk (core_clk),
      .rd_rst_n (fifo_rd_rst_n[lane]),
      .rd_pop (fifo_pop[lane]),
      .rd_valid (fifo_valid[lane]),
      .rd_data (fifo_data[lane])
    );

    cuttyhunk_lane_ingress #(.LANE(lane)) u_ingress (
      .clk (core_clk),
      .rst_n (core_rst_n),
      .scan_en (scan_en),
      .lane_in_reset (lane_in_reset[lane]),
      .lane_enable (cfg.lane_enable[lane]),
      .accept (accept),
      .fifo_valid (fifo_valid[lane]),
      .fifo_data (fifo_data[lane]),
      .fifo_pop (fifo_pop[lane]),
      .offset_even (offset[2*lane]),
      .offset_odd (offset[2*lane+1]),
      .release_time (release_time),
      .release_valid (release_valid),
      .time_floor (time_floor),
      .time_valid (time_valid),
      .anchor_floor (anchor_floor),
      .time_checking (time_checking),
      .edge_noted (edge_noted),
      .edge_count (edge_count),
      .edge_now (lane_edge_taken),
      .edge_now_count (lane_edge_count),
      .lag_stale (lane_lag_stale[lane]),
      .store_wr_valid (store_wr_valid[2*lane +: 2]),
      .store_wr_entry (store_wr_entry[lane]),
      .store_full (store_full[2*lane +: 2]),
      .watermark (watermark[lane]),
      .joined (lane_joined[lane]),
      .recent (lane_recent[lane]),
      .seen (lane_seen[lane]),
      .seen_stamp (lane_seen_stamp[lane]),
      .taken (lane_taken[lane]),
      .taken_time (lane_taken_time[lane]),
      .taken_ahead (lane_taken_ahead[lane]),
      .time_confirm (lane_time_confirm[lane]),
      .edge_taken (lane_edge_taken[lane]),
      .edge_taken_count (lane_edge_count[lane]),
      .drop_parity (drop_parity[lane]),
      .drop_format (drop_format[lane]),
      .drop_late (drop_late[lane]),
      .drop_full (drop_full[lane])
    );
  end

  // release time, stop and flush
  logic [7:0] store_empty;
  logic [1:0] engine_idle;
  logic pairing_idle;
  logic flush_done;

  cuttyhunk_release u_release (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .stop (stop_sync),
    .lane_enable (cfg.lane_enable & ~lane_in_reset),
    .joined (lane_joined),
    .recent (lane_recent),
    .seen (lane_seen),
    .seen_stamp (lane_seen_stamp),
    .taken (lane_taken),
    .taken_time (lane_taken_time),
    .taken_ahead (lane_taken_ahead),
    .time_confirm (lane_time_confirm),
    .edge_now (lane_edge_taken),
    .edge_now_count (lane_edge_count),
    .watermark (watermark),
    .cluster_window (cfg.cluster_window),
    .lag_limit (cfg.lag_limit),
    .engine_idle (engine_idle),
    .pairing_idle (pairing_idle),
    .store_empty (store_empty),
    .release_time (release_time),
    .release_valid (release_valid),
    .time_floor (time_floor),
    .time_valid (time_valid),
    .anchor_floor (anchor_floor),
    .time_checking (time_checking),
    .edge_noted (edge_noted),
    .edge_count (edge_count),
    .live (lane_live),
    .lag_stale (lane_lag_stale),
    .accept (accept),
    .flush (flush),
    .flush_done (flush_done)
  );

  assign counters_hold = flush_done;

  // pending stores, one a module
  logic [7:0] head_valid;
  hit_t [7:0] head;
  logic [7:0] head_blocking;
  logic [7:0] store_pop;
  logic [7:0][8:0] store_occupancy;

  for (genvar module_index = 0; module_index < MODULES; module_index++) begin : g_store
    cuttyhunk_store u_store (
      .clk (core_clk),
      .rst_n (core_rst_n),
      .scan_en (scan_en),
      .wr_valid (store_wr_valid[module_index]),
      .wr_entry (store_wr_entry[module_index/2]),
      .full (store_full[module_index]),
      .head_valid (head_valid[module_index]),
      .head (head[module_index]),
      .blocking (head_blocking[module_index]),
      .empty (store_empty[module_index]),
      .pop (store_pop[module_index]),
      .occupancy (store_occupancy[module_index])
    );
  end

  // cluster engines, selectors and pairing
  logic [1:0] cluster_valid;
  candidate_t [1:0][CANDIDATES-1:0] cluster_candidates;
  logic [1:0][SUM_BITS-1:0] cluster_energy;
  logic [1:0][TIME_BITS-1:0] cluster_time;
  progress_t [1:0] engine_progress;
  logic [1:0] engine_waiting;
  logic [1:0] single_valid;
  single_t [1:0] single;
  progress_t [1:0] single_progress;
  logic [1:0] single_waiting;

  for (genvar plate = 0; plate < 2; plate++) begin : g_plate
    cuttyhunk_cluster_engine #(.CANDIDATES(CANDIDATES)) u_engine (
      .clk (core_clk),
      .rst_n (core_rst_n),
      .scan_en (scan_en),
      .head_valid (head_valid[4*plate +: 4]),
      .head (head[4*plate +: 4]),
      .head_blocking (head_blocking[4*plate +: 4]),
      .store_pop (store_pop[4*plate +: 4]),
      .release_time (release_time),
      .release_valid (release_valid),
      .flush (flush),
      .cluster_window (cfg.cluster_window),
      .probe_arm (probe_arm),
      .probe_count (cfg.probe_count),
      .probe_cycles (probe_cycles[plate]),
      .probe_done (probe_done[plate]),
      .cluster_valid (cluster_valid[plate]),
      .cluster_candidates (cluster_candidates[plate]),
      .cluster_energy (cluster_energy[plate]),
      .cluster_time (cluster_time[plate]),
      .progress (engine_progress[plate]),
      .progress_waiting (engine_waiting[plate]),
      .idle (engine_idle[plate])
    );

    cuttyhunk_selector #(.CANDIDATES(CANDIDATES)) u_selector (
      .clk (core_clk),
      .rst_n (core_rst_n),
      .scan_en (scan_en),
      .cluster_valid (cluster_valid[plate]),
      .cluster_candidates (cluster_candidates[plate]),
      .cluster_energy (cluster_energy[plate]),
      .cluster_time (cluster_time[plate]),
      .progress_in (engine_progress[plate]),
      .waiting_in (engine_waiting[plate]),
      .compton_edge (cfg.compton_edge),
      .energy_low (cfg.energy_low),
      .energy_high (cfg.energy_high),
      .scatter_table (scatter_table),
      .single_valid (single_valid[plate]),
      .single (single[plate]),
      .progress_out (single_progress[plate]),
      .waiting_out (single_waiting[plate])
    );
  end

  logic event_valid;
  logic [EVENT_BITS-1:0] event_word;
  logic [1:0] pairing_singles;
  logic pairing_prompt;
  logic pairing_delayed;
  logic [1:0] pairing_multiple;
  logic [1:0] pairing_masked;
  logic [1:0] pairing_single_drop;
  logic [6:0] pairing_occupancy;

  cuttyhunk_pairing u_pairing (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .single_valid (single_valid),
    .single (single),
    .progress (single_progress),
    .progress_waiting (single_waiting),
    .prompt_window (cfg.prompt_window),
    .delay (cfg.delay),
    .pair_mask (cfg.pair_mask),
    .event_valid (event_valid),
    .event_word (event_word),
    .count_singles (pairing_singles),
    .count_prompt (pairing_prompt),
    .count_delayed (pairing_delayed),
    .count_multiple (pairing_multiple),
    .count_masked (pairing_masked),
    .count_single_drop (pairing_single_drop),
    .idle (pairing_idle),
    .occupancy (pairing_occupancy)
  );

  // output framer
  logic [3:0] framer_occupancy;

  cuttyhunk_framer u_framer (
    .core_clk (core_clk),
    .rst_n (core_rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .output_reset (output_reset),
    .event_valid (event_valid),
    .event_word (event_word),
    .drop_amount (event_drop_amount),
    .tx_clk (tx_clk),
    .tx_valid (tx_valid),
    .tx_data (tx_data),
    .occupancy (framer_occupancy)
  );

  // counter increments
  always_comb begin
    count_add = '0;
    count_add[CNT_SINGLES0] = {3'd0, pairing_singles[0]};
    count_add[CNT_SINGLES1] = {3'd0, pairing_singles[1]};
    count_add[CNT_PROMPT] = {3'd0, pairing_prompt};
    count_add[CNT_DELAYED] = {3'd0, pairing_delayed};
    count_add[CNT_MULTIPLE] = {2'd0, pairing_multiple};
    count_add[CNT_MASKED] = {2'd0, pairing_masked};
    count_add[CNT_EVENT_DROP] = event_drop_amount;
    count_add[CNT_SINGLE_DROP] = {3'd0, pairing_single_drop[0]} + {3'd0, pairing_single_drop[1]};
    count_add[CNT_STORE_DROP] = 4'(drop_full[0]) + 4'(drop_full[1]) + 4'(drop_full[2]) + 4'(drop_full[3]);
    for (int lane = 0; lane < LANES; lane++) begin
      count_add[CNT_PARITY0 + lane] = {3'd0, drop_parity[lane]};
      count_add[CNT_FORMAT0 + lane] = {3'd0, drop_format[lane]};
      count_add[CNT_LATE0 + lane] = {3'd0, drop_late[lane]};
    end
  end

  // status and occupancy words
  assign status = {accept, flush, flush_done, release_valid, probe_done, lane_in_reset, lane_live, lane_joined};

  cuttyhunk_occupancy u_occupancy (
    .clk (core_clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .clear (counter_clear),
    .store_occupancy (store_occupancy),
    .pairing_occupancy (pairing_occupancy),
    .framer_occupancy (framer_occupancy),
    .maximum (occupancy)
  );

endmodule
