// Release time, stop and flush

module cuttyhunk_release
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stop,
  input  logic [3:0] lane_enable,
  input  logic [3:0] joined,
  input  logic [3:0] recent,
  input  logic [3:0] seen,
  input  logic [3:0][STAMP_BITS-1:0] seen_stamp,
  input  logic [3:0] taken,
  input  logic [3:0][WIDE_BITS-1:0] taken_time,
  input  logic [3:0] taken_ahead,
  input  logic [3:0] time_confirm,
  input  logic [3:0] edge_now,
  input  logic [3:0][5:0] edge_now_count,
  input  logic [3:0][WIDE_BITS-1:0] watermark,
  input  logic [9:0] cluster_window,
  input  logic [8:0] lag_limit,
  input  logic [1:0] engine_idle,
  input  logic pairing_idle,
  input  logic [7:0] store_empty,
  output logic [WIDE_BITS-1:0] release_time,
  output logic release_valid,
  output logic [WIDE_BITS-1:0] time_floor,
  output logic time_valid,
  output logic [WIDE_BITS-1:0] anchor_floor,
  output logic time_checking,
  output logic edge_noted,
  output logic [5:0] edge_count,
  output logic [3:0] live,
  output logic [3:0] lag_stale,
  output logic accept,
  output logic flush,
  output logic flush_done
);

  localparam logic [2:0] DRAIN_CYCLES = 3'd7;
  localparam logic [7:0] FIRST_WORD_WAIT = 8'd255;
  localparam logic [WIDE_BITS-1:0] LAG_SPAN = 24'd61440;
  localparam logic [WIDE_BITS-1:0] CYCLE_TICKS = 24'd64;
  localparam logic [7:0] CONFIRM_CYCLES = 8'd192;
  localparam logic [WIDE_BITS-1:0] FOLLOW_SPAN = 24'd40960;

  // tell whether a is before b, modulo 2^24
  function automatic logic earlier(input logic [WIDE_BITS-1:0] a, input logic [WIDE_BITS-1:0] b);
    logic [WIDE_BITS-1:0] difference;
    difference = a - b;
    return difference[WIDE_BITS-1];
  endfunction

  // sequence stop and flush
  typedef enum logic [1:0] {
    STATE_RUN = 2'd0,
    STATE_DRAIN = 2'd1,
    STATE_FLUSH = 2'd2,
    STATE_DONE = 2'd3
  } state_e;

  state_e state;
  state_e state_next;
  logic [2:0] drain_count;
  logic all_idle;
  logic restart;

  assign all_idle = &store_empty && &engine_idle && pairing_idle;
  assign restart = state == STATE_DONE && !stop;

  // Hold the flush back until the hits already past the ingress state have reached their stores, because an engine that sees an empty plate during a flush sends its end-of-stream mark.
  always_comb begin
    state_next = state;
    case (state)
      STATE_RUN: begin
        if (stop) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_count == 3'd0) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (all_idle) begin
          state_next = STATE_DONE;
        end
      end
      default: begin
        if (!stop) begin
          state_next = STATE_RUN;
        end
      end
    endcase
  end

  // Accept is a register that is low in reset, so STATUS reads its reset value of 0 while rst_n is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_RUN;
      accept <= 1'b0;
      drain_count <= 3'd0;
    end else begin
      state <= state_next;
      accept <= state_next == STATE_RUN;
      if (state == STATE_RUN) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  assign flush = state == STATE_FLUSH || state == STATE_DONE;
  assign flush_done = state == STATE_DONE;

  // keep R and the epoch
  logic [WIDE_BITS-1:0] release_register;
  logic release_register_valid;
  logic epoch_valid;

  // find the live lanes
  // A lane turns live a cycle after it starts to report, once the lag check has judged its watermark, so a lane that joins far behind the leading time is never live.
  logic [3:0] reporting;
  logic [3:0] stale;
  logic [3:0] unreported;

  assign reporting = joined & recent;
  assign live = reporting & ~stale & ~unreported;
  assign lag_stale = stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unreported <= '0;
    end else begin
      unreported <= ~reporting;
    end
  end

  // order each pair of watermarks
  logic low_pair_order;
  logic high_pair_order;

  assign low_pair_order = earlier(watermark[0], watermark[1]);
  assign high_pair_order = earlier(watermark[2], watermark[3]);

  // subtract the cluster window from each watermark
  logic [WIDE_BITS-1:0] window_ticks;
  logic [3:0][WIDE_BITS-1:0] windowed;

  assign window_ticks = {14'd0, cluster_window};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window
    assign windowed[lane] = watermark[lane] - window_ticks;
  end

  // take the latest and earliest of each pair
  logic [1:0][WIDE_BITS-1:0] pair_latest;
  logic [1:0] pair_latest_valid;
  logic [1:0][WIDE_BITS-1:0] pair_candidate;
  logic [1:0] pair_candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_latest <= '0;
      pair_latest_valid <= '0;
      pair_candidate <= '0;
      pair_candidate_valid <= '0;
    end else begin
      pair_latest_valid <= {|reporting[3:2], |reporting[1:0]};
      pair_candidate_valid <= {|live[3:2], |live[1:0]};
      pair_latest[0] <= (reporting[0] && !(reporting[1] && low_pair_order)) ? watermark[0] : watermark[1];
      pair_latest[1] <= (reporting[2] && !(reporting[3] && high_pair_order)) ? watermark[2] : watermark[3];
      pair_candidate[0] <= (live[0] && !(live[1] && !low_pair_order)) ? windowed[0] : windowed[1];
      pair_candidate[1] <= (live[2] && !(live[3] && !high_pair_order)) ? windowed[2] : windowed[3];
    end
  end

  // subtract the lag limit from the leading time
  logic [WIDE_BITS-1:0] lag_ticks;
  logic latest_order;
  logic [1:0][WIDE_BITS-1:0] pair_lag_floor;
  logic [WIDE_BITS-1:0] lead_floor;

  assign lag_ticks = {9'd0, lag_limit, 6'd0};
  assign latest_order = earlier(pair_latest[0], pair_latest[1]);
  assign pair_lag_floor[0] = pair_latest[0] - lag_ticks;
  assign pair_lag_floor[1] = pair_latest[1] - lag_ticks;
  assign lead_floor = (pair_latest_valid[0] && !(pair_latest_valid[1] && latest_order)) ? pair_lag_floor[0] : pair_lag_floor[1];

  // register the lag floor
  logic [WIDE_BITS-1:0] lag_floor;
  logic lag_floor_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_floor <= '0;
      lag_floor_valid <= 1'b0;
    end else begin
      lag_floor_valid <= |pair_latest_valid;
      lag_floor <= lead_floor;
    end
  end

  // mark lanes stale by lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        stale[lane] <= reporting[lane] && lag_floor_valid && earlier(watermark[lane], lag_floor);
      end
    end
  end

  // pick the earlier pair candidate and compare it with R
  logic candidate_order;
  logic first_after_release;
  logic second_after_release;
  logic take_first;
  logic [WIDE_BITS-1:0] candidate;
  logic candidate_valid;
  logic candidate_after_release;

  assign candidate_order = earlier(pair_candidate[0], pair_candidate[1]);
  assign first_after_release = earlier(release_register, pair_candidate[0]);
  assign second_after_release = earlier(release_register, pair_candidate[1]);
  assign take_first = pair_candidate_valid[0] && !(pair_candidate_valid[1] && !candidate_order);
  assign candidate = take_first ? pair_candidate[0] : pair_candidate[1];
  assign candidate_valid = |pair_candidate_valid;
  assign candidate_after_release = take_first ? first_after_release : second_after_release;

  // The candidate is a cycle old and leaves out a lane until it has been live for a cycle, while the lane's first
  // hits are already checked against R and on their way to the store. R holds until every reporting lane is in it.
  logic [3:0] live_before;
  logic hold;

  assign hold = |(reporting & ~live_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_before <= '0;
    end else begin
      live_before <= live;
    end
  end

  // let the lag check judge the live lanes before R starts
  // A lane that starts to report can make a lane that is already live stale by lag, which the check marks two cycles
  // after the hold ends. R starts only once two cycles without a hold have passed, so it never starts at the
  // watermark of a lane that the check is about to take out.
  logic [1:0] hold_history;
  logic settled;

  assign settled = !hold && !(|hold_history);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_history <= '0;
    end else begin
      hold_history <= {hold_history[0], hold};
    end
  end

  // wait for every enabled lane or 256 cycles after the first word
  logic [7:0] wait_count;
  logic waited;
  logic all_joined;

  // A lane that joins stale by lag is never live, and it must not start R either.
  assign all_joined = &(live | ~lane_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 8'd0;
      waited <= 1'b0;
    end else if (restart) begin
      wait_count <= 8'd0;
      waited <= 1'b0;
    end else if (epoch_valid && !waited) begin
      wait_count <= wait_count + 8'd1;
      waited <= wait_count == FIRST_WORD_WAIT;
    end
  end

  // R starts once a word has been seen since rst_n or the end of stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_register_valid <= 1'b0;
      epoch_valid <= 1'b0;
    end else if (restart) begin
      release_register_valid <= 1'b0;
      epoch_valid <= 1'b0;
    end else if (!epoch_valid) begin
      if (|seen) begin
        epoch_valid <= 1'b1;
      end
    end else if (!release_register_valid) begin
      if ((all_joined || waited) && candidate_valid && settled) begin
        release_register_valid <= 1'b1;
      end
    end
  end

  // let R follow the time base while no lane reports
  // With every lane out, R would otherwise hold while the boards' time runs on. R trails T by 320 cycles then, the
  // largest lag limit with an offset and a cluster window to spare, so a lane that comes back within 256 cycles of T
  // joins with no loss and moves R by less than 400 cycles. A word taken in the pass stage holds R for that cycle,
  // because its hit stage checks the R against which it joined.
  logic [WIDE_BITS-1:0] follow_time;
  logic following;
  logic follow_after_release;

  assign follow_time = time_floor + FOLLOW_SPAN;
  assign following = accept && !(|reporting) && !(|seen);
  assign follow_after_release = earlier(release_register, follow_time);

  // load the first R and each later R
  // The gate leaves out candidate_after_release and follow_after_release, 24-bit compares that settle too late for
  // the gate's latch, so the register keeps its hold mux on them and its clock runs in every cycle that offers a time.
  logic release_start;
  logic release_offered;
  logic release_load;
  logic release_clk;

  assign release_start = epoch_valid && (all_joined || waited) && candidate_valid && settled;
  assign release_offered = (candidate_valid && !hold) || following;
  assign release_load = !restart && (!release_register_valid ? release_start : release_offered);

  cuttyhunk_clock_gate u_release_gate (
    .clk (clk),
    .enable (release_load),
    .scan_en (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_register <= '0;
    end else if (!release_register_valid || (candidate_valid && candidate_after_release)) begin
      release_register <= candidate;
    end else if (following && follow_after_release) begin
      release_register <= follow_time;
    end
  end

  assign release_time = release_register;
  assign release_valid = release_register_valid;

  // pick the first word's stamp after rst_n, lowest lane first
  logic [STAMP_BITS-1:0] first_stamp;

  always_comb begin
    first_stamp = seen_stamp[3];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (seen[lane]) begin
        first_stamp = seen_stamp[lane];
      end
    end
  end

  assign anchor_floor = {8'd0, first_stamp} - LAG_SPAN;

  // pick a taken word that is later than the time base, or any word once nothing confirms it, lowest lane first
  logic confirming;
  logic [3:0] taken_raise;
  logic raise;
  logic [WIDE_BITS-1:0] raise_time;
  logic base_confirmed;
  logic [7:0] confirm_timer;
  logic unconfirmed;

  assign unconfirmed = confirming && confirm_timer == 8'd0;
  assign taken_raise = taken & (taken_ahead | {4{unconfirmed}});
  assign raise = |taken_raise;
  assign base_confirmed = |time_confirm;

  always_comb begin
    raise_time = taken_time[3];
    for (int lane = LANES - 2; lane >= 0; lane--) begin
      if (taken_raise[lane]) begin
        raise_time = taken_time[lane];
      end
    end
  end

  // advance the time base a cycle at a time and raise it to a later word
  // The register holds the window's lower end, 960 cycles before the time base, which is what the lanes compare with.
  // A taken word reaches here two cycles after the lanes placed it, so it raises the time base to its time plus two
  // cycles.
  logic [WIDE_BITS-1:0] floor_advanced;
  logic [WIDE_BITS-1:0] raise_floor;

  assign floor_advanced = time_floor + CYCLE_TICKS;
  assign raise_floor = raise_time - LAG_SPAN + 2 * CYCLE_TICKS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_floor <= '0;
      time_valid <= 1'b0;
    end else if (!time_valid) begin
      if (|seen) begin
        time_floor <= anchor_floor;
        time_valid <= 1'b1;
      end
    end else if (raise) begin
      time_floor <= raise_floor;
    end else begin
      time_floor <= floor_advanced;
    end
  end

  // confirm the time base after a restart
  // The boards may have moved their stamps during the stop. After 192 cycles of the restart with a recent lane but
  // no word near the time base, the next taken word takes it. The words that disabled lanes discard confirm it too,
  // so a restart with only lagging lanes enabled keeps the leading board's time. Outside this check a lane that
  // trails far behind the time base is a lagging board and never takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirming <= 1'b0;
    end else if (restart) begin
      confirming <= 1'b1;
    end else if (base_confirmed || (raise && unconfirmed)) begin
      confirming <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_timer <= CONFIRM_CYCLES;
    end else if (!confirming || restart || base_confirmed) begin
      confirm_timer <= CONFIRM_CYCLES;
    end else if (accept && |recent && confirm_timer != 8'd0) begin
      confirm_timer <= confirm_timer - 8'd1;
    end
  end

  assign time_checking = confirming;

  // note the least place of the check's words at the window's lower end
  // Every raise of T ends the check, so T only advances while a note is held, and a place counted against the
  // window's lower end keeps its meaning for the boards that sent it.
  logic edge_any;
  logic [5:0] edge_least;

  always_comb begin
    edge_any = edge_noted;
    edge_least = edge_count;
    for (int lane = 0; lane < LANES; lane++) begin
      if (edge_now[lane] && (!edge_any || edge_now_count[lane] < edge_least)) begin
        edge_any = 1'b1;
        edge_least = edge_now_count[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_noted <= 1'b0;
      edge_count <= '0;
    end else if (restart || !confirming) begin
      edge_noted <= 1'b0;
      edge_count <= '0;
    end else begin
      edge_noted <= edge_any;
      edge_count <= edge_least;
    end
  end

  // check that a lane that joins without turning live leaves the joined state within two cycles
  for (genvar lane = 0; lane < LANES; lane++) begin : g_joined_check
    assert property (@(posedge clk) disable iff (!rst_n) !(joined[lane] && !live[lane] && $past(joined[lane] && !live[lane]) && $past(joined[lane] && !live[lane], 2)))
      else $error("lane joined for three cycles without being live");
  end

  // check that R never moves backward
  assert property (@(posedge clk) disable iff (!rst_n) release_valid && $past(release_valid) |-> !earlier(release_time, $past(release_time)));

  // check the stopped clock of R
  assert property (@(posedge clk) disable iff (!rst_n) !release_load |-> (restart ? release_register : (!release_register_valid ? (release_start ? candidate : release_register) : ((candidate_valid && !hold && candidate_after_release) ? candidate : ((following && follow_after_release) ? follow_time : release_register)))) == release_register)
    else $error("release: release register would load while its clock is stopped");

  // check that R never steps by 1024 cycles or more in one cycle
  // The boards' bounds keep every step below about 1,000 cycles, and the 18-bit times after the ingress order any two
  // times less than 2048 cycles apart.
  assert property (@(posedge clk) disable iff (!rst_n) release_valid && $past(release_valid) |-> WIDE_BITS'(release_time - $past(release_time)) < 24'd65536)
    else $error("release: R stepped by 1024 cycles or more in one cycle");

  // check that T only advances while a note of the check is held
  assert property (@(posedge clk) disable iff (!rst_n) confirming && edge_noted && $past(confirming && edge_noted) |-> time_floor == $past(time_floor) + CYCLE_TICKS)
    else $error("release: time base moved while a note of the restart's check was held");

  // check that R is valid only with a time base
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> time_valid)
    else $error("release: R valid without a time base");

endmodule
