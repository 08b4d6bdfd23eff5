// SPI shift logic

module cuttyhunk_spi_shift (
  input  logic spi_clk,
  input  logic rst_n,
  input  logic transfer_rst_n,
  input  logic scan_en,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic request_toggle,
  output logic request_write,
  output logic [6:0] request_address,
  output logic [31:0] request_data,
  input  logic response_toggle,
  input  logic [31:0] response_data
);

  localparam logic [5:0] HEADER_LAST = 6'd7;
  localparam logic [5:0] DATA_LAST = 6'd47;
  localparam logic [5:0] TRANSFER_BITS = 6'd48;

  // count the bits and take the header
  logic [5:0] bit_count;
  logic [6:0] header;
  logic header_last;
  logic data_last;
  logic data_phase;

  assign header_last = bit_count == HEADER_LAST;
  assign data_last = bit_count == DATA_LAST;
  assign data_phase = bit_count[5] ^ bit_count[4];

  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      header <= '0;
    end else begin
      if (bit_count != TRANSFER_BITS) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < HEADER_LAST) begin
        header <= {header[5:0], spi_mosi};
      end
    end
  end

  // hold the request for the core, a read after its header and a write after its last data bit
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_toggle <= 1'b0;
    end else begin
      if (header_last) begin
        request_write <= header[6];
        request_address <= {header[5:0], spi_mosi};
      end
      if ((header_last && !header[6]) || (data_last && request_write)) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // shift in write data
  logic data_shift;

  assign data_shift = data_phase && request_write;

  cuttyhunk_gated_register #(.WIDTH (32)) u_write_data (
    .clk (spi_clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .load (data_shift),
    .d ({request_data[30:0], spi_mosi}),
    .q (request_data)
  );

  // read data are ready once the response toggle matches the request
  logic response_seen;
  logic response_ready;

  cuttyhunk_sync u_response_sync (
    .clk (spi_clk),
    .rst_n (rst_n),
    .d (response_toggle),
    .q (response_seen)
  );

  assign response_ready = response_seen == request_toggle;

  // Pick the read bits straight from the response word instead of copying it into a shift register, because
  // the core holds it until the next request. Bit count 16 sends bit 31.
  logic [4:0] read_index;
  logic miso_next;

  assign read_index = {bit_count[4], ~bit_count[3:0]};
  assign miso_next = data_phase && !request_write && response_ready && response_data[read_index];

  // drive miso on the falling edge
  always_ff @(negedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_next;
    end
  end

endmodule
