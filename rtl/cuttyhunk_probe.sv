// Throughput probe

module cuttyhunk_probe (
  input  logic clk,
  input  logic rst_n,
  input  logic arm,
  input  logic [15:0] count,
  input  logic take,
  output logic [15:0] cycles,
  output logic done
);

  logic waiting;
  logic running;
  logic [15:0] remaining;
  logic last_take;

  assign last_take = remaining == 16'd1;

  // count the cycles from the first take to the last, both included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
      remaining <= '0;
      cycles <= '0;
      done <= 1'b0;
    end else if (arm) begin
      waiting <= count != 16'd0;
      running <= 1'b0;
      remaining <= count;
      cycles <= '0;
      done <= count == 16'd0;
    end else if (waiting) begin
      if (take) begin
        waiting <= 1'b0;
        running <= !last_take;
        remaining <= remaining - 16'd1;
        cycles <= 16'd1;
        done <= last_take;
      end
    end else if (running) begin
      if (cycles != 16'hffff) begin
        cycles <= cycles + 16'd1;
      end
      if (take) begin
        remaining <= remaining - 16'd1;
        running <= !last_take;
        done <= last_take;
      end
    end
  end

endmodule
