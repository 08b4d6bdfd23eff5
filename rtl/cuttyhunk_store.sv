// Pending store

module cuttyhunk_store
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_valid,
  input  hit_t wr_entry,
  output logic full,
  output logic head_valid,
  output hit_t head,
  output logic blocking,
  output logic empty,
  input  logic pop,
  output logic [8:0] occupancy
);

  localparam int BUFFER = 4;
  localparam int PREFETCH = 4;
  localparam int QUEUE = PREFETCH - 1;
  localparam int SRAM_BITS = 64;
  localparam int HIT_BITS = $bits(hit_t);

  // Entries leave in this order: head, prefetch queue, capture register, SRAM read in flight, SRAM, write buffer.

  // write buffer state
  logic [2:0] buffer_write;
  logic [2:0] buffer_read;
  logic buffer_empty;
  logic buffer_full;
  hit_t buffer_head;

  assign buffer_empty = buffer_write == buffer_read;
  assign buffer_full = buffer_write[2] != buffer_read[2] && buffer_write[1:0] == buffer_read[1:0];

  // SRAM state
  logic [8:0] sram_write;
  logic [8:0] sram_read;
  logic sram_empty;
  logic reading;
  logic captured;
  hit_t capture;

  assign sram_empty = sram_write == sram_read;

  // prefetch state
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] queue_count;
  logic queue_empty;
  hit_t queue_head;
  logic head_next;

  assign queue_empty = queue_count == 2'd0;

  // grant the SRAM port and the prefetch input
  // A read is issued only while the prefetch, the capture register and the read in flight together hold fewer than
  // PREFETCH entries, so every read has a place when it arrives three cycles later. While the SRAM is empty and its
  // last reads are in flight, the write buffer waits for them instead of writing, so that its head can bypass a
  // cycle or two later rather than take the SRAM's four-cycle round trip.
  logic [2:0] prefetch_count;
  logic [1:0] in_flight;
  logic room;
  logic path_clear;
  logic prefetch_space;
  logic bypass_buffer;
  logic bypass_input;
  logic wait_reads;
  logic read;
  logic write;
  logic load;
  hit_t load_entry;

  assign prefetch_count = {1'b0, queue_count} + {2'd0, head_valid};
  assign in_flight = {1'b0, reading} + {1'b0, captured};
  assign room = prefetch_count + {1'b0, in_flight} < 3'(PREFETCH);
  assign path_clear = sram_empty && !reading && !captured;
  assign prefetch_space = !(head_valid && queue_count == 2'(QUEUE));
  assign bypass_buffer = path_clear && prefetch_space && !buffer_empty;
  assign bypass_input = path_clear && prefetch_space && buffer_empty && wr_valid;
  assign read = !sram_empty && room && !buffer_full;
  assign wait_reads = sram_empty && (reading || captured) && !buffer_full;
  assign write = !buffer_empty && !bypass_buffer && !read && !wait_reads;
  assign load = captured || bypass_buffer || bypass_input;

  always_comb begin
    if (captured) begin
      load_entry = capture;
    end else if (bypass_buffer) begin
      load_entry = buffer_head;
    end else begin
      load_entry = wr_entry;
    end
  end

  // write buffer
  hit_t buffer [BUFFER];
  logic buffer_push;

  assign buffer_push = wr_valid && !bypass_input;
  assign buffer_head = buffer[buffer_read[1:0]];

  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_buffer
    logic entry_clk;

    cuttyhunk_clock_gate u_gate (
      .clk (clk),
      .enable (buffer_push && buffer_write[1:0] == 2'(entry)),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    hit_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= wr_entry;
      end
    end

    assign buffer[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write + 3'd1;
      end
      if (bypass_buffer || write) begin
        buffer_read <= buffer_read + 3'd1;
      end
    end
  end

  // SRAM and its capture register
  // The read data go straight from the macro into the capture register, which loads only after a read.
  logic [SRAM_BITS-1:0] read_data;
  logic capture_clk;

  cuttyhunk_sram u_sram (
    .clk (clk),
    .enable (read || write),
    .write (write),
    .address (write ? sram_write[7:0] : sram_read[7:0]),
    .write_data ({{(SRAM_BITS - HIT_BITS){1'b0}}, buffer_head}),
    .read_data (read_data)
  );

  cuttyhunk_clock_gate u_capture_gate (
    .clk (clk),
    .enable (reading),
    .scan_en (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data[HIT_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= '0;
      sram_read <= '0;
      reading <= 1'b0;
      captured <= 1'b0;
    end else begin
      if (write) begin
        sram_write <= sram_write + 9'd1;
      end
      if (read) begin
        sram_read <= sram_read + 9'd1;
      end
      reading <= read;
      captured <= reading;
    end
  end

  // prefetch queue behind the head
  // An entry is written whenever the head is full, whatever the pop; the write pointer moves only when the entry
  // stays in the queue, so the queue's clock gates do not wait for the pop.
  hit_t queue [QUEUE];
  logic queue_load;
  logic queue_take;

  assign queue_load = load && head_valid;
  assign queue_take = pop && !queue_empty;
  assign queue_head = queue[queue_read];

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic entry_clk;

    cuttyhunk_clock_gate u_gate (
      .clk (clk),
      .enable (queue_load && queue_write == 2'(entry)),
      .scan_en (scan_en),
      .gated_clk (entry_clk)
    );

    hit_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= load_entry;
      end
    end

    assign queue[entry] = value;
  end

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(QUEUE - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_load && !(pop && queue_empty)) begin
        queue_write <= next_entry(queue_write);
      end
      if (queue_take) begin
        queue_read <= next_entry(queue_read);
      end
      if (queue_load && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_take && !queue_load) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // head register
  // The head's gate waits for the pop, which arrives late from the merge, so the layout must time this enable with
  // the merge loop.
  logic head_load;
  logic head_clk;

  assign head_next = pop ? !queue_empty || load : head_valid || load;
  assign head_load = pop || !head_valid;

  cuttyhunk_clock_gate u_head_gate (
    .clk (clk),
    .enable (head_load),
    .scan_en (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_next;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop) begin
      head <= queue_empty ? load_entry : queue_head;
    end else begin
      head <= load_entry;
    end
  end

  // occupancy and blocking
  // The count takes each pop one cycle late (pop_held), so no adder follows the pop, which arrives late from the
  // merge. Blocking is registered for the merge, and the pop only picks between two precomputed tests for it.
  logic pop_held;
  logic [8:0] count_late;
  logic [8:0] count_late_next;
  logic [8:0] count;
  logic held_next;

  assign count_late_next = count_late + {8'd0, wr_valid} - {8'd0, pop_held};
  assign held_next = pop ? count_late_next != 9'd1 : count_late_next != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_held <= 1'b0;
      count_late <= '0;
      blocking <= 1'b0;
    end else begin
      pop_held <= pop;
      count_late <= count_late_next;
      blocking <= held_next && !head_next;
    end
  end

  assign count = count_late - {8'd0, pop_held};
  assign occupancy = count;
  assign full = count_late[8] && !pop_held;
  assign empty = count == 9'd0;

  // check the queue bounds
  assert property (@(posedge clk) disable iff (!rst_n) wr_valid |-> !full);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !head_valid |-> queue_empty);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 9'd256);
  assert property (@(posedge clk) disable iff (!rst_n) prefetch_count + {1'b0, in_flight} <= 3'(PREFETCH));

  // check the stopped clock of the head
  assert property (@(posedge clk) disable iff (!rst_n) !head_load |-> (pop ? (queue_empty ? load_entry : queue_head) : (!head_valid ? load_entry : head)) == head)
    else $error("store: head would load while its clock is stopped");

endmodule
