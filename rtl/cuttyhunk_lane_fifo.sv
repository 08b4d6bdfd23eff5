// Lane clock-crossing FIFO

module cuttyhunk_lane_fifo #(
  parameter int WIDTH = 41,
  parameter int DEPTH = 8
) (
  input  logic scan_en,
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic rd_clk,
  input  logic rd_rst_n,
  input  logic rd_pop,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  // advance the write pointer
  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic full;
  logic write;

  assign full = wr_gray == {~rd_gray_at_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_wr[POINTER_BITS-3:0]};
  assign write = wr_valid && !full;
  assign wr_binary_next = wr_binary + POINTER_BITS'(write);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The lane delivers a word every ten rx cycles and the ingress reads every core cycle, so the FIFO never fills. A write into a full FIFO is dropped to keep the pointers intact, and the assertion flags it.
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(wr_valid && full));

  // store the entries, one clock gate each
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    cuttyhunk_clock_gate u_gate (
      .clk (wr_clk),
      .enable (write && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(index)),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        stored <= '0;
      end else begin
        stored <= wr_data;
      end
    end

    assign entry[index] = stored;
  end

  // advance the read pointer
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;

  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_binary_next = rd_binary + POINTER_BITS'(rd_pop && rd_valid);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // show the head
  assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];

  // synchronize the pointers
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_sync
    cuttyhunk_sync u_wr_to_rd (
      .clk (rd_clk),
      .rst_n (rd_rst_n),
      .d (wr_gray[bit_index]),
      .q (wr_gray_at_rd[bit_index])
    );

    cuttyhunk_sync u_rd_to_wr (
      .clk (wr_clk),
      .rst_n (wr_rst_n),
      .d (rd_gray[bit_index]),
      .q (rd_gray_at_wr[bit_index])
    );
  end

endmodule
