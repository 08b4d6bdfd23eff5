// Lane receiver

module cuttyhunk_lane_rx
  import cuttyhunk_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic test_mode,
  input  logic frame,
  input  logic [3:0] data,
  output logic wr_valid,
  output logic [FIFO_BITS-1:0] wr_data
);

  localparam logic [1:0] LANE_MODULES = LANE[1:0];
  localparam logic [3:0] LAST_BEAT = 4'd9;

  // test-mode delay ahead of the capture registers
  logic frame_in;
  logic [3:0] data_in;

  cuttyhunk_test_delay u_frame_delay (
    .data (frame),
    .test_mode (test_mode),
    .delayed (frame_in)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_data_delay
    cuttyhunk_test_delay u_delay (
      .data (data[bit_index]),
      .test_mode (test_mode),
      .delayed (data_in[bit_index])
    );
  end

  // capture at the pads
  logic capture_frame;
  logic [3:0] capture_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_frame <= 1'b0;
      capture_data <= 4'd0;
    end else begin
      capture_frame <= frame_in;
      capture_data <= data_in;
    end
  end

  // keep the last nine beats
  logic [35:0] beats;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      beats <= '0;
    end else begin
      beats <= {beats[31:0], capture_data};
    end
  end

  // count beats, 0 while no word is open
  logic [3:0] beat_count;
  logic word_open;
  logic word_end;
  logic word_cut;

  assign word_open = beat_count != 4'd0;
  assign word_end = word_open && !capture_frame && beat_count == LAST_BEAT;
  assign word_cut = word_open && capture_frame;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      beat_count <= 4'd0;
    end else if (capture_frame) begin
      beat_count <= 4'd1;
    end else if (word_end || !word_open) begin
      beat_count <= 4'd0;
    end else begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // check the finished word
  logic [39:0] word;
  logic parity_bad;
  logic is_marker;
  logic module_bad;
  logic range_bad;

  assign word = {beats, capture_data};
  assign parity_bad = ^word;
  assign is_marker = word[36:32] == MARKER_INDEX && word[31:27] == MARKER_INDEX;
  assign module_bad = word[39:38] != LANE_MODULES;
  assign range_bad = (word[36:32] > CRYSTAL_LAST || word[31:27] > CRYSTAL_LAST) && !is_marker;

  // write one entry a word, a cut word as a format error
  assign wr_valid = word_end || word_cut;
  assign wr_data[FIFO_BITS-1] = !word_cut && parity_bad;
  assign wr_data[FIFO_BITS-2] = word_cut || (!parity_bad && (module_bad || range_bad));
  assign wr_data[FIFO_BITS-3:0] = word[39:1];

endmodule
