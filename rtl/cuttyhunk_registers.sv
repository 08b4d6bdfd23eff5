// Register file and read port

module cuttyhunk_registers
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_toggle,
  input  logic request_write,
  input  logic [6:0] request_address,
  input  logic [31:0] request_data,
  output logic response_toggle,
  output logic [31:0] response_data,
  output config_t cfg,
  output logic [7:0][OFFSET_BITS-1:0] offset,
  output logic [31:0][7:0] scatter_table,
  input  logic [3:0] lane_in_reset,
  output logic counter_clear,
  output logic probe_arm,
  output logic output_reset,
  input  logic [COUNTERS-1:0][31:0] counter_value,
  input  logic [17:0] status,
  input  logic [1:0][15:0] probe_cycles,
  input  logic [31:0] occupancy
);

  localparam logic [31:0] CHIP_ID = 32'h4348_5001;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_CLUSTER_WINDOW = 7'h03;
  localparam logic [6:0] ADDRESS_PROMPT_WINDOW = 7'h04;
  localparam logic [6:0] ADDRESS_DELAY = 7'h05;
  localparam logic [6:0] ADDRESS_COMPTON_EDGE = 7'h06;
  localparam logic [6:0] ADDRESS_ENERGY_WINDOW = 7'h07;
  localparam logic [6:0] ADDRESS_PAIR_MASK = 7'h08;
  localparam logic [6:0] ADDRESS_LAG_LIMIT = 7'h09;
  localparam logic [6:0] ADDRESS_PROBE_COUNT = 7'h0A;
  localparam logic [6:0] ADDRESS_PROBE_CYCLES0 = 7'h0B;
  localparam logic [6:0] ADDRESS_PROBE_CYCLES1 = 7'h0C;
  localparam logic [6:0] ADDRESS_OCCUPANCY = 7'h0D;
  localparam logic [6:0] OFFSET_BASE = 7'h10;
  localparam logic [6:0] COUNTER_BASE = 7'h20;
  localparam logic [6:0] SCATTER_BASE = 7'h40;

  localparam logic [6:0] DELAY_LOW = 7'd8;
  localparam logic [6:0] DELAY_HIGH = 7'd64;
  localparam logic [8:0] LAG_LIMIT_HIGH = 9'd256;

  localparam int CONTROL_COUNTER_CLEAR = 8;
  localparam int CONTROL_OUTPUT_RESET = 9;
  localparam int CONTROL_PROBE_ARM = 10;
  localparam int CONTROL_STATUS_CLEAR = 11;

  // follow the request toggle
  logic request_seen;
  logic request_taken;
  logic capture;
  logic serve;

  cuttyhunk_sync u_request_sync (
    .clk (clk),
    .rst_n (rst_n),
    .d (request_toggle),
    .q (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      request_taken <= request_seen;
      response_toggle <= request_taken;
    end
  end

  // Capture the request in the cycle in which its synchronized toggle moves and serve it in the next, when the
  // response toggle follows. The shift logic held the request words before it moved the toggle.
  assign capture = request_seen ^ request_taken;
  assign serve = request_taken ^ response_toggle;

  // capture the held request
  logic [39:0] request;
  logic write;
  logic [6:0] address;
  logic [31:0] data;

  cuttyhunk_gated_register #(.WIDTH (40)) u_request (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (capture),
    .d ({request_write, request_address, request_data}),
    .q (request)
  );

  assign write = request[39];
  assign address = request[38:32];
  assign data = request[31:0];

  // decode writes
  logic write_strobe;
  logic read_strobe;
  logic control_write;

  assign write_strobe = serve && write;
  assign read_strobe = serve && !write;
  assign control_write = write_strobe && address == ADDRESS_CONTROL;

  // control word and its actions
  logic [7:0] control;

  cuttyhunk_gated_register #(.WIDTH (8)) u_control (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (control_write),
    .d (data[7:0]),
    .q (control)
  );

  assign cfg.lane_enable = control[3:0];
  assign cfg.lane_reset = control[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      output_reset <= 1'b0;
      probe_arm <= 1'b0;
    end else begin
      counter_clear <= control_write && data[CONTROL_COUNTER_CLEAR];
      output_reset <= control_write && data[CONTROL_OUTPUT_RESET];
      probe_arm <= control_write && data[CONTROL_PROBE_ARM];
    end
  end

  // configuration words
  cuttyhunk_gated_register #(.WIDTH (10), .RESET_VALUE (10'd32)) u_cluster_window (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_CLUSTER_WINDOW),
    .d (data[9:0]),
    .q (cfg.cluster_window)
  );

  cuttyhunk_gated_register #(.WIDTH (10), .RESET_VALUE (10'd40)) u_prompt_window (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_PROMPT_WINDOW),
    .d (data[9:0]),
    .q (cfg.prompt_window)
  );

  // clamp the delay to 8..64 cycles
  logic [6:0] delay_clamped;

  always_comb begin
    delay_clamped = data[6:0];
    if (data[6:0] < DELAY_LOW) begin
      delay_clamped = DELAY_LOW;
    end else if (data[6:0] > DELAY_HIGH) begin
      delay_clamped = DELAY_HIGH;
    end
  end

  cuttyhunk_gated_register #(.WIDTH (7), .RESET_VALUE (7'd32)) u_delay (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_DELAY),
    .d (delay_clamped),
    .q (cfg.delay)
  );

  cuttyhunk_gated_register #(.WIDTH (10), .RESET_VALUE (10'd341)) u_compton_edge (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_COMPTON_EDGE),
    .d (data[9:0]),
    .q (cfg.compton_edge)
  );

  logic [19:0] energy_window;

  cuttyhunk_gated_register #(.WIDTH (20), .RESET_VALUE ({10'd650, 10'd350})) u_energy_window (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_ENERGY_WINDOW),
    .d ({data[25:16], data[9:0]}),
    .q (energy_window)
  );

  assign cfg.energy_low = energy_window[9:0];
  assign cfg.energy_high = energy_window[19:10];

  cuttyhunk_gated_register #(.WIDTH (16), .RESET_VALUE (16'hFFFF)) u_pair_mask (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_PAIR_MASK),
    .d (data[15:0]),
    .q (cfg.pair_mask)
  );

  // clamp the lag limit to 256 cycles
  logic [8:0] lag_limit_clamped;

  assign lag_limit_clamped = data[8:0] > LAG_LIMIT_HIGH ? LAG_LIMIT_HIGH : data[8:0];

  cuttyhunk_gated_register #(.WIDTH (9), .RESET_VALUE (9'd256)) u_lag_limit (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_LAG_LIMIT),
    .d (lag_limit_clamped),
    .q (cfg.lag_limit)
  );

  cuttyhunk_gated_register #(.WIDTH (16)) u_probe_count (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (write_strobe && address == ADDRESS_PROBE_COUNT),
    .d (data[15:0]),
    .q (cfg.probe_count)
  );

  // Offsets take a write only while their lane is disabled or in reset, so stored hits keep their order.
  logic offset_write;
  logic [1:0] offset_lane;
  logic offset_open;
  logic offset_refused;

  assign offset_write = write_strobe && address[6:3] == OFFSET_BASE[6:3];
  assign offset_lane = address[2:1];
  assign offset_open = !cfg.lane_enable[offset_lane] || lane_in_reset[offset_lane];

  for (genvar index = 0; index < MODULES; index++) begin : g_offset
    cuttyhunk_gated_register #(.WIDTH (OFFSET_BITS)) u_offset (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .load (offset_write && offset_open && address[2:0] == 3'(index)),
      .d (data[OFFSET_BITS-1:0]),
      .q (offset[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_refused <= 1'b0;
    end else if (offset_write && !offset_open) begin
      offset_refused <= 1'b1;
    end else if (control_write && data[CONTROL_STATUS_CLEAR]) begin
      offset_refused <= 1'b0;
    end
  end

  // scatter-angle table, 64 + 8 i up to bin 21
  for (genvar index = 0; index < 32; index++) begin : g_scatter
    localparam logic [7:0] WEIGHT = index <= 21 ? 8'(64 + 8 * index) : 8'd0;

    cuttyhunk_gated_register #(.WIDTH (8), .RESET_VALUE (WEIGHT)) u_weight (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .load (write_strobe && address == SCATTER_BASE + 7'(index)),
      .d (data[7:0]),
      .q (scatter_table[index])
    );
  end

  // select the read word
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (address)
      ADDRESS_ID: read_word = CHIP_ID;
      ADDRESS_CONTROL: read_word = {24'd0, control};
      ADDRESS_STATUS: read_word = {13'd0, offset_refused, status};
      ADDRESS_CLUSTER_WINDOW: read_word = {22'd0, cfg.cluster_window};
      ADDRESS_PROMPT_WINDOW: read_word = {22'd0, cfg.prompt_window};
      ADDRESS_DELAY: read_word = {25'd0, cfg.delay};
      ADDRESS_COMPTON_EDGE: read_word = {22'd0, cfg.compton_edge};
      ADDRESS_ENERGY_WINDOW: read_word = {6'd0, cfg.energy_high, 6'd0, cfg.energy_low};
      ADDRESS_PAIR_MASK: read_word = {16'd0, cfg.pair_mask};
      ADDRESS_LAG_LIMIT: read_word = {23'd0, cfg.lag_limit};
      ADDRESS_PROBE_COUNT: read_word = {16'd0, cfg.probe_count};
      ADDRESS_PROBE_CYCLES0: read_word = {16'd0, probe_cycles[0]};
      ADDRESS_PROBE_CYCLES1: read_word = {16'd0, probe_cycles[1]};
      ADDRESS_OCCUPANCY: read_word = occupancy;
      default: read_word = '0;
    endcase
    for (int index = 0; index < MODULES; index++) begin
      if (address == OFFSET_BASE + 7'(index)) begin
        read_word = {20'd0, offset[index]};
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (address == COUNTER_BASE + 7'(index)) begin
        read_word = counter_value[index];
      end
    end
    for (int index = 0; index < 32; index++) begin
      if (address == SCATTER_BASE + 7'(index)) begin
        read_word = {24'd0, scatter_table[index]};
      end
    end
  end

  // hold the response for the shift logic
  cuttyhunk_gated_register #(.WIDTH (32)) u_response (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (read_strobe),
    .d (read_word),
    .q (response_data)
  );

endmodule
