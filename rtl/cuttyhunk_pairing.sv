// Pairing unit

module cuttyhunk_pairing
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] single_valid,
  input  single_t [1:0] single,
  input  progress_t [1:0] progress,
  input  logic [1:0] progress_waiting,
  input  logic [9:0] prompt_window,
  input  logic [6:0] delay,
  input  logic [15:0] pair_mask,
  output logic event_valid,
  output logic [EVENT_BITS-1:0] event_word,
  output logic [1:0] count_singles,
  output logic count_prompt,
  output logic count_delayed,
  output logic [1:0] count_multiple,
  output logic [1:0] count_masked,
  output logic [1:0] count_single_drop,
  output logic idle,
  output logic [6:0] occupancy
);

  function automatic logic not_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] step;
    step = a - b;
    return !step[TIME_BITS-1];
  endfunction

  // progress, registered in step with the queue writes
  // A reader that has fetched every written entry relies on this progress as a bound
  // on all later singles, so it must never be newer than the queue contents.
  progress_t [1:0] progress_held;
  progress_t delayed_progress;
  logic [1:0] waiting_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress_held <= '0;
      delayed_progress <= '0;
      waiting_held <= '0;
    end else begin
      progress_held <= progress;
      waiting_held <= progress_waiting;
      delayed_progress.final_mark <= progress[1].final_mark;
      delayed_progress.stamp <= {progress[1].stamp[TIME_BITS-1:6] - (TIME_BITS-6)'(delay), progress[1].stamp[5:0]};
    end
  end

  // singles queues
  logic [1:0][6:0] write_ptr;
  logic [1:0] prompt_request;
  logic [1:0] delayed_request;
  logic [1:0][4:0] prompt_pair_index;
  logic [1:0][4:0] delayed_pair_index;
  logic [1:0] prompt_grant;
  logic [1:0] delayed_grant;
  logic [1:0][5:0] payload_index;
  logic [1:0][6:0] prompt_hold;
  logic [1:0][6:0] delayed_hold;
  logic [1:0][1:0][TIME_BITS-1:0] pair_stamp;
  logic [1:0][21:0] payload;
  logic [1:0][6:0] queue_occupancy;
  logic [1:0] queue_empty;

  for (genvar plate = 0; plate < 2; plate++) begin : g_queue
    cuttyhunk_pairing_queue u_queue (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .write_valid (single_valid[plate]),
      .write_data (single[plate]),
      .hold_prompt (prompt_hold[plate]),
      .hold_delayed (delayed_hold[plate]),
      .prompt_request (prompt_request[plate]),
      .delayed_request (delayed_request[plate]),
      .prompt_pair (prompt_pair_index[plate]),
      .delayed_pair (delayed_pair_index[plate]),
      .payload_index (payload_index[plate]),
      .write_ptr (write_ptr[plate]),
      .drop (count_single_drop[plate]),
      .prompt_grant (prompt_grant[plate]),
      .delayed_grant (delayed_grant[plate]),
      .pair_stamp (pair_stamp[plate]),
      .payload (payload[plate]),
      .occupancy (queue_occupancy[plate]),
      .empty (queue_empty[plate])
    );
  end

  assign count_singles = single_valid;
  assign occupancy = (queue_occupancy[0] > queue_occupancy[1]) ? queue_occupancy[0] : queue_occupancy[1];

  // prompt and delayed searches
  logic prompt_valid;
  logic delayed_valid;
  logic prompt_accept;
  logic delayed_accept;
  logic [1:0][6:0] prompt_ptr;
  logic [1:0][6:0] delayed_ptr;
  logic [STAMP_BITS-1:0] prompt_time0;
  logic [STAMP_BITS-1:0] delayed_time0;
  logic [11:0] prompt_time1;
  logic [11:0] delayed_time1;
  logic prompt_pair;
  logic delayed_pair;
  logic prompt_multiple;
  logic delayed_multiple;
  logic prompt_open;
  logic delayed_open;

  cuttyhunk_pairing_search u_prompt (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .prompt_window (prompt_window),
    .write_ptr (write_ptr),
    .grant (prompt_grant),
    .pair_stamp (pair_stamp),
    .progress (progress_held),
    .progress_waiting (waiting_held),
    .accept (prompt_accept),
    .request (prompt_request),
    .pair_index (prompt_pair_index),
    .hold_ptr (prompt_hold),
    .candidate_valid (prompt_valid),
    .candidate_ptr (prompt_ptr),
    .candidate_time0 (prompt_time0),
    .candidate_time1 (prompt_time1),
    .count_pair (prompt_pair),
    .count_multiple (prompt_multiple),
    .window_open (prompt_open)
  );

  // shift plate 1 of the delayed search back by DELAY cycles of 64 ticks
  logic [1:0][1:0][TIME_BITS-1:0] shifted_stamp;

  assign shifted_stamp[0] = pair_stamp[0];
  assign shifted_stamp[1][0] = {pair_stamp[1][0][TIME_BITS-1:6] - (TIME_BITS-6)'(delay), pair_stamp[1][0][5:0]};
  assign shifted_stamp[1][1] = {pair_stamp[1][1][TIME_BITS-1:6] - (TIME_BITS-6)'(delay), pair_stamp[1][1][5:0]};

  cuttyhunk_pairing_search u_delayed (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .prompt_window (prompt_window),
    .write_ptr (write_ptr),
    .grant (delayed_grant),
    .pair_stamp (shifted_stamp),
    .progress ({delayed_progress, progress_held[0]}),
    .progress_waiting (waiting_held),
    .accept (delayed_accept),
    .request (delayed_request),
    .pair_index (delayed_pair_index),
    .hold_ptr (delayed_hold),
    .candidate_valid (delayed_valid),
    .candidate_ptr (delayed_ptr),
    .candidate_time0 (delayed_time0),
    .candidate_time1 (delayed_time1),
    .count_pair (delayed_pair),
    .count_multiple (delayed_multiple),
    .window_open (delayed_open)
  );

  assign count_prompt = prompt_pair;
  assign count_delayed = delayed_pair;
  assign count_multiple = {prompt_multiple && delayed_multiple, prompt_multiple ^ delayed_multiple};

  // take one candidate a cycle, alternating when both wait
  logic turn_delayed;
  logic serve_delayed;
  logic serve;

  assign serve_delayed = delayed_valid && (!prompt_valid || turn_delayed);
  assign serve = prompt_valid || delayed_valid;
  assign prompt_accept = prompt_valid && !serve_delayed;
  assign delayed_accept = serve_delayed;

  for (genvar plate = 0; plate < 2; plate++) begin : g_payload_index
    assign payload_index[plate] = serve_delayed ? delayed_ptr[plate][5:0] : prompt_ptr[plate][5:0];
  end

  // build the event word from both payloads
  logic [STAMP_BITS-1:0] time0;
  logic [11:0] time1;
  logic [11:0] difference;
  logic pending;
  logic [EVENT_BITS-1:7] event_bits;
  logic event_clk;

  assign time0 = serve_delayed ? delayed_time0 : prompt_time0;
  assign time1 = serve_delayed ? delayed_time1 : prompt_time1;
  assign difference = time1 - time0[11:0];

  cuttyhunk_clock_gate u_event_gate (
    .clk (clk),
    .enable (serve),
    .scan_en (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bits <= '0;
    end else begin
      event_bits <= {serve_delayed, payload[0], payload[1], time0, difference};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      turn_delayed <= 1'b0;
    end else begin
      pending <= serve;
      if (prompt_valid && delayed_valid) begin
        turn_delayed <= !serve_delayed;
      end
    end
  end

  // send the pair when its modules are enabled
  logic enabled;

  assign event_word = {event_bits, 7'd0};
  assign enabled = pair_mask[{event_word[78:77], event_word[56:55]}];
  assign event_valid = pending && enabled;
  assign count_masked = {1'b0, pending && !enabled};

  // end of the flush
  assign idle = progress_held[0].final_mark && progress_held[1].final_mark && (&queue_empty) && !prompt_open && !delayed_open && !prompt_valid && !delayed_valid && !pending && !prompt_pair && !delayed_pair;

  // check the progress contract and the event difference
  for (genvar plate = 0; plate < 2; plate++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) single_valid[plate] && !progress_held[plate].final_mark && !waiting_held[plate] |-> not_before(single[plate].stamp, progress_held[plate].stamp))
      else $error("single older than the progress of its plate");

    assert property (@(posedge clk) disable iff (!rst_n) !progress[plate].final_mark && !progress_held[plate].final_mark && !waiting_held[plate] && !(&queue_empty) |-> not_before(progress[plate].stamp, progress_held[plate].stamp))
      else $error("progress moved backward");
  end

  assert property (@(posedge clk) disable iff (!rst_n) pending |-> (event_word[18] ? (12'd0 - event_word[18:7]) : event_word[18:7]) <= {2'd0, prompt_window})
    else $error("event time difference outside the prompt window");

endmodule
