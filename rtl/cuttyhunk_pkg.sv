// Cuttyhunk-CP shared types

package cuttyhunk_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int MODULES = 8;
  localparam int STAMP_BITS = 16;
  localparam int TIME_BITS = 18;
  localparam int WIDE_BITS = 24;
  localparam int ENERGY_BITS = 10;
  localparam int SUM_BITS = 12;
  localparam int OFFSET_BITS = 12;
  localparam int FIFO_BITS = 41;
  localparam int EVENT_BITS = 80;
  localparam int COUNTERS = 21;

  // crystal indices above this are out of range, both at 31 mark a time marker
  localparam logic [4:0] CRYSTAL_LAST = 5'd22;
  localparam logic [4:0] MARKER_INDEX = 5'd31;

  // hit as kept in a pending store (module is implied by the store)
  typedef struct packed {
    logic [4:0] row;
    logic [4:0] col;
    logic [TIME_BITS-1:0] stamp;
    logic [9:0] energy;
  } hit_t;

  // hit inside a plate, as the merge hands it to a cluster engine
  typedef struct packed {
    logic [1:0] module_id;
    logic [4:0] row;
    logic [4:0] col;
    logic [TIME_BITS-1:0] stamp;
    logic [9:0] energy;
  } plate_hit_t;

  // one kept candidate of an open cluster
  typedef struct packed {
    logic valid;
    logic [1:0] module_id;
    logic [4:0] row;
    logic [4:0] col;
    logic [9:0] energy;
  } candidate_t;

  // recovered single of one plate (plate bit implied by the stream)
  typedef struct packed {
    logic [1:0] module_id;
    logic [4:0] row;
    logic [4:0] col;
    logic [9:0] energy;
    logic [TIME_BITS-1:0] stamp;
  } single_t;

  // progress time sent beside the singles; final marks the end of a flush
  typedef struct packed {
    logic final_mark;
    logic [TIME_BITS-1:0] stamp;
  } progress_t;

  // counter numbers, in SPI address order from COUNTER_BASE
  typedef enum logic [4:0] {
    CNT_SINGLES0 = 5'd0,
    CNT_SINGLES1 = 5'd1,
    CNT_PROMPT = 5'd2,
    CNT_DELAYED = 5'd3,
    CNT_MULTIPLE = 5'd4,
    CNT_MASKED = 5'd5,
    CNT_EVENT_DROP = 5'd6,
    CNT_STORE_DROP = 5'd7,
    CNT_PARITY0 = 5'd8,
    CNT_PARITY1 = 5'd9,
    CNT_PARITY2 = 5'd10,
    CNT_PARITY3 = 5'd11,
    CNT_FORMAT0 = 5'd12,
    CNT_FORMAT1 = 5'd13,
    CNT_FORMAT2 = 5'd14,
    CNT_FORMAT3 = 5'd15,
    CNT_LATE0 = 5'd16,
    CNT_LATE1 = 5'd17,
    CNT_LATE2 = 5'd18,
    CNT_LATE3 = 5'd19,
    CNT_SINGLE_DROP = 5'd20
  } counter_e;

  // configuration, written over SPI, held in core_clk
  typedef struct packed {
    logic [3:0] lane_enable;
    logic [3:0] lane_reset;
    logic [9:0] cluster_window;
    logic [9:0] prompt_window;
    logic [6:0] delay;
    logic [9:0] compton_edge;
    logic [9:0] energy_low;
    logic [9:0] energy_high;
    logic [15:0] pair_mask;
    logic [8:0] lag_limit;
    logic [15:0] probe_count;
  } config_t;

endpackage
