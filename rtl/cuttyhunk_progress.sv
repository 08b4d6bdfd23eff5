// Engine progress time

module cuttyhunk_progress
  import cuttyhunk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic older_open,
  input  logic [TIME_BITS-1:0] older_first,
  input  logic any_open,
  input  logic taken_valid,
  input  logic [TIME_BITS-1:0] taken_stamp,
  input  logic blocked,
  input  logic stores_empty,
  input  logic release_seen,
  input  logic flush_seen,
  input  logic [TIME_BITS-1:0] release_floor,
  output progress_t progress,
  output logic waiting
);

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    return difference[TIME_BITS-1];
  endfunction

  // bound every later cluster by the older slot, the hit in flight and the release floor
  // The older slot opened first and the merge takes hits in time order, so the older slot's first time is the
  // earliest open one and the hit in flight is never earlier.
  logic earliest_valid;
  logic [TIME_BITS-1:0] earliest;
  logic floor_first;
  logic [TIME_BITS-1:0] bound;
  logic bound_ok;
  logic drained;

  assign earliest_valid = older_open || taken_valid;
  assign earliest = older_open ? older_first : taken_stamp;
  assign floor_first = !earliest_valid || earlier(release_floor, earliest);
  assign bound = (!flush_seen && floor_first) ? release_floor : earliest;
  assign bound_ok = !blocked && (flush_seen ? earliest_valid : release_seen);
  assign drained = flush_seen && stores_empty && !taken_valid && !any_open;

  // register the bound
  logic [TIME_BITS-1:0] bound_held;
  logic bound_ok_held;
  logic drained_held;
  logic flush_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_held <= '0;
      bound_ok_held <= 1'b0;
      drained_held <= 1'b0;
      flush_held <= 1'b0;
    end else begin
      bound_held <= bound;
      bound_ok_held <= bound_ok;
      drained_held <= drained;
      flush_held <= flush_seen;
    end
  end

  // move the progress time forward only
  // The first bound after reset or a restart is taken as it is, because the held value then belongs to no epoch.
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
      started <= 1'b0;
    end else if (progress.final_mark) begin
      if (!flush_held) begin
        progress.final_mark <= 1'b0;
        started <= 1'b0;
      end
    end else if (drained_held) begin
      progress.final_mark <= 1'b1;
    end else if (bound_ok_held && (!started || earlier(progress.stamp, bound_held))) begin
      progress.stamp <= bound_held;
      started <= 1'b1;
    end
  end

  // flag the time before the first bound
  // The held stamp belongs to no epoch then, so the pairing unit must not judge a window against it.
  assign waiting = !started && !progress.final_mark;

endmodule
