// Cuttyhunk-CP top-level testbench

module cuttyhunk_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCRIPT_RECORDS = 4096;
  localparam int EVENT_RECORDS = 4096;
  localparam int SLOTS = 64;
  localparam real SCK_HALF_NS = 25.0;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_RANGE = 8'h04;
  localparam logic [7:0] OP_PIN = 8'h05;
  localparam logic [7:0] OP_POLL = 8'h06;
  localparam logic [7:0] OP_SYNC = 8'h07;
  localparam logic [7:0] OP_PROBE = 8'h08;
  localparam logic [7:0] OP_OCCUPANCY = 8'h09;
  localparam logic [7:0] OP_BALANCE = 8'h0A;
  localparam logic [7:0] OP_TALLY = 8'h0B;
  localparam logic [7:0] OP_SEQUENCE_RESTART = 8'h0C;
  localparam logic [7:0] OP_WRITE_CUT = 8'h0D;
  localparam logic [7:0] OP_WRITE_EXTRA = 8'h0E;
  localparam logic [7:0] OP_RAW_RESET = 8'h0F;
  localparam logic [7:0] OP_NOTE = 8'h10;
  localparam logic [7:0] OP_READ_RISING = 8'h11;
  localparam logic [7:0] OP_WATCHDOG = 8'h13;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h14;
  localparam logic [7:0] OP_READ_SAVE = 8'h15;
  localparam logic [7:0] OP_READ_SAME = 8'h16;
  localparam logic [7:0] OP_SENT = 8'h17;
  localparam logic [7:0] OP_PIN_AT = 8'h18;
  localparam logic [7:0] OP_HELD = 8'h19;

  // event flags
  localparam int FLAG_DROPPABLE = 0;
  localparam int FLAG_LOSABLE = 1;
  localparam int FLAG_HELD = 2;

  // register addresses the bench itself uses
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] PROBE_CYCLES0 = 7'h0B;
  localparam logic [6:0] PROBE_CYCLES1 = 7'h0C;
  localparam logic [6:0] OCCUPANCY = 7'h0D;
  localparam logic [6:0] PROMPT = 7'h22;
  localparam logic [6:0] DELAYED = 7'h23;
  localparam logic [6:0] MULTIPLE = 7'h24;
  localparam logic [6:0] MASKED = 7'h25;
  localparam logic [6:0] EVENT_DROP = 7'h26;

  string test;
  real core_period_ns;
  int cycle;
  int watchdog_cycles;
  bit finished;
  bit keep_going;
  int failures;

  logic core_clk;
  logic rst_n;
  logic stop;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  wire tx_clk;
  wire tx_valid;
  wire [7:0] tx_data;
  wire spi_miso;
  wire [1:0] scan_out;
  wire rx0_clk;
  wire rx0_frame;
  wire [3:0] rx0_data;
  wire rx1_clk;
  wire rx1_frame;
  wire [3:0] rx1_data;
  wire rx2_clk;
  wire rx2_frame;
  wire [3:0] rx2_data;
  wire rx3_clk;
  wire rx3_frame;
  wire [3:0] rx3_data;

  cuttyhunk dut (
    .rx0_clk (rx0_clk),
    .rx0_frame (rx0_frame),
    .rx0_data (rx0_data),
    .rx1_clk (rx1_clk),
    .rx1_frame (rx1_frame),
    .rx1_data (rx1_data),
    .rx2_clk (rx2_clk),
    .rx2_frame (rx2_frame),
    .rx2_data (rx2_data),
    .rx3_clk (rx3_clk),
    .rx3_frame (rx3_frame),
    .rx3_data (rx3_data),
    .tx_clk (tx_clk),
    .tx_valid (tx_valid),
    .tx_data (tx_data),
    .core_clk (core_clk),
    .rst_n (rst_n),
    .stop (stop),
    .spi_sck (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // boards, each lane on its own clock with its own phase and a small offset
  cuttyhunk_tb_lane u_lane0 (
    .lane (0),
    .period_ps (10000),
    .phase_ps (1300),
    .cycle (cycle),
    .rx_clk (rx0_clk),
    .rx_frame (rx0_frame),
    .rx_data (rx0_data)
  );

  cuttyhunk_tb_lane u_lane1 (
    .lane (1),
    .period_ps (10040),
    .phase_ps (3700),
    .cycle (cycle),
    .rx_clk (rx1_clk),
    .rx_frame (rx1_frame),
    .rx_data (rx1_data)
  );

  cuttyhunk_tb_lane u_lane2 (
    .lane (2),
    .period_ps (9970),
    .phase_ps (6100),
    .cycle (cycle),
    .rx_clk (rx2_clk),
    .rx_frame (rx2_frame),
    .rx_data (rx2_data)
  );

  cuttyhunk_tb_lane u_lane3 (
    .lane (3),
    .period_ps (10070),
    .phase_ps (8900),
    .cycle (cycle),
    .rx_clk (rx3_clk),
    .rx_frame (rx3_frame),
    .rx_data (rx3_data)
  );

  // failure and progress
  // With +keep_going a run reports every mismatch and still ends in BENCH FAIL.
  task automatic fail(input string message);
    if (!finished) begin
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test, cycle);
      failures++;
      if (!keep_going) begin
        finished = 1'b1;
        $error("%s", message);
        $finish;
      end
    end
  endtask

  function automatic string text_of(input logic [95:0] packed_text);
    string result;
    result = "";
    for (int i = 11; i >= 0; i--) begin
      if (packed_text[8 * i +: 8] != 8'h00) begin
        result = $sformatf("%s%c", result, packed_text[8 * i +: 8]);
      end
    end
    return result;
  endfunction

  // core clock from the period that sign-off appends
  initial begin
    core_period_ns = 7.5;
    test = "";
    finished = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    $display("cuttyhunk_tb: test %s, core_clk period %0.3f ns", test, core_period_ns);
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // scan inputs toggle in functional operation, where they must reach nothing
  always @(negedge core_clk) begin
    scan_in <= scan_in + 2'd1;
  end

  initial watchdog_cycles = 20000;
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: script still running after %0d cycles", watchdog_cycles));
    end
  end

  // pin checks that hold in every run
  int reset_low_cycles;
  int up_cycles;
  int tx_rise_cycle;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      up_cycles <= 0;
    end else begin
      reset_low_cycles <= 0;
      up_cycles <= up_cycles + 1;
    end
    if (scan_out !== 2'b00) begin
      fail($sformatf("scan_out is %b with test_mode low", scan_out));
    end
    if (reset_low_cycles > 2) begin
      if (tx_valid !== 1'b0 || tx_data !== 8'h00 || spi_miso !== 1'b0 || tx_clk !== 1'b1) begin
        fail($sformatf("outputs in reset: tx_clk %b tx_valid %b tx_data %h spi_miso %b",
                       tx_clk, tx_valid, tx_data, spi_miso));
      end
    end
    if (up_cycles > 8 && cycle - tx_rise_cycle > 3) begin
      fail("tx_clk stopped");
    end
    if (up_cycles > 8 && $isunknown({tx_clk, tx_valid, spi_miso})) begin
      fail("tx_clk, tx_valid or spi_miso unknown");
    end
  end

  always @(posedge tx_clk) begin
    if (up_cycles > 8 && cycle - tx_rise_cycle != 2) begin
      fail($sformatf("tx_clk period of %0d core cycles", cycle - tx_rise_cycle));
    end
    tx_rise_cycle <= cycle;
  end

  // expected events, kept apart by type
  logic [95:0] event_records [EVENT_RECORDS];
  logic [95:0] expected [2][EVENT_RECORDS];
  int expected_count [2];
  int cursor [2];
  int sent_tally;
  int drop_tally;
  int held_tally;
  int sent_total;
  int dropped_total;
  int beat;
  logic [79:0] shift;
  int sequence_next;
  bit sequence_restart;
  int last_event_cycle;

  task automatic load_events();
    string path;
    for (int i = 0; i < EVENT_RECORDS; i++) begin
      event_records[i] = {8'hFF, 88'h0};
    end
    path = $sformatf("tests/cases/%s_events.hex", test);
    $readmemh(path, event_records);
    expected_count[0] = 0;
    expected_count[1] = 0;
    for (int i = 0; i < EVENT_RECORDS; i++) begin
      if (event_records[i][95:88] != 8'hFF) begin
        expected[event_records[i][79]][expected_count[event_records[i][79]]] = event_records[i];
        expected_count[event_records[i][79]]++;
      end
    end
    cursor[0] = 0;
    cursor[1] = 0;
    $display("cuttyhunk_tb: %0d prompt and %0d delayed events expected",
             expected_count[0], expected_count[1]);
  endtask

  function automatic string event_text(input logic [79:0] value);
    return $sformatf("%s p0 m%0d (%0d,%0d) %0d keV t %h, p1 m%0d (%0d,%0d) %0d keV, dt %0d, seq %0d",
                     value[79] ? "delayed" : "prompt", value[78:77], value[76:72], value[71:67],
                     value[66:57], value[34:19], 4 + value[56:55], value[54:50], value[49:45],
                     value[44:35], $signed(value[18:7]), value[6:0]);
  endfunction

  // Tally an expected event that did not come, if it was allowed to go. An output reset after the end of
  // a flush drops held events without a count, since the counters hold by then.
  function automatic bit pass_over(input logic [95:0] record);
    if (record[80 + FLAG_DROPPABLE]) begin
      drop_tally++;
      dropped_total++;
      return 1'b1;
    end
    if (record[80 + FLAG_HELD]) begin
      held_tally++;
      dropped_total++;
      return 1'b1;
    end
    return record[80 + FLAG_LOSABLE];
  endfunction

  task automatic take_event(input logic [79:0] value);
    int kind;
    int found;
    kind = int'(value[79]);
    if (sequence_restart && value[6:0] == 7'd0) begin
      sequence_next = 0;
      sequence_restart = 1'b0;
    end
    if (value[6:0] !== 7'(sequence_next)) begin
      fail($sformatf("sequence number %0d where %0d was due: %s", value[6:0], sequence_next,
                     event_text(value)));
    end
    sequence_next = (sequence_next + 1) % 128;

    // find the event ahead; what it passes must have been allowed to drop or vanish
    found = cursor[kind];
    while (found < expected_count[kind] && expected[kind][found][79:7] !== value[79:7]) begin
      found++;
    end
    if (found >= expected_count[kind]) begin
      fail($sformatf("event not expected: %s", event_text(value)));
      return;
    end
    while (cursor[kind] < found) begin
      if (!pass_over(expected[kind][cursor[kind]])) begin
        fail($sformatf("event %s where %s was due", event_text(value),
                       event_text(expected[kind][cursor[kind]][79:0])));
      end
      cursor[kind]++;
    end
    cursor[kind]++;
    sent_tally++;
    sent_total++;
    last_event_cycle = cycle;
  endtask

  // all events of earlier groups must have come by now
  task automatic sync_group(input int group);
    for (int kind = 0; kind < 2; kind++) begin
      while (cursor[kind] < expected_count[kind]
             && int'(expected[kind][cursor[kind]][95:88]) < group) begin
        if (!pass_over(expected[kind][cursor[kind]])) begin
          fail($sformatf("missing event %s", event_text(expected[kind][cursor[kind]][79:0])));
        end
        cursor[kind]++;
      end
    end
  endtask

  // receiver of the output link
  always @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat = 0;
      sequence_next = 0;
      sequence_restart = 1'b0;
    end else begin
      if (tx_valid === 1'b1) begin
        shift = {shift[71:0], tx_data};
        if ($isunknown(tx_data)) begin
          fail("tx_data unknown while tx_valid is high");
        end
        if (beat == 9) begin
          take_event(shift);
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end else if (beat != 0) begin
        fail($sformatf("tx_valid fell after %0d beats", beat));
      end
    end
  end

  // SPI master, mode 0
  logic [31:0] saved [SLOTS];
  logic [31:0] rising [SLOTS];
  logic [31:0] last_read [128];

  task automatic spi_raw(input logic [95:0] stream, input int edges, input int cut,
                         input int toggle_at, input bit reading, output logic [31:0] data);
    data = '0;
    if (spi_miso !== 1'b0) begin
      fail("spi_miso not low before a transfer");
    end
    #1.0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      spi_mosi = stream[95 - (i % 96)];
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      if (reading && i >= 16 && i < 48) begin
        data[47 - i] = spi_miso;
      end else if (spi_miso !== 1'b0 && toggle_at < 0) begin
        fail($sformatf("spi_miso high at bit %0d outside read data", i));
      end
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      if (i == toggle_at) begin
        rst_n = ~rst_n;
      end
      if (i + 1 == cut) begin
        break;
      end
    end
    #(SCK_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF_NS);
    if (spi_miso !== 1'b0) begin
      fail("spi_miso not low after a transfer");
    end
    if (reading && ^data === 1'bx) begin
      fail("read data unknown");
    end
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_raw({1'b1, address, 8'h00, value, 48'h0}, 48, 48, -1, 1'b0, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_raw({1'b0, address, 8'h00, 32'h0, 48'h0}, 48, 48, -1, 1'b1, value);
    last_read[address] = value;
  endtask

  // script
  logic [127:0] script [SCRIPT_RECORDS];

  task automatic check_probe(input int count, input logic [31:0] bounds0, input logic [31:0] bounds1);
    logic [31:0] status;
    logic [31:0] cycles0;
    logic [31:0] cycles1;
    int longest;
    real figure;
    spi_read(STATUS, status);
    spi_read(PROBE_CYCLES0, cycles0);
    spi_read(PROBE_CYCLES1, cycles1);
    $display("cuttyhunk_tb: probes with N %0d: plate 0 %0d cycles, plate 1 %0d cycles, done %b",
             count, cycles0, cycles1, status[13:12]);
    if (status[13:12] != 2'b11) begin
      fail($sformatf("throughput probe not done (PROBE_DONE %b)", status[13:12]));
    end
    if (cycles0 == 0 || cycles1 == 0 || cycles0 > 16'hFFFF || cycles1 > 16'hFFFF) begin
      fail("probe cycle count out of range");
    end
    if (bounds0 != 0 || bounds1 != 0) begin
      if (cycles0 < bounds0[31:16] || cycles0 > bounds0[15:0] || cycles1 < bounds1[31:16]
          || cycles1 > bounds1[15:0]) begin
        fail($sformatf("probe counts %0d and %0d outside %0d to %0d and %0d to %0d", cycles0, cycles1,
                       bounds0[31:16], bounds0[15:0], bounds1[31:16], bounds1[15:0]));
      end
      return;
    end
    longest = (cycles0 > cycles1) ? int'(cycles0) : int'(cycles1);
    figure = real'(count) / real'(longest);
    $display("FIGURE catchup_hits_per_cycle %0.3f", figure);
  endtask

  task automatic check_occupancy(input logic [31:0] store, input logic [31:0] singles,
                                 input logic [31:0] framer);
    logic [31:0] value;
    spi_read(OCCUPANCY, value);
    $display("cuttyhunk_tb: OCCUPANCY maxima: pending store %0d, singles queue %0d, framer queue %0d",
             value[8:0], value[15:9], value[19:16]);
    if (value[8:0] < store[31:16] || value[8:0] > store[15:0]) begin
      fail($sformatf("store occupancy %0d outside %0d to %0d", value[8:0], store[31:16], store[15:0]));
    end
    if (value[15:9] < singles[31:16] || value[15:9] > singles[15:0]) begin
      fail($sformatf("singles occupancy %0d outside %0d to %0d", value[15:9], singles[31:16],
                     singles[15:0]));
    end
    if (value[19:16] < framer[31:16] || value[19:16] > framer[15:0]) begin
      fail($sformatf("framer occupancy %0d outside %0d to %0d", value[19:16], framer[31:16],
                     framer[15:0]));
    end
    if (value[31:20] != 0) begin
      fail("OCCUPANCY bits 31:20 set");
    end
  endtask

  // sent events against the counters, read now or taken from the reads just before
  task automatic check_balance(input bit exact_drops, input bit reuse);
    logic [31:0] prompt;
    logic [31:0] delayed;
    logic [31:0] multiple;
    logic [31:0] masked;
    logic [31:0] dropped;
    if (!reuse) begin
      spi_read(PROMPT, prompt);
      spi_read(DELAYED, delayed);
      spi_read(MULTIPLE, multiple);
      spi_read(MASKED, masked);
      spi_read(EVENT_DROP, dropped);
    end else begin
      prompt = last_read[PROMPT];
      delayed = last_read[DELAYED];
      multiple = last_read[MULTIPLE];
      masked = last_read[MASKED];
      dropped = last_read[EVENT_DROP];
    end
    $display("cuttyhunk_tb: PROMPT %0d DELAYED %0d MULTIPLE %0d MASKED %0d EVENT_DROP %0d, %0d events received, %0d dropped after a flush",
             prompt, delayed, multiple, masked, dropped, sent_tally, held_tally);
    if (32'(sent_tally + held_tally) + dropped != prompt + delayed - multiple - masked) begin
      fail($sformatf("events sent %0d + dropped after a flush %0d + EVENT_DROP %0d differ from PROMPT + DELAYED - MULTIPLE - MASKED = %0d",
                     sent_tally, held_tally, dropped, prompt + delayed - multiple - masked));
    end
    if (exact_drops && dropped != 32'(drop_tally)) begin
      fail($sformatf("EVENT_DROP %0d but %0d expected events did not come", dropped, drop_tally));
    end
  endtask

  task automatic set_pin(input logic [6:0] pin, input logic level);
    case (pin)
      7'd0: rst_n = level;
      7'd1: stop = level;
      default: fail("unknown pin");
    endcase
  endtask

  task automatic run_script();
    string path;
    logic [127:0] record;
    logic [7:0] op;
    logic [6:0] address;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] value;
    int start;
    for (int i = 0; i < SCRIPT_RECORDS; i++) begin
      script[i] = '0;
    end
    path = $sformatf("tests/cases/%s_script.hex", test);
    $readmemh(path, script);
    if (script[0] == '0) begin
      fail($sformatf("no script in %s", path));
    end
    for (int pc = 0; pc < SCRIPT_RECORDS; pc++) begin
      record = script[pc];
      op = record[127:120];
      address = record[118:112];
      a = record[95:64];
      b = record[63:32];
      c = record[31:0];
      case (op)
        OP_END: begin
          sync_group(256);
          if (beat != 0) begin
            fail("run ended in the middle of an event");
          end
          $display("cuttyhunk_tb: %0d events received, %0d dropped as allowed, %0d cycles",
                   sent_total, dropped_total, cycle);
          $display("FIGURE cycles %0d", cycle);
          if (failures != 0) begin
            fail($sformatf("%0d checks failed", failures));
            finished = 1'b1;
            $error("checks failed");
            $finish;
          end
          finished = 1'b1;
          $display("BENCH PASS");
          $finish;
        end
        OP_WAIT: begin
          if (b != 0 && cycle > int'(a + b)) begin
            fail($sformatf("script late: cycle %0d reached at %0d", a, cycle));
          end
          while (cycle < int'(a)) begin
            @(posedge core_clk);
          end
        end
        OP_WRITE: spi_write(address, a);
        OP_READ: begin
          spi_read(address, value);
          if ((value & b) !== (a & b)) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h",
                           address, value, a, b));
          end
        end
        OP_RANGE: begin
          spi_read(address, value);
          if ((value & c) < a || (value & c) > b) begin
            fail($sformatf("register %02h reads %0d, expected %0d to %0d", address, value & c, a, b));
          end
        end
        OP_PIN: set_pin(address, a[0]);
        OP_PIN_AT: begin
          if (cycle > int'(b)) begin
            fail($sformatf("script late: pin change due at cycle %0d", b));
          end
          fork
            automatic logic [6:0] pin = address;
            automatic logic level = a[0];
            automatic int due = int'(b);
            begin
              while (cycle < due) begin
                @(posedge core_clk);
              end
              set_pin(pin, level);
            end
          join_none
        end
        OP_POLL: begin
          start = cycle;
          spi_read(address, value);
          while ((value & a) !== b) begin
            if (cycle - start > int'(c)) begin
              fail($sformatf("register %02h still %08h after %0d cycles, waiting for %08h under %08h",
                             address, value, c, b, a));
            end
            spi_read(address, value);
          end
        end
        OP_SYNC: sync_group(int'(a));
        OP_PROBE: check_probe(int'(a), b, c);
        OP_OCCUPANCY: check_occupancy(a, b, c);
        OP_BALANCE: check_balance(a[0], a[1]);
        OP_TALLY: begin
          sent_tally = 0;
          drop_tally = 0;
          held_tally = 0;
        end
        OP_SEQUENCE_RESTART: sequence_restart = 1'b1;
        OP_WRITE_CUT: spi_raw({1'b1, address, 8'h00, a, 48'h0}, 48, int'(b), -1, 1'b0, value);
        OP_WRITE_EXTRA: spi_raw({1'b1, address, 8'h00, a, c, 16'h0}, 48 + int'(b), 48 + int'(b), -1,
                                1'b0, value);
        OP_RAW_RESET: spi_raw({a, b, c}, int'(record[111:104]), int'(record[111:104]),
                                 int'(record[103:96]), 1'b0, value);
        OP_NOTE: $display("cuttyhunk_tb: %s (cycle %0d)", text_of({a, b, c}), cycle);
        OP_READ_RISING: begin
          spi_read(address, value);
          if (value < rising[b]) begin
            fail($sformatf("register %02h went back from %0d to %0d", address, rising[b], value));
          end
          if (value > a) begin
            fail($sformatf("register %02h reads %0d, above its final %0d", address, value, a));
          end
          rising[b] = value;
        end
        OP_WATCHDOG: watchdog_cycles = int'(a);
        OP_WAIT_IDLE: begin
          start = cycle;
          while (cycle - last_event_cycle < int'(a) || cycle - start < int'(a)) begin
            @(posedge core_clk);
          end
        end
        OP_READ_SAVE: begin
          spi_read(address, value);
          saved[b] = value;
        end
        OP_READ_SAME: begin
          spi_read(address, value);
          if (value !== saved[b]) begin
            fail($sformatf("register %02h changed from %08h to %08h", address, saved[b], value));
          end
        end
        OP_SENT: begin
          if (sent_tally < int'(a) || sent_tally > int'(b)) begin
            fail($sformatf("%0d events received, expected %0d to %0d", sent_tally, a, b));
          end
        end
        OP_HELD: begin
          $display("cuttyhunk_tb: %0d events dropped after the flush", held_tally);
          if (held_tally < int'(a) || held_tally > int'(b)) begin
            fail($sformatf("%0d events dropped after the flush, expected %0d to %0d", held_tally, a, b));
          end
        end
        default: fail($sformatf("unknown script operation %02h", op));
      endcase
    end
    fail("script ran off its end");
  endtask

  // Assert rst_n at once, release it for a few cycles so that the synchronizers let go, and assert it again.
  // The second falling edge reaches every reset net, also where a two-state simulator or a random start left
  // the synchronizers low.
  // Lower spi_cs_n across that edge as well, because the SPI framing reset is low from time 0 while spi_cs_n
  // is high, and a two-state simulator sees no falling edge on it that would clear a random start.
  initial begin
    rst_n = 1'b0;
    #10.0;
    rst_n = 1'b1;
    #30.0;
    spi_cs_n = 1'b0;
    #20.0;
    rst_n = 1'b0;
    #10.0;
    spi_cs_n = 1'b1;
  end

  initial begin
    stop = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    sent_tally = 0;
    drop_tally = 0;
    held_tally = 0;
    sent_total = 0;
    dropped_total = 0;
    beat = 0;
    shift = '0;
    sequence_next = 0;
    sequence_restart = 1'b0;
    last_event_cycle = 0;
    reset_low_cycles = 0;
    up_cycles = 0;
    tx_rise_cycle = 0;
    for (int i = 0; i < SLOTS; i++) begin
      saved[i] = '0;
      rising[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      last_read[i] = '0;
    end
    #1.0;
    load_events();
    run_script();
  end

endmodule
