// Queue occupancy maxima

module cuttyhunk_occupancy (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic [7:0][8:0] store_occupancy,
  input  logic [6:0] pairing_occupancy,
  input  logic [3:0] framer_occupancy,
  output logic [31:0] maximum
);

  function automatic logic [8:0] larger(input logic [8:0] first, input logic [8:0] second);
    return first > second ? first : second;
  endfunction

  // reduce each plate's four stores, registered to keep the compare tree short
  logic [1:0][8:0] plate_level;
  logic [1:0][8:0] plate_level_next;

  always_comb begin
    for (int plate = 0; plate < 2; plate++) begin
      plate_level_next[plate] = larger(larger(store_occupancy[4*plate], store_occupancy[4*plate+1]),
                                       larger(store_occupancy[4*plate+2], store_occupancy[4*plate+3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plate_level <= '0;
    end else begin
      plate_level <= plate_level_next;
    end
  end

  // keep the maxima
  logic [8:0] store_peak;
  logic [6:0] pairing_peak;
  logic [3:0] framer_peak;
  logic [8:0] store_level;
  logic peak_load;
  logic peak_clk;

  assign store_level = larger(plate_level[0], plate_level[1]);
  assign peak_load = clear || store_level > store_peak;

  cuttyhunk_clock_gate u_peak_gate (
    .clk (clk),
    .enable (peak_load),
    .scan_en (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_peak <= '0;
    end else if (clear) begin
      store_peak <= '0;
    end else begin
      store_peak <= store_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairing_peak <= '0;
      framer_peak <= '0;
    end else if (clear) begin
      pairing_peak <= '0;
      framer_peak <= '0;
    end else begin
      if (pairing_occupancy > pairing_peak) begin
        pairing_peak <= pairing_occupancy;
      end
      if (framer_occupancy > framer_peak) begin
        framer_peak <= framer_occupancy;
      end
    end
  end

  assign maximum = {12'd0, framer_peak, pairing_peak, store_peak};

  // check the stopped clock of the store peak
  assert property (@(posedge clk) disable iff (!rst_n) !peak_load |-> (clear ? 9'd0 : larger(store_peak, larger(plate_level[0], plate_level[1]))) == store_peak)
    else $error("occupancy: store peak would load while its clock is stopped");

endmodule
