// Cuttyhunk-CP chip top with pad ring

module cuttyhunk #(
  parameter int CANDIDATES = 3
) (
  input  wire rx0_clk,
  input  wire rx0_frame,
  input  wire [3:0] rx0_data,
  input  wire rx1_clk,
  input  wire rx1_frame,
  input  wire [3:0] rx1_data,
  input  wire rx2_clk,
  input  wire rx2_frame,
  input  wire [3:0] rx2_data,
  input  wire rx3_clk,
  input  wire rx3_frame,
  input  wire [3:0] rx3_data,
  output wire tx_clk,
  output wire tx_valid,
  output wire [7:0] tx_data,
  input  wire core_clk,
  input  wire rst_n,
  input  wire stop,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);

  // core side of the pads
  logic rx0_clk_core;
  logic rx0_frame_core;
  logic [3:0] rx0_data_core;
  logic rx1_clk_core;
  logic rx1_frame_core;
  logic [3:0] rx1_data_core;
  logic rx2_clk_core;
  logic rx2_frame_core;
  logic [3:0] rx2_data_core;
  logic rx3_clk_core;
  logic rx3_frame_core;
  logic [3:0] rx3_data_core;
  logic tx_clk_core;
  logic tx_valid_core;
  logic [7:0] tx_data_core;
  logic core_clk_core;
  logic rst_n_core;
  logic stop_core;
  logic spi_sck_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [1:0] scan_in_core;
  logic [1:0] scan_out_core;

  // west and east: lanes
  cuttyhunk_pad_in u_pad_rx0_clk (.pad (rx0_clk), .core (rx0_clk_core));
  cuttyhunk_pad_in u_pad_rx0_frame (.pad (rx0_frame), .core (rx0_frame_core));
  cuttyhunk_pad_in u_pad_rx0_data_0 (.pad (rx0_data[0]), .core (rx0_data_core[0]));
  cuttyhunk_pad_in u_pad_rx0_data_1 (.pad (rx0_data[1]), .core (rx0_data_core[1]));
  cuttyhunk_pad_in u_pad_rx0_data_2 (.pad (rx0_data[2]), .core (rx0_data_core[2]));
  cuttyhunk_pad_in u_pad_rx0_data_3 (.pad (rx0_data[3]), .core (rx0_data_core[3]));
  cuttyhunk_pad_in u_pad_rx1_clk (.pad (rx1_clk), .core (rx1_clk_core));
  cuttyhunk_pad_in u_pad_rx1_frame (.pad (rx1_frame), .core (rx1_frame_core));
  cuttyhunk_pad_in u_pad_rx1_data_0 (.pad (rx1_data[0]), .core (rx1_data_core[0]));
  cuttyhunk_pad_in u_pad_rx1_data_1 (.pad (rx1_data[1]), .core (rx1_data_core[1]));
  cuttyhunk_pad_in u_pad_rx1_data_2 (.pad (rx1_data[2]), .core (rx1_data_core[2]));
  cuttyhunk_pad_in u_pad_rx1_data_3 (.pad (rx1_data[3]), .core (rx1_data_core[3]));
  cuttyhunk_pad_in u_pad_rx2_clk (.pad (rx2_clk), .core (rx2_clk_core));
  cuttyhunk_pad_in u_pad_rx2_frame (.pad (rx2_frame), .core (rx2_frame_core));
  cuttyhunk_pad_in u_pad_rx2_data_0 (.pad (rx2_data[0]), .core (rx2_data_core[0]));
  cuttyhunk_pad_in u_pad_rx2_data_1 (.pad (rx2_data[1]), .core (rx2_data_core[1]));
  cuttyhunk_pad_in u_pad_rx2_data_2 (.pad (rx2_data[2]), .core (rx2_data_core[2]));
  cuttyhunk_pad_in u_pad_rx2_data_3 (.pad (rx2_data[3]), .core (rx2_data_core[3]));
  cuttyhunk_pad_in u_pad_rx3_clk (.pad (rx3_clk), .core (rx3_clk_core));
  cuttyhunk_pad_in u_pad_rx3_frame (.pad (rx3_frame), .core (rx3_frame_core));
  cuttyhunk_pad_in u_pad_rx3_data_0 (.pad (rx3_data[0]), .core (rx3_data_core[0]));
  cuttyhunk_pad_in u_pad_rx3_data_1 (.pad (rx3_data[1]), .core (rx3_data_core[1]));
  cuttyhunk_pad_in u_pad_rx3_data_2 (.pad (rx3_data[2]), .core (rx3_data_core[2]));
  cuttyhunk_pad_in u_pad_rx3_data_3 (.pad (rx3_data[3]), .core (rx3_data_core[3]));

  // north: output link
  cuttyhunk_pad_out u_pad_tx_clk (.core (tx_clk_core), .pad (tx_clk));
  cuttyhunk_pad_out u_pad_tx_valid (.core (tx_valid_core), .pad (tx_valid));
  cuttyhunk_pad_out u_pad_tx_data_0 (.core (tx_data_core[0]), .pad (tx_data[0]));
  cuttyhunk_pad_out u_pad_tx_data_1 (.core (tx_data_core[1]), .pad (tx_data[1]));
  cuttyhunk_pad_out u_pad_tx_data_2 (.core (tx_data_core[2]), .pad (tx_data[2]));
  cuttyhunk_pad_out u_pad_tx_data_3 (.core (tx_data_core[3]), .pad (tx_data[3]));
  cuttyhunk_pad_out u_pad_tx_data_4 (.core (tx_data_core[4]), .pad (tx_data[4]));
  cuttyhunk_pad_out u_pad_tx_data_5 (.core (tx_data_core[5]), .pad (tx_data[5]));
  cuttyhunk_pad_out u_pad_tx_data_6 (.core (tx_data_core[6]), .pad (tx_data[6]));
  cuttyhunk_pad_out u_pad_tx_data_7 (.core (tx_data_core[7]), .pad (tx_data[7]));

  // south: clock, control, SPI and test
  cuttyhunk_pad_in u_pad_core_clk (.pad (core_clk), .core (core_clk_core));
  cuttyhunk_pad_in u_pad_rst_n (.pad (rst_n), .core (rst_n_core));
  cuttyhunk_pad_in u_pad_stop (.pad (stop), .core (stop_core));
  cuttyhunk_pad_in u_pad_spi_sck (.pad (spi_sck), .core (spi_sck_core));
  cuttyhunk_pad_in u_pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_core));
  cuttyhunk_pad_in u_pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_core));
  cuttyhunk_pad_out u_pad_spi_miso (.core (spi_miso_core), .pad (spi_miso));
  cuttyhunk_pad_in u_pad_test_mode (.pad (test_mode), .core (test_mode_core));
  cuttyhunk_pad_in u_pad_scan_en (.pad (scan_en), .core (scan_en_core));
  cuttyhunk_pad_in u_pad_scan_in_0 (.pad (scan_in[0]), .core (scan_in_core[0]));
  cuttyhunk_pad_in u_pad_scan_in_1 (.pad (scan_in[1]), .core (scan_in_core[1]));
  cuttyhunk_pad_out u_pad_scan_out_0 (.core (scan_out_core[0]), .pad (scan_out[0]));
  cuttyhunk_pad_out u_pad_scan_out_1 (.core (scan_out_core[1]), .pad (scan_out[1]));

  // supply pads, two core and two I/O on each side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  // core
  cuttyhunk_core #(.CANDIDATES(CANDIDATES)) u_core (
    .core_clk (core_clk_core),
    .rst_n (rst_n_core),
    .stop (stop_core),
    .test_mode (test_mode_core),
    .scan_en (scan_en_core),
    .scan_in (scan_in_core),
    .scan_out (scan_out_core),
    .rx_clk ({rx3_clk_core, rx2_clk_core, rx1_clk_core, rx0_clk_core}),
    .rx_frame ({rx3_frame_core, rx2_frame_core, rx1_frame_core, rx0_frame_core}),
    .rx_data ({rx3_data_core, rx2_data_core, rx1_data_core, rx0_data_core}),
    .tx_clk (tx_clk_core),
    .tx_valid (tx_valid_core),
    .tx_data (tx_data_core),
    .spi_sck (spi_sck_core),
    .spi_cs_n (spi_cs_n_core),
    .spi_mosi (spi_mosi_core),
    .spi_miso (spi_miso_core)
  );

endmodule
