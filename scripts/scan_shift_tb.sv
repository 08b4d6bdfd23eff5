// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;

  // Chain count, length bound and the reset pins, written from the netlist
  `include "scan_shift_design.svh"

  localparam int FILL_BITS = MAX_LENGTH + 64;
  localparam int SHIFTS = RANDOM_BITS + FILL_BITS;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [3:0] rx_clk = '0;
  logic spi_sck = 1'b0;
  wire spi_miso;
  wire tx_clk;
  wire tx_valid;
  wire [7:0] tx_data;

  cuttyhunk dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .stop (1'b0),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .rx0_clk (rx_clk[0]),
    .rx0_frame (1'b0),
    .rx0_data (4'h0),
    .rx1_clk (rx_clk[1]),
    .rx1_frame (1'b0),
    .rx1_data (4'h0),
    .rx2_clk (rx_clk[2]),
    .rx2_frame (1'b0),
    .rx2_data (4'h0),
    .rx3_clk (rx_clk[3]),
    .rx3_frame (1'b0),
    .rx3_data (4'h0),
    .spi_sck (spi_sck),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .tx_clk (tx_clk),
    .tx_valid (tx_valid),
    .tx_data (tx_data)
  );

  // Run the other clock pins at unrelated rates
  // In test mode every clock mux must pass core_clk, so these edges must not move any chain.
  always #11.3 rx_clk[0] = ~rx_clk[0];
  always #12.7 rx_clk[1] = ~rx_clk[1];
  always #13.1 rx_clk[2] = ~rx_clk[2];
  always #14.9 rx_clk[3] = ~rx_clk[3];
  always #23.3 spi_sck = ~spi_sck;

  // Check every reset pin in both clock phases
  int reset_faults = 0;
  int first_reset_pin = -1;
  realtime first_reset_time;

  task automatic check_resets();
    if (reset_pins !== '1) begin
      if (first_reset_pin < 0) begin
        for (int pin = RESET_PINS - 1; pin >= 0; pin--) begin
          if (reset_pins[pin] !== 1'b1) begin
            first_reset_pin = pin;
          end
        end
        first_reset_time = $realtime;
      end
      reset_faults++;
    end
  endtask

  // Shift patterns and record scan_out
  bit sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int length [CHAINS];
  int mismatches [CHAINS];
  int fill_compared [CHAINS];
  int random_compared [CHAINS];
  bit [31:0] seed = 32'h5eed_0001;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < RANDOM_BITS) begin
          seed = seed * 1103515245 + 12345;
          sent[chain][shift] = seed[16];
        end else begin
          sent[chain][shift] = ((shift - RANDOM_BITS) % 4) >= 2;
        end
      end
    end

    $display("scan shift: %0d chains, length bound %0d, %0d shifts at %0.1f ns, %0d reset pins watched",
             CHAINS, MAX_LENGTH, SHIFTS, SHIFT_PERIOD, RESET_PINS);
    #1;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][shift];
      end
      #(SHIFT_PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
      end
      check_resets();
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 4);
      check_resets();
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b0;
      #1;
      if (shift % 2000 == 0) begin
        $display("scan shift: %0d of %0d shifts, scan_out %b", shift, SHIFTS, scan_out);
      end
    end

    // Find each chain's length and compare what came out
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int shift = 0; shift < SHIFTS && length[chain] < 0; shift++) begin
        if (!$isunknown(seen[chain][shift])) begin
          length[chain] = shift;
        end
      end
      mismatches[chain] = 0;
      fill_compared[chain] = 0;
      random_compared[chain] = 0;
      if (length[chain] < 0 || length[chain] > MAX_LENGTH) begin
        $display("CHAIN %0d LENGTH none", chain);
        continue;
      end
      for (int shift = length[chain]; shift < SHIFTS; shift++) begin
        int source = shift - length[chain];
        if (seen[chain][shift] !== sent[chain][source]) begin
          if (mismatches[chain] < 5) begin
            $display("chain %0d: shift %0d gave %b, expected %b (bit %0d in)", chain, shift, seen[chain][shift],
                     sent[chain][source], source);
          end
          mismatches[chain]++;
        end
        if (source < RANDOM_BITS) begin
          random_compared[chain]++;
        end else begin
          fill_compared[chain]++;
        end
      end
      $display("CHAIN %0d LENGTH %0d FILL %0d RANDOM %0d MISMATCHES %0d", chain, length[chain], fill_compared[chain],
               random_compared[chain], mismatches[chain]);
    end

    if (first_reset_pin >= 0) begin
      $display("RESET PINS %0d FAULTS, FIRST %s AT %0.1f ns", reset_faults, reset_names[first_reset_pin],
               first_reset_time);
    end else begin
      $display("RESET PINS %0d FAULTS", reset_faults);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
