// Lane ingress

module cuttyhunk_lane_ingress
  import cuttyhunk_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lane_in_reset,
  input  logic lane_enable,
  input  logic accept,
  input  logic fifo_valid,
  input  logic [FIFO_BITS-1:0] fifo_data,
  output logic fifo_pop,
  input  logic [OFFSET_BITS-1:0] offset_even,
  input  logic [OFFSET_BITS-1:0] offset_odd,
  input  logic [WIDE_BITS-1:0] release_time,
  input  logic release_valid,
  input  logic [WIDE_BITS-1:0] time_floor,
  input  logic time_valid,
  input  logic [WIDE_BITS-1:0] anchor_floor,
  input  logic time_checking,
  input  logic edge_noted,
  input  logic [5:0] edge_count,
  input  logic [3:0] edge_now,
  input  logic [3:0][5:0] edge_now_count,
  input  logic lag_stale,
  output logic [1:0] store_wr_valid,
  output hit_t store_wr_entry,
  input  logic [1:0] store_full,
  output logic [WIDE_BITS-1:0] watermark,
  output logic joined,
  output logic recent,
  output logic seen,
  output logic [STAMP_BITS-1:0] seen_stamp,
  output logic taken,
  output logic [WIDE_BITS-1:0] taken_time,
  output logic taken_ahead,
  output logic time_confirm,
  output logic edge_taken,
  output logic [5:0] edge_taken_count,
  output logic drop_parity,
  output logic drop_format,
  output logic drop_late,
  output logic drop_full
);

  localparam logic [7:0] RECENT_CYCLES = 8'd192;

  // take words while accepting, enabled and out of reset
  logic active;

  assign active = accept && lane_enable && !lane_in_reset;

  // read every word the FIFO offers
  assign fifo_pop = fifo_valid;

  // keep the lower offset of the two modules
  logic [OFFSET_BITS-1:0] offset_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_low <= '0;
    end else if (signed'(offset_odd) < signed'(offset_even)) begin
      offset_low <= offset_odd;
    end else begin
      offset_low <= offset_even;
    end
  end

  // take the FIFO head
  logic word_valid;
  logic word_heard;
  logic word_parity;
  logic word_format;
  logic word_module;
  logic [4:0] word_row;
  logic [4:0] word_col;
  logic [STAMP_BITS-1:0] word_stamp;
  logic [ENERGY_BITS-1:0] word_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_heard <= 1'b0;
      word_parity <= 1'b0;
      word_format <= 1'b0;
      word_module <= 1'b0;
      word_row <= '0;
      word_col <= '0;
      word_stamp <= '0;
      word_energy <= '0;
    end else begin
      word_valid <= fifo_valid && active;
      word_heard <= fifo_valid && accept && !lane_enable && !lane_in_reset;
      word_parity <= fifo_data[40];
      word_format <= fifo_data[39];
      word_module <= fifo_data[36];
      word_row <= fifo_data[35:31];
      word_col <= fifo_data[30:26];
      word_stamp <= fifo_data[25:10];
      word_energy <= fifo_data[9:0];
    end
  end

  // count flagged words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_parity <= 1'b0;
      drop_format <= 1'b0;
    end else begin
      drop_parity <= word_valid && active && word_parity;
      drop_format <= word_valid && active && word_format;
    end
  end

  // hold the checked word
  logic pass_valid;
  logic pass_heard;
  logic pass_marker;
  logic pass_module;
  logic [4:0] pass_row;
  logic [4:0] pass_col;
  logic [STAMP_BITS-1:0] pass_stamp;
  logic [ENERGY_BITS-1:0] pass_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_heard <= 1'b0;
      pass_marker <= 1'b0;
      pass_module <= 1'b0;
      pass_row <= '0;
      pass_col <= '0;
      pass_stamp <= '0;
      pass_energy <= '0;
    end else begin
      pass_valid <= word_valid && active && !word_parity && !word_format;
      pass_heard <= word_heard && accept && !lane_enable && !lane_in_reset && !word_parity && !word_format;
      pass_marker <= word_row == MARKER_INDEX && word_col == MARKER_INDEX;
      pass_module <= word_module;
      pass_row <= word_row;
      pass_col <= word_col;
      pass_stamp <= word_stamp;
      pass_energy <= word_energy;
    end
  end

  // offer the stamp for the first word after rst_n
  logic take;

  assign take = pass_valid && active;
  assign seen = take;
  assign seen_stamp = pass_stamp;

  // place the stamp in the window below the time base
  // A lane that is not recent takes the wide time from 960 cycles before the time base up to 64 cycles after it, so
  // a board may trail the others by most of a stamp period and still be placed in its own period.
  logic [STAMP_BITS:0] floor_step;
  logic [7:0] base_high;
  logic [STAMP_BITS:0] anchor_step;
  logic [7:0] anchor_high;

  assign floor_step = {1'b0, pass_stamp} - {1'b0, time_floor[STAMP_BITS-1:0]};
  assign base_high = floor_step[STAMP_BITS] ? time_floor[WIDE_BITS-1:STAMP_BITS] + 8'd1 : time_floor[WIDE_BITS-1:STAMP_BITS];
  assign anchor_step = {1'b0, pass_stamp} - {1'b0, anchor_floor[STAMP_BITS-1:0]};
  assign anchor_high = anchor_step[STAMP_BITS] ? anchor_floor[WIDE_BITS-1:STAMP_BITS] + 8'd1 : anchor_floor[WIDE_BITS-1:STAMP_BITS];

  // place the stamp at or after L as well
  // A recent lane's words come in time order, so its next word lies at or after L however far the lane steps
  // forward. The word takes the later of the two places, which share their low 16 bits, so only the upper bytes are
  // compared, and their difference before the carries comes from registers alone.
  logic [WIDE_BITS-1:0] last_time;
  logic [STAMP_BITS:0] last_step;
  logic [7:0] last_high;
  logic [7:0] high_gap;
  logic gap_zero;
  logic gap_one;
  logic gap_more;
  logic after_floor;
  logic [WIDE_BITS-1:0] word_time;

  assign last_step = {1'b0, pass_stamp} - {1'b0, last_time[STAMP_BITS-1:0]};
  assign last_high = last_step[STAMP_BITS] ? last_time[WIDE_BITS-1:STAMP_BITS] + 8'd1 : last_time[WIDE_BITS-1:STAMP_BITS];
  assign high_gap = last_time[WIDE_BITS-1:STAMP_BITS] - time_floor[WIDE_BITS-1:STAMP_BITS];
  assign gap_zero = high_gap == 8'd0;
  assign gap_one = high_gap == 8'd1;
  assign gap_more = !high_gap[7] && !gap_zero && !gap_one;
  assign after_floor = recent && (gap_more || (gap_one && (last_step[STAMP_BITS] || !floor_step[STAMP_BITS])) || (gap_zero && last_step[STAMP_BITS] && !floor_step[STAMP_BITS]));

  // keep a restart's words on one side of the window's edge
  // Boards that moved their stamps together during a stop can lie on both sides of the edge, where 64 cycles after
  // the time base meets 960 cycles before it. While the check runs, a word in the last 64 cycles of the window that
  // lies less than 64 cycles before a word taken in the first 64 goes a stamp period earlier, next to that word.
  logic edge_low;
  logic edge_high;
  logic [5:0] edge_place;
  logic [3:0] edge_before;
  logic edge_shift;
  logic [7:0] before_high;

  assign edge_low = floor_step[STAMP_BITS-1:12] == 4'h0;
  assign edge_high = floor_step[STAMP_BITS-1:12] == 4'hF;
  assign edge_place = floor_step[11:6];
  assign edge_taken = take && time_valid && time_checking && edge_low && !after_floor;
  assign edge_taken_count = edge_place;

  for (genvar other = 0; other < LANES; other++) begin : g_edge
    assign edge_before[other] = edge_now[other] && edge_place > edge_now_count[other];
  end

  assign edge_shift = time_valid && time_checking && edge_high && ((edge_noted && edge_place > edge_count) || |edge_before);
  assign before_high = floor_step[STAMP_BITS] ? time_floor[WIDE_BITS-1:STAMP_BITS] : time_floor[WIDE_BITS-1:STAMP_BITS] - 8'd1;
  assign word_time = !time_valid ? {anchor_high, pass_stamp} : {edge_shift ? before_high : (after_floor ? last_high : base_high), pass_stamp};

  // A word within 128 cycles of the time base, or later, confirms it, and a later one raises it.
  // A word placed after L beyond the window lies at least 64 cycles after the time base.
  logic near_base;
  logic heard_near;
  logic confirm;
  logic heard_confirm;
  logic ahead;

  assign near_base = floor_step[STAMP_BITS-1:0] >= 16'hD000;
  assign heard_near = near_base && floor_step[STAMP_BITS-1:0] < 16'hF800;
  assign confirm = !time_valid || ((after_floor || near_base) && !edge_shift);
  assign ahead = time_valid && !edge_shift && (after_floor || floor_step[STAMP_BITS-1:0] >= 16'hF000);

  // keep the joined state and the recent timer
  logic joined_state;
  logic [7:0] recent_timer;
  logic joined_now;

  assign recent = recent_timer != 8'd0;
  assign joined_now = joined_state && recent && !lag_stale && active;

  // join at or after the release time
  logic [OFFSET_BITS-1:0] pass_offset;
  logic [WIDE_BITS-1:0] join_margin;
  logic join_ok;

  assign pass_offset = pass_marker ? offset_low : (pass_module ? offset_odd : offset_even);
  assign join_margin = word_time + WIDE_BITS'(signed'(pass_offset)) - release_time;
  assign join_ok = !release_valid || !join_margin[WIDE_BITS-1];

  // add the lower offset for the watermark
  // The stamp's sum with the offset runs beside the placement, and only its carry meets the upper bits.
  logic [STAMP_BITS:0] mark_sum;
  logic [7:0] mark_adjust;
  logic [WIDE_BITS-1:0] word_mark;
  logic word_late;

  assign mark_sum = {1'b0, pass_stamp} + (STAMP_BITS+1)'(signed'(offset_low));
  assign mark_adjust = !mark_sum[STAMP_BITS] ? 8'd0 : (offset_low[OFFSET_BITS-1] ? 8'hff : 8'd1);
  assign word_mark = {word_time[WIDE_BITS-1:STAMP_BITS] + mark_adjust, mark_sum[STAMP_BITS-1:0]};
  assign word_late = !joined_now && !join_ok;

  // The watermark is loaded with L, so a lane reports its join with a valid watermark.
  logic [WIDE_BITS-1:0] watermark_time;
  logic last_load;
  logic last_clk;

  assign last_load = take;

  cuttyhunk_clock_gate u_last_gate (
    .clk (clk),
    .enable (last_load),
    .scan_en (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time <= '0;
      watermark_time <= '0;
    end else begin
      last_time <= word_time;
      watermark_time <= word_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined_state <= 1'b0;
      recent_timer <= 8'd0;
    end else begin
      joined_state <= active && (joined_now || (take && join_ok));
      if (!active) begin
        recent_timer <= 8'd0;
      end else if (take) begin
        recent_timer <= RECENT_CYCLES;
      end else if (recent) begin
        recent_timer <= recent_timer - 8'd1;
      end
    end
  end

  assign joined = joined_state;
  assign watermark = watermark_time;

  // carry the hit to the offset stage
  logic hit_valid;
  logic hit_late;
  logic hit_module;
  logic [4:0] hit_row;
  logic [4:0] hit_col;
  logic [WIDE_BITS-1:0] hit_time;
  logic [ENERGY_BITS-1:0] hit_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_late <= 1'b0;
      hit_module <= 1'b0;
      hit_row <= '0;
      hit_col <= '0;
      hit_time <= '0;
      hit_energy <= '0;
    end else begin
      hit_valid <= take && !pass_marker;
      hit_late <= word_late;
      hit_module <= pass_module;
      hit_row <= pass_row;
      hit_col <= pass_col;
      hit_time <= word_time;
      hit_energy <= pass_energy;
    end
  end

  // A disabled lane's board keeps its time too, so a word that the lane reads and discards confirms the time base
  // in a restart's check. It never raises or takes it, so it confirms only up to 32 cycles after the time base, to
  // avoid ending the check while the enabled boards that moved with it may still lie across the window's edge.
  assign heard_confirm = pass_heard && time_valid && heard_near && !edge_shift;

  // report each taken word to the time base
  logic taken_state;
  logic taken_ahead_state;
  logic time_confirm_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_state <= 1'b0;
      taken_ahead_state <= 1'b0;
      time_confirm_state <= 1'b0;
    end else begin
      taken_state <= take;
      taken_ahead_state <= take && ahead;
      time_confirm_state <= (take && confirm) || heard_confirm;
    end
  end

  assign taken = taken_state;
  assign taken_time = hit_time;
  assign taken_ahead = taken_ahead_state;
  assign time_confirm = time_confirm_state;

  // Check R after the state loop, so L also moves on a hit that is then dropped here. Such a hit lies below R, so the watermark it leaves cannot raise R.
  logic [OFFSET_BITS-1:0] hit_offset;
  logic [WIDE_BITS-1:0] release_margin;
  logic [TIME_BITS-1:0] corrected_stamp;
  logic below_release;

  assign hit_offset = hit_module ? offset_odd : offset_even;
  assign release_margin = hit_time + WIDE_BITS'(signed'(hit_offset)) - release_time;
  assign corrected_stamp = hit_time[TIME_BITS-1:0] + TIME_BITS'(signed'(hit_offset));
  assign below_release = release_valid && release_margin[WIDE_BITS-1];

  // hold the store write
  logic store_valid;
  logic store_module;
  hit_t store_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_module <= 1'b0;
      store_entry <= '0;
      drop_late <= 1'b0;
    end else begin
      store_valid <= hit_valid && !hit_late && !below_release;
      store_module <= hit_module;
      store_entry <= '{row: hit_row, col: hit_col, stamp: corrected_stamp, energy: hit_energy};
      drop_late <= hit_valid && (hit_late || below_release);
    end
  end

  // write the store, or drop when it is full
  assign store_wr_valid[0] = store_valid && !store_module && !store_full[0];
  assign store_wr_valid[1] = store_valid && store_module && !store_full[1];
  assign store_wr_entry = store_entry;
  assign drop_full = store_valid && store_full[store_module];

  // check that a recent lane has a time base
  assert property (@(posedge clk) disable iff (!rst_n) recent |-> time_valid)
    else $error("lane ingress: recent lane without a time base");

  // check the stopped clock of L and the watermark
  assert property (@(posedge clk) disable iff (!rst_n) !last_load |-> (take ? {word_time, word_mark} : {last_time, watermark_time}) == {last_time, watermark_time})
    else $error("lane ingress: last time or watermark would load while its clock is stopped");

  // check that a recent lane never places a word before L
  logic [WIDE_BITS-1:0] last_gap;
  logic word_time_before_last;

  assign last_gap = word_time - last_time;
  assign word_time_before_last = last_gap[WIDE_BITS-1];

  assert property (@(posedge clk) disable iff (!rst_n) (take && recent) |-> !word_time_before_last)
    else $error("lane ingress: word placed before the lane's last time");

endmodule
