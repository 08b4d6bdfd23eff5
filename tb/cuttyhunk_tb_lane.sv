// Front-end board of one lane

module cuttyhunk_tb_lane (
  input  int lane,
  input  int period_ps,
  input  int phase_ps,
  input  int cycle,
  output logic rx_clk,
  output logic rx_frame,
  output logic [3:0] rx_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORDS = 8192;
  localparam logic [7:0] KIND_MARKERS = 8'h01;
  localparam logic [7:0] KIND_PAUSE = 8'h02;
  localparam logic [7:0] KIND_END = 8'hFF;

  logic [127:0] records [RECORDS];
  int index;
  logic [31:0] noise;
  bit clock_on;

  // start the clock once the ports have settled
  // A pause lets the clock finish its high phase and holds it low until the board restarts it.
  initial begin
    rx_clk = 1'b0;
    rx_frame = 1'b0;
    rx_data = 4'h0;
    clock_on = 1'b1;
    #0.01;
    #(phase_ps / 1000.0);
    forever begin
      #(period_ps / 2000.0);
      if (clock_on || rx_clk) begin
        rx_clk = ~rx_clk;
      end
    end
  end

  function automatic logic [39:0] with_parity(input logic [39:0] word);
    logic [39:0] result;
    result = word;
    result[0] = ^word[39:1];
    return result;
  endfunction

  task automatic idle_beat();
    @(negedge rx_clk);
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    rx_frame = 1'b0;
    rx_data = noise[3:0];
  endtask

  task automatic send_word(input logic [39:0] word, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge rx_clk);
      rx_frame = (beat == 0);
      rx_data = word[39 - 4 * beat -: 4];
    end
  endtask

  // play the lane's records
  initial begin
    string path;
    logic [127:0] record;
    int due;
    int run_end;
    int period;
    int next;
    logic [15:0] stamp;
    logic [15:0] step;
    string test;
    noise = 32'h1D87_2B41;
    #0.01;
    if (!$value$plusargs("test=%s", test)) begin
      forever idle_beat();
    end
    noise = noise ^ (lane * 32'h0101_0101 + 32'h5A5A_0000);
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
      records[i][95:88] = KIND_END;
    end
    path = $sformatf("tests/cases/%s_lane%0d.hex", test, lane);
    $readmemh(path, records);
    index = 0;
    forever begin
      record = records[index];
      if (record[95:88] == KIND_END) begin
        forever idle_beat();
      end
      due = int'(record[127:96]);
      while (cycle < due) begin
        idle_beat();
      end
      if (record[95:88] == KIND_PAUSE) begin
        // stop the clock, restart it and put beat 0 of the word on its rising edge number [87:80]
        clock_on = 1'b0;
        wait (cycle >= int'(record[79:48]));
        clock_on = 1'b1;
        repeat (int'(record[87:80]) - 2) idle_beat();
        send_word(record[39:0], 10);
      end else if (record[95:88] == KIND_MARKERS) begin
        period = int'(record[87:80]);
        run_end = int'(record[79:48]);
        stamp = record[47:32];
        step = record[31:16];
        next = due;
        while (next < run_end) begin
          while (cycle < next) begin
            idle_beat();
          end
          send_word(with_parity({3'(2 * lane), 5'd31, 5'd31, stamp, 10'd0, 1'b0}), 10);
          stamp += step;
          next += period;
        end
      end else begin
        send_word(record[39:0], int'(record[87:80]));
      end
      index++;
    end
  end

endmodule
