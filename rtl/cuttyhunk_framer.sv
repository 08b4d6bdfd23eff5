// Output framer

module cuttyhunk_framer
  import cuttyhunk_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic output_reset,
  input  logic event_valid,
  input  logic [EVENT_BITS-1:0] event_word,
  output logic [3:0] drop_amount,
  output logic tx_clk,
  output logic tx_valid,
  output logic [7:0] tx_data,
  output logic [3:0] occupancy
);

  localparam int DEPTH = 8;
  localparam int SEQUENCE_BITS = 7;
  localparam int BEATS = 10;
  localparam logic [3:0] LAST_BEAT = 4'(BEATS - 1);

  // output clocks
  logic tx_clk_div;
  logic phase;

  cuttyhunk_tx_clock u_tx_clock (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .tx_clk_div (tx_clk_div),
    .tx_clk (tx_clk),
    .phase (phase)
  );

  // queue and beat state
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic reset_pending;
  logic sending;
  logic [3:0] beat;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic [EVENT_BITS-1:SEQUENCE_BITS] entry [DEPTH];
  logic [EVENT_BITS-1:SEQUENCE_BITS] current;

  logic full;
  logic empty;
  logic last_beat;
  logic boundary;
  logic reset_request;
  logic flush;
  logic load;
  logic push;
  logic drop_full;

  assign full = count[3];
  assign empty = count == 4'd0;
  assign occupancy = count;

  // The beat state moves only on the core edge between two tx_clk_div rising edges (phase high), so the
  // output registers always see it a whole core period after it changed.
  assign last_beat = sending && beat == LAST_BEAT;
  assign boundary = !sending || (phase && last_beat);
  assign reset_request = output_reset || reset_pending;
  assign flush = reset_request && boundary;
  assign load = phase && !reset_request && !empty && (!sending || last_beat);

  // accept an event while not full, or into the queue that a flush empties
  assign push = event_valid && (!full || flush);
  assign drop_full = event_valid && full && !flush;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reset_pending <= 1'b0;
      drop_amount <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= flush ? write_pointer : read_pointer + 3'(load);
      count <= flush ? 4'(push) : count + 4'(push) - 4'(load);
      reset_pending <= reset_request && !boundary;
      drop_amount <= flush ? count : 4'(drop_full);
      assert (count <= 4'(DEPTH));
    end
  end

  // queue entries, without the sequence field
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_entry;

    assign write_entry = push && write_pointer == 3'(index);

    cuttyhunk_gated_register #(.WIDTH (EVENT_BITS - SEQUENCE_BITS)) u_entry (
      .clk (core_clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .load (write_entry),
      .d (event_word[EVENT_BITS-1:SEQUENCE_BITS]),
      .q (entry[index])
    );
  end

  // event on the wire
  cuttyhunk_gated_register #(.WIDTH (EVENT_BITS - SEQUENCE_BITS)) u_current (
    .clk (core_clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (load),
    .d (entry[read_pointer]),
    .q (current)
  );

  // step through the beats
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
    end else if (load) begin
      sending <= 1'b1;
      beat <= '0;
    end else if (phase && last_beat) begin
      sending <= 1'b0;
    end else if (phase && sending) begin
      beat <= beat + 4'd1;
    end
  end

  // number the sent events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (flush) begin
      sequence_number <= '0;
    end else if (phase && last_beat) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // select the beat, bit 79 first
  logic [EVENT_BITS-1:0] sent_word;
  logic [7:0] beat_data;

  assign sent_word = {current, sequence_number};

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < BEATS; index++) begin
      if (beat == 4'(index)) begin
        beat_data = sent_word[EVENT_BITS-1-8*index -: 8];
      end
    end
  end

  // output registers on the divided clock
  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= sending;
      tx_data <= sending ? beat_data : 8'd0;
    end
  end

endmodule
