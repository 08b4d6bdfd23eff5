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
  input  logic [WIDE_BITS-1:0] reference_time,
  input  logic reference_valid,
  input  logic lag_stale,
  output logic [1:0] store_wr_valid,
  output hit_t store_wr_entry,
  input  logic [1:0] store_full,
  output logic [WIDE_BITS-1:0] watermark,
  output logic joined,
  output logic recent,
  output logic seen,
  output logic [WIDE_BITS-1:0] seen_time,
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
      word_parity <= 1'b0;
      word_format <= 1'b0;
      word_module <= 1'b0;
      word_row <= '0;
      word_col <= '0;
      word_stamp <= '0;
      word_energy <= '0;
    end else begin
      word_valid <= fifo_valid && active;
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

  // unwrap against the reference
  logic [STAMP_BITS:0] reference_step;
  logic [7:0] reference_high;
  logic [7:0] unwrapped_high;

  assign reference_step = {1'b0, word_stamp} - {1'b0, reference_time[STAMP_BITS-1:0]};
  assign reference_high = reference_time[WIDE_BITS-1:STAMP_BITS];

  always_comb begin
    if (!reference_valid) begin
      unwrapped_high = 8'd0;
    end else if (reference_step[STAMP_BITS] && !reference_step[STAMP_BITS-1]) begin
      unwrapped_high = reference_high + 8'd1;
    end else if (!reference_step[STAMP_BITS] && reference_step[STAMP_BITS-1]) begin
      unwrapped_high = reference_high - 8'd1;
    end else begin
      unwrapped_high = reference_high;
    end
  end

  // add the lower offset to the stamp for the watermark
  logic [STAMP_BITS:0] mark_sum;

  assign mark_sum = {1'b0, word_stamp} + (STAMP_BITS+1)'(signed'(offset_low));

  // hold the checked word
  logic pass_valid;
  logic pass_marker;
  logic pass_module;
  logic [4:0] pass_row;
  logic [4:0] pass_col;
  logic [STAMP_BITS-1:0] pass_stamp;
  logic [ENERGY_BITS-1:0] pass_energy;
  logic [STAMP_BITS-1:0] pass_reference_step;
  logic [7:0] pass_unwrapped_high;
  logic pass_against_release;
  logic [STAMP_BITS-1:0] pass_mark_low;
  logic pass_mark_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_marker <= 1'b0;
      pass_module <= 1'b0;
      pass_row <= '0;
      pass_col <= '0;
      pass_stamp <= '0;
      pass_energy <= '0;
      pass_reference_step <= '0;
      pass_unwrapped_high <= '0;
      pass_against_release <= 1'b0;
      pass_mark_low <= '0;
      pass_mark_carry <= 1'b0;
    end else begin
      pass_valid <= word_valid && active && !word_parity && !word_format;
      pass_marker <= word_row == MARKER_INDEX && word_col == MARKER_INDEX;
      pass_module <= word_module;
      pass_row <= word_row;
      pass_col <= word_col;
      pass_stamp <= word_stamp;
      pass_energy <= word_energy;
      pass_reference_step <= reference_step[STAMP_BITS-1:0];
      pass_unwrapped_high <= unwrapped_high;
      pass_against_release <= release_valid;
      pass_mark_low <= mark_sum[STAMP_BITS-1:0];
      pass_mark_carry <= mark_sum[STAMP_BITS];
    end
  end

  // The release unit takes only the first seen word as its epoch, while no lane has joined, so the time unwrapped against the reference is the word's own.
  assign seen = pass_valid;
  assign seen_time = {pass_unwrapped_high, pass_stamp};

  // step from the last time
  logic [WIDE_BITS-1:0] last_time;
  logic joined_state;
  logic [7:0] recent_timer;
  logic [STAMP_BITS:0] last_step;
  logic step_back;
  logic [7:0] last_high;
  logic [7:0] last_high_up;
  logic [7:0] last_high_down;
  logic [7:0] own_high;
  logic own_differs;
  logic [7:0] mark_adjust;
  logic [7:0] mark_base;
  logic [7:0] mark_up;
  logic [7:0] mark_down;
  logic [7:0] own_mark;
  logic [7:0] reference_mark;
  logic joined_now;
  logic take;

  assign last_step = {1'b0, pass_stamp} - {1'b0, last_time[STAMP_BITS-1:0]};
  assign step_back = last_step[STAMP_BITS-1];
  assign last_high = last_time[WIDE_BITS-1:STAMP_BITS];
  assign last_high_up = last_high + 8'd1;
  assign last_high_down = last_high - 8'd1;
  assign mark_adjust = !pass_mark_carry ? 8'd0 : (offset_low[OFFSET_BITS-1] ? 8'hff : 8'd1);
  assign mark_base = last_high + mark_adjust;
  assign mark_up = mark_base + 8'd1;
  assign mark_down = mark_base - 8'd1;
  assign reference_mark = pass_unwrapped_high + mark_adjust;
  assign recent = recent_timer != 8'd0;
  assign joined_now = joined_state && recent && !lag_stale && active;
  assign take = pass_valid && active;

  // prepare the three candidates while the step is computed
  always_comb begin
    if (last_step[STAMP_BITS] && !last_step[STAMP_BITS-1]) begin
      own_high = last_high_up;
      own_differs = last_high_up != pass_unwrapped_high;
      own_mark = mark_up;
    end else if (!last_step[STAMP_BITS] && last_step[STAMP_BITS-1]) begin
      own_high = last_high_down;
      own_differs = last_high_down != pass_unwrapped_high;
      own_mark = mark_down;
    end else begin
      own_high = last_high;
      own_differs = last_high != pass_unwrapped_high;
      own_mark = mark_base;
    end
  end

  // join at or after the release time
  logic [OFFSET_BITS-1:0] pass_offset;
  logic [STAMP_BITS:0] join_margin;
  logic join_ok;

  assign pass_offset = pass_marker ? offset_low : (pass_module ? offset_odd : offset_even);
  assign join_margin = {pass_reference_step[STAMP_BITS-1], pass_reference_step} + (STAMP_BITS+1)'(signed'(pass_offset));
  assign join_ok = !pass_against_release || !join_margin[STAMP_BITS];

  // A recent lane keeps its own time after leaving the joined state. A word that its own time places more than half a stamp period from where the reference places it is dropped as late and does not join, against R while R is valid and against the first word's time before.
  // A word older than L on a recent lane is dropped as late and leaves L alone, whether the lane has joined or not.
  logic far;
  logic old_word;
  logic [WIDE_BITS-1:0] word_time;
  logic [WIDE_BITS-1:0] word_mark;
  logic word_late;

  assign far = recent && own_differs;
  assign old_word = recent && step_back;
  assign word_time = (joined_now || far) ? {own_high, pass_stamp} : {pass_unwrapped_high, pass_stamp};
  assign word_mark = (joined_now || far) ? {own_mark, pass_mark_low} : {reference_mark, pass_mark_low};
  assign word_late = joined_now ? step_back : (!join_ok || far || old_word);

  // The watermark is loaded with L, so a lane reports its join with a valid watermark.
  logic [WIDE_BITS-1:0] watermark_time;
  logic last_load;
  logic last_clk;

  assign last_load = take && !old_word;

  // The enable waits for old_word, a 16-bit subtract of registers and a few gates, which settles early enough for the gate.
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
      joined_state <= active && (joined_now || (take && join_ok && !far && !old_word));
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

  // Check R after the state loop, so L also moves on a hit that is then dropped here. Such a hit lies below R, so the watermark it leaves cannot raise R.
  logic [OFFSET_BITS-1:0] hit_offset;
  logic [WIDE_BITS-1:0] release_margin;
  logic [STAMP_BITS-1:0] corrected_stamp;
  logic below_release;

  assign hit_offset = hit_module ? offset_odd : offset_even;
  assign release_margin = hit_time + WIDE_BITS'(signed'(hit_offset)) - release_time;
  assign corrected_stamp = hit_time[STAMP_BITS-1:0] + STAMP_BITS'(signed'(hit_offset));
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

  // check the stopped clock of L and the watermark
  assert property (@(posedge clk) disable iff (!rst_n) !last_load |-> ((take && !old_word) ? {word_time, word_mark} : {last_time, watermark_time}) == {last_time, watermark_time})
    else $error("lane ingress: last time or watermark would load while its clock is stopped");

endmodule
