// Pairing window search

module cuttyhunk_pairing_search
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [9:0] prompt_window,
  input  logic [1:0][6:0] write_ptr,
  input  logic [1:0] grant,
  input  logic [1:0][1:0][TIME_BITS-1:0] pair_stamp,
  input  progress_t [1:0] progress,
  input  logic [1:0] progress_waiting,
  input  logic accept,
  output logic [1:0] request,
  output logic [1:0][4:0] pair_index,
  output logic [1:0][6:0] hold_ptr,
  output logic candidate_valid,
  output logic [1:0][6:0] candidate_ptr,
  output logic [STAMP_BITS-1:0] candidate_time0,
  output logic [11:0] candidate_time1,
  output logic count_pair,
  output logic count_multiple,
  output logic window_open
);

  // a at or after b, and a strictly after b, in signed 16-bit steps
  function automatic logic not_before(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] step;
    step = a - b;
    return !step[TIME_BITS-1];
  endfunction

  function automatic logic after(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] step;
    step = a - b;
    return !step[TIME_BITS-1] && (step != '0);
  endfunction

  // readers
  logic [1:0] head_valid;
  logic [1:0] next_valid;
  logic [1:0] drained;
  logic [1:0] pop;
  logic [1:0][TIME_BITS-1:0] head_stamp;
  logic [1:0][TIME_BITS-1:0] next_stamp;
  logic [1:0][6:0] head_ptr;

  for (genvar plate = 0; plate < 2; plate++) begin : g_reader
    cuttyhunk_pairing_reader u_reader (
      .clk (clk),
      .rst_n (rst_n),
      .scan_en (scan_en),
      .write_ptr (write_ptr[plate]),
      .grant (grant[plate]),
      .pair_stamp (pair_stamp[plate]),
      .pop (pop[plate]),
      .request (request[plate]),
      .pair_index (pair_index[plate]),
      .head_valid (head_valid[plate]),
      .head_stamp (head_stamp[plate]),
      .next_valid (next_valid[plate]),
      .next_stamp (next_stamp[plate]),
      .head_ptr (head_ptr[plate]),
      .drained (drained[plate])
    );
  end

  // open window, keeping the 12 low bits of the plate 1 time that the difference needs
  logic [TIME_BITS-1:0] end_time;
  logic [1:0][1:0] count;
  logic [1:0][6:0] first_ptr;
  logic [STAMP_BITS-1:0] first_time0;
  logic [11:0] first_time1;

  // compare the heads with the window end and with each other
  logic [1:0] in_window;
  logic [TIME_BITS-1:0] order_step;
  logic first;
  logic near;
  logic [1:0][TIME_BITS-1:0] end_candidate;

  assign in_window[0] = not_before(end_time, head_stamp[0]);
  assign in_window[1] = not_before(end_time, head_stamp[1]);
  assign order_step = head_stamp[1] - head_stamp[0];
  assign first = order_step[TIME_BITS-1];
  assign near = order_step[TIME_BITS-1] ? ((&order_step[TIME_BITS-1:10]) && ({1'b0, order_step[9:0]} + {1'b0, prompt_window} > 11'd1023)) : (!(|order_step[TIME_BITS-1:10]) && (order_step[9:0] <= prompt_window));
  assign end_candidate[0] = head_stamp[0] + TIME_BITS'(prompt_window);
  assign end_candidate[1] = head_stamp[1] + TIME_BITS'(prompt_window);

  // bound the rest of each plate by its next entry or its progress
  logic [1:0][TIME_BITS-1:0] bound;
  logic [1:0] bound_ok;
  logic [1:0] beyond;
  logic [1:0] settled;

  for (genvar plate = 0; plate < 2; plate++) begin : g_bound
    assign settled[plate] = drained[plate] && !progress_waiting[plate];
    assign bound[plate] = next_valid[plate] ? next_stamp[plate] : progress[plate].stamp;
    assign bound_ok[plate] = (next_valid[plate] || settled[plate]) && ((!next_valid[plate] && progress[plate].final_mark) || not_before(bound[plate], head_stamp[1-plate]));
    assign beyond[plate] = settled[plate] && (progress[plate].final_mark || after(progress[plate].stamp, end_time));
  end

  // choose this cycle's step
  logic [1:0] joins;
  logic [1:0] member;
  logic [1:0] lone;
  logic close;
  logic open_new;
  logic opener;

  assign joins = {2{window_open}} & head_valid & in_window;

  always_comb begin
    member = '0;
    lone = '0;
    close = 1'b0;
    open_new = 1'b0;
    opener = 1'b0;
    if (joins != 2'b00) begin
      // a join on one plate may be followed by the other head opening the next window
      if (joins == 2'b01 && head_valid[1] && bound_ok[0]) begin
        close = 1'b1;
        open_new = 1'b1;
        opener = 1'b1;
        member[1] = 1'b1;
      end else if (joins == 2'b10 && head_valid[0] && bound_ok[1]) begin
        close = 1'b1;
        open_new = 1'b1;
        opener = 1'b0;
        member[0] = 1'b1;
      end
    end else if (head_valid == 2'b11) begin
      close = window_open;
      open_new = 1'b1;
      if (near) begin
        member = 2'b11;
        opener = first;
      end else if (bound_ok[first]) begin
        // the earlier head is alone in its window, so it is passed over
        lone[first] = 1'b1;
        member[!first] = 1'b1;
        opener = !first;
      end else begin
        member[first] = 1'b1;
        opener = first;
      end
    end else if (head_valid == 2'b01) begin
      if (bound_ok[1]) begin
        close = window_open;
        open_new = 1'b1;
        opener = 1'b0;
        member[0] = 1'b1;
      end else begin
        close = window_open && beyond[1];
      end
    end else if (head_valid == 2'b10) begin
      if (bound_ok[0]) begin
        close = window_open;
        open_new = 1'b1;
        opener = 1'b1;
        member[1] = 1'b1;
      end else begin
        close = window_open && beyond[0];
      end
    end else begin
      close = window_open && beyond[0] && beyond[1];
    end
  end

  // stall while the candidate waits for the output
  logic step;

  assign step = !candidate_valid || accept;
  assign pop = step ? (joins | member | lone) : 2'b00;

  // judge the closing window
  logic [1:0][1:0] total;
  logic both;
  logic single_pair;
  logic judged;
  logic load_candidate;

  for (genvar plate = 0; plate < 2; plate++) begin : g_total
    assign total[plate] = (count[plate] == 2'd0) ? {1'b0, joins[plate]} : (count[plate] == 2'd1 && !joins[plate]) ? 2'd1 : 2'd2;
  end

  assign both = (total[0] != 2'd0) && (total[1] != 2'd0);
  assign single_pair = (total[0] == 2'd1) && (total[1] == 2'd1);
  assign judged = step && close;
  assign load_candidate = judged && single_pair;

  // update the window
  logic [1:0] load_first;

  for (genvar plate = 0; plate < 2; plate++) begin : g_load_first
    assign load_first[plate] = step && (open_new ? member[plate] : (joins[plate] && count[plate] == 2'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      count <= '0;
      count_pair <= 1'b0;
      count_multiple <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (step) begin
        if (open_new) begin
          window_open <= 1'b1;
          count[0] <= {1'b0, member[0]};
          count[1] <= {1'b0, member[1]};
        end else if (close) begin
          window_open <= 1'b0;
          count <= '0;
        end else begin
          count <= total;
        end
      end
      count_pair <= judged && both;
      count_multiple <= judged && both && !single_pair;
      if (load_candidate) begin
        candidate_valid <= 1'b1;
      end else if (accept) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // window end bank
  logic end_clk;

  cuttyhunk_clock_gate u_end_gate (
    .clk (clk),
    .enable (step && open_new),
    .scan_en (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_time <= '0;
    end else begin
      end_time <= end_candidate[opener];
    end
  end

  // first single of each plate in the window
  logic [1:0] first_clk;

  for (genvar plate = 0; plate < 2; plate++) begin : g_first_gate
    cuttyhunk_clock_gate u_first_gate (
      .clk (clk),
      .enable (load_first[plate]),
      .scan_en (scan_en),
      .gated_clk (first_clk[plate])
    );
  end

  always_ff @(posedge first_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      first_ptr[0] <= '0;
      first_time0 <= '0;
    end else begin
      first_ptr[0] <= head_ptr[0];
      first_time0 <= head_stamp[0][STAMP_BITS-1:0];
    end
  end

  always_ff @(posedge first_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      first_ptr[1] <= '0;
      first_time1 <= '0;
    end else begin
      first_ptr[1] <= head_ptr[1];
      first_time1 <= head_stamp[1][11:0];
    end
  end

  // candidate bank, the single pair of a closed window
  logic candidate_clk;

  cuttyhunk_clock_gate u_candidate_gate (
    .clk (clk),
    .enable (load_candidate),
    .scan_en (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_ptr <= '0;
      candidate_time0 <= '0;
      candidate_time1 <= '0;
    end else begin
      candidate_ptr[0] <= (count[0] == 2'd0) ? head_ptr[0] : first_ptr[0];
      candidate_ptr[1] <= (count[1] == 2'd0) ? head_ptr[1] : first_ptr[1];
      candidate_time0 <= (count[0] == 2'd0) ? head_stamp[0][STAMP_BITS-1:0] : first_time0;
      candidate_time1 <= (count[1] == 2'd0) ? head_stamp[1][11:0] : first_time1;
    end
  end

  // oldest entry this search still needs
  for (genvar plate = 0; plate < 2; plate++) begin : g_hold
    assign hold_ptr[plate] = candidate_valid ? candidate_ptr[plate] : (window_open && count[plate] != 2'd0) ? first_ptr[plate] : head_ptr[plate];
  end

endmodule
