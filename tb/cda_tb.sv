// Neuquen-CDA top-level testbench

`timescale 1ns / 1ps

module cda_tb #(
  parameter int CONTACTS = 512
);

  // Sizes
  localparam int LANES = 4;
  localparam int MAX_BEATS = 24640;
  localparam int MAX_TABLE = 4608;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_OPS = 1024;
  localparam int MAX_ALTERNATES = 256;
  localparam int HEADER_WORDS = 8;
  localparam int PHASE_WORDS = 32;
  localparam int MAX_PHASES = 8;
  localparam int INFO_WORDS = HEADER_WORDS + MAX_PHASES * PHASE_WORDS;
  localparam int SHADOW_DEPTH = 1024;
  localparam int COUNT_LIMIT = 30;

  // Phase flags and words of info.hex
  localparam int CORE_RESET = 1;
  localparam int CLEAR_FITS = 2;
  localparam int SET_THRESHOLDS = 4;
  localparam int PREFIX_ONLY = 8;
  localparam int KEEP_COUNTERS = 16;
  // A phase flagged CHANGE_CONTACTS follows a run's own change of contacts, which clears the fits
  localparam int CHANGE_CONTACTS = 32;
  localparam int P_FLAGS = 0;
  localparam int P_TABLE_START = 1;
  localparam int P_TABLE_COUNT = 2;
  localparam int P_BEAT_START = 3;
  localparam int P_BEAT_COUNT = 4;
  localparam int P_OPS_START = 5;
  localparam int P_OPS_COUNT = 6;
  localparam int P_RECORD_START = 7;
  localparam int P_RECORD_COUNT = 11;
  localparam int P_DROPPED = 15;
  localparam int P_FITS = 19;
  localparam int P_THRESHOLDS = 23;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_PARAMS = 16'h0002;
  localparam logic [15:0] ADDR_SLOPE_FAST = 16'h0004;
  localparam logic [15:0] ADDR_SLOPE_SLOW = 16'h0005;
  localparam logic [15:0] ADDR_AMP_MIN = 16'h0006;
  localparam logic [15:0] ADDR_MIN_COUNT = 16'h0007;
  localparam logic [15:0] ADDR_CLASS_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_LANE = 16'h2000;
  localparam logic [15:0] ADDR_COND_STATUS = 16'h3000;
  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] LANE_CONTROL = 8'h01;
  localparam logic [7:0] LANE_DROPPED = 8'h02;
  localparam logic [7:0] LANE_FITS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h0CDA_0001;
  localparam logic [31:0] RESET_SLOPE_FAST = 32'h0000_F000;
  localparam logic [31:0] RESET_SLOPE_SLOW = 32'h0000_FE00;
  localparam logic [31:0] RESET_AMP_MIN = 32'h0000_EC00;
  localparam logic [31:0] RESET_MIN_COUNT = 32'h0000_0008;

  // Reset lengths and bounds
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_ENTRY_CYCLES = 4;
  localparam int READY_BOUND = 140;
  localparam int REG_TIMEOUT = 4000;
  localparam int PROGRESS_LIMIT = 60000;
  localparam int SETTLE_CYCLES = 300;
  localparam real SWEEP_CHECK_PERIOD_NS = 2.0;

  // Result handshake patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HOLD = 3;

  // Sweep transfer kinds
  localparam int KIND_TABLE_WRITE = 0;
  localparam int KIND_THRESHOLD_WRITE = 1;
  localparam int KIND_THRESHOLD_READ = 2;
  localparam int KIND_ID_READ = 3;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [191:0] sample_data = '0;
  logic sample_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_enable = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  cda_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .sample_ready(sample_ready),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_ready(result_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real clk_period_ns = 0.941;
  real reg_period_ns = 10.0;
  real load_period_ns = 2.0;
  realtime reg_half = 5.0;
  longint max_cycles = 4000000;

  // Progress and verdict
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;
  int error_limit = 40;

  function automatic void note(string message);
    $display("%9d  %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("%9d  ERROR %s", cycle, message);
    end
    if (errors == error_limit) begin
      $display("%9d  further errors are only counted", cycle);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    note($sformatf("%s: %0d errors", test_name, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Pseudo-random numbers of the bench's own, from +seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
  endfunction

  // Case files
  logic [31:0] info [INFO_WORDS];
  logic [47:0] table_writes [MAX_TABLE];
  logic [191:0] beats [MAX_BEATS];
  logic [95:0] ops [MAX_OPS];
  logic [63:0] expected [LANES * MAX_RECORDS];
  logic [63:0] alternates [MAX_ALTERNATES];

  function automatic int phase_word(int phase, int word);
    return int'(info[HEADER_WORDS + phase * PHASE_WORDS + word]);
  endfunction

  task automatic load_case();
    string directory;
    int records;
    directory = {"tests/cases/bench/", test_name};
    for (int word = 0; word < INFO_WORDS; word++) begin
      info[word] = '0;
    end
    $readmemh({directory, "/info.hex"}, info);
    if (info[0] == 0) begin
      fail($sformatf("no case in %s (run python3 model/gen_cases.py)", directory));
      finish_run();
    end
    if (info[5] != CONTACTS) begin
      fail($sformatf("case %s is for %0d contacts a lane, the bench is built for %0d", test_name, info[5], CONTACTS));
      finish_run();
    end
    if (info[1] != 0) begin
      $readmemh({directory, "/beats.hex"}, beats);
    end
    if (info[2] != 0) begin
      $readmemh({directory, "/table.hex"}, table_writes);
    end
    if (info[3] != 0) begin
      $readmemh({directory, "/ops.hex"}, ops);
    end
    if (info[4] != 0) begin
      $readmemh({directory, "/alternates.hex"}, alternates);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      records = 0;
      for (int phase = 0; phase < int'(info[0]); phase++) begin
        records += phase_word(phase, P_RECORD_COUNT + lane);
      end
      if (records != 0) begin
        $readmemh($sformatf("%s/lane%0d.hex", directory, lane), expected, lane * MAX_RECORDS);
      end
    end
    note($sformatf("case %s: %0d phases, %0d beats, %0d table writes, %0d register accesses", test_name,
                   info[0], info[1], info[2], info[3]));
  endtask

  // Clocks
  task automatic drive_clk();
    int period_ps;
    realtime high;
    realtime low;
    period_ps = int'(clk_period_ns * 1000.0);
    high = (period_ps / 2) / 1000.0;
    low = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  // The half period is read every half cycle, so a change takes effect at the next edge without a glitch
  task automatic drive_reg_clk(realtime offset);
    #(offset);
    forever begin
      #(reg_half) reg_clk = 1'b1;
      #(reg_half) reg_clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Contact table and fits as the specification defines them. Contact bits above the lane's range are ignored.
  function automatic int contact_of(logic [9:0] field);
    return int'(field) & (CONTACTS - 1);
  endfunction

  function automatic int entry_of(logic [15:0] address);
    return int'(address[11:10]) * CONTACTS + contact_of(address[9:0]);
  endfunction

  logic [31:0] table_shadow [LANES * CONTACTS];
  bit fit_open [LANES * CONTACTS];
  int fit_weighted [LANES * CONTACTS];
  int closed_contact [LANES][SHADOW_DEPTH];
  int closed_count [LANES][SHADOW_DEPTH];
  int closed_head [LANES];
  int closed_tail [LANES];
  int shadow_dropped [LANES];
  int shadow_fits [LANES];
  logic [15:0] shadow_slope_fast = RESET_SLOPE_FAST[15:0];
  logic [15:0] shadow_slope_slow = RESET_SLOPE_SLOW[15:0];
  logic [15:0] shadow_amp_min = RESET_AMP_MIN[15:0];
  logic [4:0] shadow_min_count = RESET_MIN_COUNT[4:0];

  function automatic void shadow_clear_fits();
    for (int id = 0; id < LANES * CONTACTS; id++) begin
      fit_open[id] = 1'b0;
      fit_weighted[id] = 0;
    end
  endfunction

  function automatic void shadow_core_reset();
    shadow_clear_fits();
    for (int lane = 0; lane < LANES; lane++) begin
      closed_head[lane] = 0;
      closed_tail[lane] = 0;
      shadow_dropped[lane] = 0;
      shadow_fits[lane] = 0;
    end
    shadow_slope_fast = RESET_SLOPE_FAST[15:0];
    shadow_slope_slow = RESET_SLOPE_SLOW[15:0];
    shadow_amp_min = RESET_AMP_MIN[15:0];
    shadow_min_count = RESET_MIN_COUNT[4:0];
  endfunction

  // Apply one accepted beat to the shadow fits
  function automatic void shadow_beat(logic [191:0] beat);
    logic [47:0] slot;
    logic [31:0] entry;
    logic [11:0] time_since;
    int id;
    bit weighted;
    for (int lane = 0; lane < LANES; lane++) begin
      slot = beat[48 * lane +: 48];
      id = lane * CONTACTS + contact_of(slot[9:0]);
      entry = table_shadow[id];
      time_since = {slot[13:10], slot[21:14]} - {entry[19:16], entry[27:20]};
      weighted = slot[47:32] > entry[15:0];
      if (time_since[11:8] == 4'd0) begin
        fit_open[id] = 1'b1;
        fit_weighted[id] = int'(weighted);
      end else if (!fit_open[id]) begin
        shadow_dropped[lane]++;
      end else begin
        fit_weighted[id] += int'(weighted);
        if (time_since[11:8] == 4'd15) begin
          if (closed_tail[lane] - closed_head[lane] >= SHADOW_DEPTH) begin
            fail($sformatf("lane %0d: more than %0d records outstanding", lane, SHADOW_DEPTH));
          end
          closed_contact[lane][closed_tail[lane] % SHADOW_DEPTH] = contact_of(slot[9:0]);
          closed_count[lane][closed_tail[lane] % SHADOW_DEPTH] = fit_weighted[id] > COUNT_LIMIT ? COUNT_LIMIT
                                                                                                : fit_weighted[id];
          closed_tail[lane]++;
          fit_open[id] = 1'b0;
          shadow_fits[lane]++;
        end
      end
    end
  endfunction

  function automatic int expected_class(logic [63:0] record);
    logic signed [15:0] intercept;
    logic signed [15:0] slope;
    intercept = record[29:14];
    slope = record[45:30];
    if (record[50:46] < 6'(shadow_min_count) || intercept < $signed(shadow_amp_min)) begin
      return 3;
    end
    if (slope <= $signed(shadow_slope_fast)) begin
      return 0;
    end
    if (slope <= $signed(shadow_slope_slow)) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("%016h (lane %0d contact %0d class %0d intercept %0d slope %0d count %0d quality %0h)", record,
                     record[11:10], record[9:0], record[13:12], $signed(record[29:14]), $signed(record[45:30]),
                     record[50:46], record[63:51]);
  endfunction

  // Scoreboard against the model
  int expect_next [LANES];
  int expect_end [LANES];
  int received_class [4];
  int records_taken = 0;
  int model_compared = 0;
  int model_equal = 0;
  int field_differs [6];
  int intercept_worst = 0;
  int slope_worst = 0;

  // Tally which fields of a record differ from the model's
  function automatic void tally_difference(logic [63:0] got, logic [63:0] want);
    int distance;
    if (got[11:0] != want[11:0]) field_differs[0]++;
    if (got[13:12] != want[13:12]) field_differs[1]++;
    if (got[29:14] != want[29:14]) field_differs[2]++;
    if (got[45:30] != want[45:30]) field_differs[3]++;
    if (got[50:46] != want[50:46]) field_differs[4]++;
    if (got[63:51] != want[63:51]) field_differs[5]++;
    distance = int'($signed(got[29:14])) - int'($signed(want[29:14]));
    distance = distance < 0 ? -distance : distance;
    intercept_worst = distance > intercept_worst ? distance : intercept_worst;
    distance = int'($signed(got[45:30])) - int'($signed(want[45:30]));
    distance = distance < 0 ? -distance : distance;
    slope_worst = distance > slope_worst ? distance : slope_worst;
  endfunction
  bit records_open = 1'b0;

  function automatic void take_record(logic [63:0] record);
    int lane;
    int slot;
    lane = int'(record[11:10]);
    records_taken++;
    received_class[record[13:12]]++;

    // Specification rules
    if (closed_head[lane] == closed_tail[lane]) begin
      fail($sformatf("record without a fit that saw index 0 and then index 15: %s", describe(record)));
    end else begin
      slot = closed_head[lane] % SHADOW_DEPTH;
      closed_head[lane]++;
      if (int'(record[9:0]) != closed_contact[lane][slot]) begin
        fail($sformatf("lane %0d: record for contact %0d, but contact %0d closed first: %s", lane, record[9:0],
                       closed_contact[lane][slot], describe(record)));
      end else if (int'(record[50:46]) != closed_count[lane][slot]) begin
        fail($sformatf("lane %0d contact %0d: count %0d, but %0d samples were above the baseline", lane,
                       record[9:0], record[50:46], closed_count[lane][slot]));
      end
      if (closed_count[lane][slot] == 0 && (record[29:14] != 0 || record[45:30] != 0)) begin
        fail($sformatf("fit with every sample clamped does not report the prior: %s", describe(record)));
      end
    end
    if (int'(record[13:12]) != expected_class(record)) begin
      fail($sformatf("class %0d disagrees with the thresholds (class %0d): %s", record[13:12],
                     expected_class(record), describe(record)));
    end

    // Model
    if (!records_open || expect_next[lane] >= expect_end[lane]) begin
      fail($sformatf("lane %0d: record beyond the model's list: %s", lane, describe(record)));
    end else begin
      model_compared++;
      if (record === expected[lane * MAX_RECORDS + expect_next[lane]]) begin
        model_equal++;
      end else begin
        tally_difference(record, expected[lane * MAX_RECORDS + expect_next[lane]]);
        fail($sformatf("lane %0d record %0d: got %s", lane, expect_next[lane], describe(record)));
        fail($sformatf("lane %0d record %0d: model %s", lane, expect_next[lane],
                       describe(expected[lane * MAX_RECORDS + expect_next[lane]])));
      end
      expect_next[lane]++;
    end
  endfunction

  // Sample stream
  int stream_next = 0;
  int stream_end = 0;
  int presented = -1;
  bit stream_restart = 1'b0;
  int valid_gap_percent = 0;
  int last_accepted = -1;
  int beats_accepted = 0;
  longint accept_cycle [MAX_BEATS];
  realtime accept_time [MAX_BEATS];
  bit first_beat_pending = 1'b0;

  always @(posedge clk) begin
    if (sample_valid && sample_ready) begin
      if (rst_n) begin
        shadow_beat(sample_data);
      end
      accept_cycle[presented] = cycle;
      accept_time[presented] = $realtime;
      last_accepted = presented;
      beats_accepted++;
      first_beat_pending = 1'b0;
      last_progress = cycle;
      presented = -1;
    end
    if (stream_restart) begin
      presented = -1;
      stream_restart = 1'b0;
    end
    if (presented < 0) begin
      if (stream_next < stream_end && random_below(100) >= valid_gap_percent) begin
        presented = stream_next;
        stream_next++;
        sample_valid <= 1'b1;
        sample_data <= beats[presented];
      end else begin
        sample_valid <= 1'b0;
      end
    end
  end

  // Result port
  int ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int stretch_left = 0;
  bit stretch_low = 1'b0;
  bit result_held = 1'b0;
  logic [63:0] result_held_data = '0;
  bit protocol_armed = 1'b0;
  bit next_ready;

  always @(posedge clk) begin
    if (protocol_armed && rst_n) begin
      if (result_held && !result_valid) begin
        fail("result_valid fell before its record was taken");
      end
      if (result_held && result_valid && result_data !== result_held_data) begin
        fail($sformatf("result_data changed from %016h to %016h while waiting", result_held_data, result_data));
      end
      if ($isunknown({sample_ready, result_valid})) begin
        fail("sample_ready or result_valid is unknown after reset");
      end
      if (result_valid && $isunknown(result_data)) begin
        fail("result_data is unknown while result_valid is high");
      end
    end
    result_held = rst_n && result_valid && !result_ready;
    result_held_data = result_data;
    if (protocol_armed && result_valid && result_ready) begin
      take_record(result_data);
      last_progress = cycle;
    end

    // Choose result_ready for the next cycle
    case (ready_mode)
      READY_RANDOM: next_ready = random_below(100) >= ready_low_percent;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? 150 + random_below(450) : 20 + random_below(100);
        end
        stretch_left--;
        next_ready = !stretch_low;
      end
      READY_HOLD: next_ready = 1'b0;
      default: next_ready = 1'b1;
    endcase
    result_ready <= next_ready;
  end

  // Core reset: outputs low in reset, no stale record, sample_ready after the sweep
  int core_low_edges = 0;
  bit rst_n_before = 1'b0;
  bit awaiting_ready = 1'b0;
  longint core_release_cycle = 0;
  realtime core_fall_time = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (core_low_edges > RESET_ENTRY_CYCLES + 1) begin
      if (sample_ready !== 1'b0) begin
        fail($sformatf("sample_ready is %b in cycle %0d of the core reset", sample_ready, core_low_edges));
      end
      if (result_valid !== 1'b0) begin
        fail($sformatf("result_valid is %b in cycle %0d of the core reset", result_valid, core_low_edges));
      end
    end
    if (rst_n && !rst_n_before) begin
      awaiting_ready = 1'b1;
      core_release_cycle = cycle;
    end
    if (awaiting_ready && rst_n) begin
      if (sample_ready === 1'b1) begin
        awaiting_ready = 1'b0;
        note($sformatf("check: sample_ready rose %0d cycles after rst_n, within %0d", cycle - core_release_cycle,
                       READY_BOUND));
        if (cycle - core_release_cycle > READY_BOUND) begin
          fail($sformatf("sample_ready rose %0d cycles after rst_n", cycle - core_release_cycle));
        end
      end else if (cycle - core_release_cycle == 4 * READY_BOUND) begin
        fail($sformatf("sample_ready still low %0d cycles after rst_n rose", 4 * READY_BOUND));
      end
    end
    if (rst_n && first_beat_pending && result_valid === 1'b1) begin
      fail("result_valid rose after the core reset before any sample was accepted");
      first_beat_pending = 1'b0;
    end
    rst_n_before = rst_n;
  end

  // Register port protocol
  int reg_low_edges = 0;
  int reg_since_release = 99;
  bit reg_armed = 1'b0;
  logic reg_req_sampled = 1'b0;
  logic reg_ack_sampled = 1'b0;
  logic [31:0] reg_rdata_sampled = '0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_since_release = 0;
    end else begin
      reg_low_edges = 0;
      if (reg_since_release < 99) begin
        reg_since_release++;
      end
    end
    if (reg_low_edges > 3 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b in cycle %0d of the register-port reset", reg_ack, reg_low_edges));
    end
    if (reg_armed && reg_rst_n && reg_since_release > 3) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown after reset");
      end
      if (reg_ack && $isunknown(reg_rdata)) begin
        fail("reg_rdata is unknown while reg_ack is high");
      end
      if (reg_ack_sampled && reg_req_sampled && !reg_ack) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack_sampled && reg_req_sampled && reg_ack && reg_rdata !== reg_rdata_sampled) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_rdata_sampled, reg_rdata));
      end
      if (!reg_ack_sampled && reg_ack && !reg_req_sampled) begin
        fail("reg_ack rose without a request");
      end
    end
    reg_req_sampled = reg_req;
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no beat, record or register transfer in %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end
  end

  // Register transfers
  realtime ack_rise_time = 0;
  realtime ack_fall_time = 0;
  realtime request_time = 0;

  // Drive the port at falling edges of reg_clk, where nothing samples it, and read it there too
  bit reg_start_now = 1'b0;
  int hold_limit = 3;

  // Serve every transfer from one process. Verilator inlines a task at each call, and the bench makes hundreds of
  // transfers, so a caller only hands its request over.
  bit transfer_pending = 1'b0;
  bit transfer_write = 1'b0;
  logic [15:0] transfer_address = '0;
  logic [31:0] transfer_wdata = '0;
  logic [31:0] transfer_rdata = '0;
  bit transfer_done = 1'b0;

  task automatic serve_transfer();
    int waited;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    write = transfer_write;
    address = transfer_address;
    data = transfer_wdata;
    transfer_done = 1'b0;
    transfer_rdata = '0;

    // Raise the request a quarter cycle from now when asked, else at the next falling edge
    if (reg_start_now) begin
      reg_start_now = 1'b0;
      #(reg_period_ns / 4.0);
    end else begin
      @(negedge reg_clk);
    end
    while (!reg_rst_n) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited == REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %04h in %0d cycles of reg_clk", write ? "a write" : "a read",
                       address, REG_TIMEOUT));
        reg_req = 1'b0;
        return;
      end
    end
    transfer_rdata = reg_rdata;
    ack_rise_time = $realtime;
    transfer_done = 1'b1;
    last_progress = cycle;
    if (write && transfer_rdata !== 32'h0) begin
      fail($sformatf("reg_rdata is %08h after a write of %04h, not 0", transfer_rdata, address));
    end

    // Hold the request a little at random, so that the acknowledge and read data must hold with it. Holds of
    // three and four cycles outlast the acknowledge's return through the port's synchronizer.
    repeat (random_below(hold_limit)) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
    end
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited == REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high for %0d cycles after reg_req fell", REG_TIMEOUT));
        return;
      end
    end
    ack_fall_time = $realtime;
  endtask

  initial begin : register_server
    forever begin
      wait (transfer_pending);
      serve_transfer();
      transfer_pending = 1'b0;
    end
  end

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done);
    wait (!transfer_pending);
    transfer_write = write;
    transfer_address = address;
    transfer_wdata = data;
    transfer_pending = 1'b1;
    wait (!transfer_pending);
    rdata = transfer_rdata;
    done = transfer_done;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_transfer(1'b1, address, data, rdata, done);
    if (!done) begin
      fail($sformatf("write of %04h was not acknowledged", address));
    end
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %04h was not acknowledged", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, value));
    end
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [7:0] offset);
    return ADDR_LANE | 16'(lane << 8) | 16'(offset);
  endfunction

  function automatic logic [15:0] table_address(int slot, int contact);
    return ADDR_TABLE | 16'(slot << 10) | 16'(contact);
  endfunction

  // Table entries through the register port
  task automatic write_entry(int slot, int contact, logic [31:0] value);
    reg_write_word(table_address(slot, contact), value);
    table_shadow[slot * CONTACTS + contact] = value;
  endtask

  task automatic load_table(int start, int count);
    logic [47:0] write;
    int hold_before;
    if (count == 0) begin
      return;
    end
    note($sformatf("load %0d table entries through the register port, reg_clk at %0.1f ns", count,
                   load_period_ns));

    // Run reg_clk faster and drop reg_req as soon as reg_ack rises while the stream is stopped: every reg_clk edge
    // costs the simulator a full evaluation
    reg_half = load_period_ns / 2.0;
    hold_before = hold_limit;
    hold_limit = 1;
    for (int index = start; index < start + count; index++) begin
      write = table_writes[index];
      reg_write_word(write[47:32], write[31:0]);
      table_shadow[entry_of(write[47:32])] = write[31:0];
    end
    hold_limit = hold_before;
    reg_half = reg_period_ns / 2.0;
  endtask

  // Background register reads beside the stream
  bit background_on = 1'b0;
  bit background_busy = 1'b0;
  int background_reads = 0;

  task automatic background_traffic();
    logic [47:0] write;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    bit done;
    background_busy = 1'b1;
    while (background_on) begin
      if (random_below(3) == 0 || info[2] == 0) begin
        address = ADDR_ID;
        value = ID_VALUE;
      end else begin
        write = table_writes[random_below(int'(info[2]))];
        address = write[47:32];
        value = table_shadow[entry_of(write[47:32])];
      end
      reg_transfer(1'b0, address, '0, data, done);
      if (done) begin
        background_reads++;
        if (data !== value) begin
          fail($sformatf("read of %04h beside the stream gave %08h, expected %08h", address, data, value));
        end
      end
    end
    background_busy = 1'b0;
  endtask

  task automatic start_background();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    while (background_busy) begin
      @(posedge reg_clk);
    end
    note($sformatf("background register reads stopped after %0d reads", background_reads));
  endtask

  // Register accesses that a phase runs beside its stream
  bit ops_busy = 1'b0;

  task automatic run_ops(int start, int count);
    logic [95:0] op;
    logic [31:0] data;
    int overlapped;
    overlapped = 0;
    ops_busy = 1'b1;
    note($sformatf("check: %0d table writes and reads beside the stream, both entries of each word", count));
    for (int index = start; index < start + count; index++) begin
      op = ops[index];
      if (op[95:88] == 8'd1) begin
        reg_write_word(op[79:64], op[63:32]);
        if (op[79:76] == 4'h1) begin
          table_shadow[entry_of(op[79:64])] = op[63:32];
        end
      end else begin
        reg_read_word(op[79:64], data);
        if (data !== op[31:0]) begin
          fail($sformatf("access %0d: %04h reads %08h, expected %08h", index - start, op[79:64], data, op[31:0]));
        end
      end
      if (!stream_done()) begin
        overlapped++;
      end
    end
    note($sformatf("%0d of %0d accesses finished while beats were still streaming", overlapped, count));
    ops_busy = 1'b0;
  endtask

  // Stream control, always at a falling clk edge
  task automatic set_stream(int start, int count);
    stream_next = start;
    stream_end = start + count;
    stream_restart = 1'b1;
  endtask

  task automatic start_stream(int start, int count);
    @(negedge clk);
    set_stream(start, count);
  endtask

  function automatic bit stream_done();
    return stream_next >= stream_end && presented < 0;
  endfunction

  task automatic wait_stream();
    do begin
      @(negedge clk);
    end while (!stream_done());
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sample_ready();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (sample_ready !== 1'b1 && waited < 8 * READY_BOUND);
  endtask

  // Expectations of one phase
  int current_phase = 0;

  task automatic open_expectations(int phase);
    current_phase = phase;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_next[lane] = phase_word(phase, P_RECORD_START + lane);
      expect_end[lane] = expect_next[lane] + phase_word(phase, P_RECORD_COUNT + lane);
      shadow_dropped[lane] = 0;
      shadow_fits[lane] = 0;
    end
    for (int category = 0; category < 4; category++) begin
      received_class[category] = 0;
    end
    model_compared = 0;
    model_equal = 0;
    intercept_worst = 0;
    slope_worst = 0;
    for (int field = 0; field < 6; field++) begin
      field_differs[field] = 0;
    end
    records_open = 1'b1;
  endtask

  function automatic int records_left();
    int left;
    left = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      left += expect_end[lane] - expect_next[lane];
    end
    return left;
  endfunction

  function automatic int records_matched(int phase);
    int matched;
    matched = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      matched += expect_next[lane] - phase_word(phase, P_RECORD_START + lane);
    end
    return matched;
  endfunction

  task automatic program_thresholds(int phase);
    logic [31:0] values [4];
    for (int index = 0; index < 4; index++) begin
      values[index] = phase_word(phase, P_THRESHOLDS + index);
    end
    note($sformatf("program thresholds %04h %04h %04h %0d", values[0][15:0], values[1][15:0], values[2][15:0],
                   values[3][4:0]));
    reg_write_word(ADDR_SLOPE_FAST, values[0]);
    reg_write_word(ADDR_SLOPE_SLOW, values[1]);
    reg_write_word(ADDR_AMP_MIN, values[2]);
    reg_write_word(ADDR_MIN_COUNT, values[3]);
    reg_expect(ADDR_SLOPE_FAST, values[0], "SLOPE_FAST");
    reg_expect(ADDR_SLOPE_SLOW, values[1], "SLOPE_SLOW");
    reg_expect(ADDR_AMP_MIN, values[2], "AMP_MIN");
    reg_expect(ADDR_MIN_COUNT, values[3], "MIN_COUNT");
    shadow_slope_fast = values[0][15:0];
    shadow_slope_slow = values[1][15:0];
    shadow_amp_min = values[2][15:0];
    shadow_min_count = values[3][4:0];
  endtask

  task automatic clear_fits();
    logic [31:0] data;
    logic [31:0] first_status;
    logic [31:0] last_status;
    int waited;
    note("clear every fit through lane CONTROL, lane 3 first");

    // Run reg_clk at 2 ns whatever the load period, so that three reads fit inside one sweep. At 10 ns a
    // transfer takes about 70 cycles of clk, and the two LANE_STATUS reads would lie further apart than the
    // 128-cycle sweep.
    reg_half = SWEEP_CHECK_PERIOD_NS / 2.0;

    // Write CONTROL with bit 0 clear, which must start no sweep
    note("check: CONTROL written with bit 0 clear starts no sweep in any lane");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write_word(lane_address(lane, LANE_CONTROL), 32'hFFFF_FFFE);
      reg_read_word(lane_address(lane, LANE_STATUS), data);
      check(data == 32'h2, $sformatf("lane %0d LANE_STATUS reads %08h after CONTROL is written with bit 0 clear",
                                     lane, data));
    end

    // Read STATUS between two reads of LANE_STATUS while lane 3 sweeps alone, all three inside one sweep
    reg_write_word(lane_address(3, LANE_CONTROL), 32'h1);
    reg_read_word(lane_address(3, LANE_STATUS), first_status);
    reg_read_word(ADDR_STATUS, data);
    reg_read_word(lane_address(3, LANE_STATUS), last_status);
    reg_half = reg_period_ns / 2.0;
    note($sformatf("check: STATUS reads %08h between lane 3 LANE_STATUS reads of %08h and %08h", data, first_status,
                   last_status));
    check(first_status[0] && last_status[0],
          "lane 3's sweep did not cover the STATUS read, so STATUS bit 1 went unchecked");
    check(data[1], "STATUS bit 1 is clear while lane 3 runs its sweep");

    for (int lane = 0; lane < 3; lane++) begin
      reg_write_word(lane_address(lane, LANE_CONTROL), 32'h1);
    end
    reg_read_word(lane_address(2, LANE_DROPPED), data);
    check(data == 0, $sformatf("lane 2 DROPPED reads %0d during the sweep, expected 0", data));
    waited = 0;
    do begin
      reg_read_word(ADDR_STATUS, data);
      waited++;
    end while (data[1] && waited < 100);
    check(!data[1], "STATUS bit 1 stays set after a fit clear");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LANE_STATUS), 32'h2, $sformatf("lane %0d LANE_STATUS", lane));
      reg_expect(lane_address(lane, LANE_CONTROL), 32'h0, $sformatf("lane %0d CONTROL", lane));
    end
    shadow_clear_fits();
  endtask

  // Phase start: table writes, fit clear and thresholds with the stream stopped
  task automatic begin_phase(int phase);
    int flags;
    flags = phase_word(phase, P_FLAGS);
    note($sformatf("phase %0d: %0d beats, %0d records expected, flags %0h", phase, phase_word(phase, P_BEAT_COUNT),
                   phase_word(phase, P_RECORD_COUNT) + phase_word(phase, P_RECORD_COUNT + 1) +
                   phase_word(phase, P_RECORD_COUNT + 2) + phase_word(phase, P_RECORD_COUNT + 3), flags));
    load_table(phase_word(phase, P_TABLE_START), phase_word(phase, P_TABLE_COUNT));
    if ((flags & CLEAR_FITS) != 0) begin
      clear_fits();
    end
    if ((flags & SET_THRESHOLDS) != 0) begin
      program_thresholds(phase);
    end
    open_expectations(phase);
  endtask

  task automatic stream_phase(int phase);
    if (phase_word(phase, P_OPS_COUNT) != 0) begin
      fork
        run_ops(phase_word(phase, P_OPS_START), phase_word(phase, P_OPS_COUNT));
      join_none
    end
    start_stream(phase_word(phase, P_BEAT_START), phase_word(phase, P_BEAT_COUNT));
  endtask

  task automatic wait_records(int limit);
    int waited;
    waited = 0;
    while (records_left() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (records_left() > 0) begin
      fail($sformatf("phase %0d: %0d records missing (lanes %0d %0d %0d %0d)", current_phase, records_left(),
                     expect_end[0] - expect_next[0], expect_end[1] - expect_next[1], expect_end[2] - expect_next[2],
                     expect_end[3] - expect_next[3]));
    end
  endtask

  task automatic check_counters(int phase);
    logic [31:0] data;
    int flags;
    flags = phase_word(phase, P_FLAGS);
    note($sformatf("check: DROPPED and FITS of each lane against the model and the fit rules, phase %0d", phase));

    // Clear each counter by writing, whatever the data, right after reading it, so that a lane's counters are
    // read after the other lanes' clears
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read_word(lane_address(lane, LANE_DROPPED), data);
      check(data == phase_word(phase, P_DROPPED + lane) && data == shadow_dropped[lane],
            $sformatf("lane %0d DROPPED reads %0d, model %0d, rules %0d", lane, data,
                      phase_word(phase, P_DROPPED + lane), shadow_dropped[lane]));
      if ((flags & KEEP_COUNTERS) == 0) begin
        reg_write_word(lane_address(lane, LANE_DROPPED), 32'h5A5A_5A5A);
      end
      reg_read_word(lane_address(lane, LANE_FITS), data);
      check(data == phase_word(phase, P_FITS + lane) && data == shadow_fits[lane],
            $sformatf("lane %0d FITS reads %0d, model %0d, rules %0d", lane, data, phase_word(phase, P_FITS + lane),
                      shadow_fits[lane]));
      if ((flags & KEEP_COUNTERS) == 0) begin
        reg_write_word(lane_address(lane, LANE_FITS), 32'hFFFF_FFFF);
      end
    end
    note($sformatf("check: CLASS_COUNT0 to 3 against the records taken (%0d %0d %0d %0d)", received_class[0],
                   received_class[1], received_class[2], received_class[3]));
    for (int category = 0; category < 4; category++) begin
      reg_expect(ADDR_CLASS_COUNT + 16'(category), received_class[category],
                 $sformatf("CLASS_COUNT%0d", category));
      if ((flags & KEEP_COUNTERS) == 0) begin
        reg_write_word(ADDR_CLASS_COUNT + 16'(category), 32'h1234_5678);
      end
    end
    if ((flags & KEEP_COUNTERS) != 0) begin
      return;
    end
    // Read back only where the register rules are the subject; elsewhere the next phase's counts show the clear
    if (test_name != "registers") begin
      return;
    end
    note("check: every counter reads 0 after a write");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LANE_DROPPED), 32'h0, $sformatf("lane %0d DROPPED", lane));
      reg_expect(lane_address(lane, LANE_FITS), 32'h0, $sformatf("lane %0d FITS", lane));
    end
    for (int category = 0; category < 4; category++) begin
      reg_expect(ADDR_CLASS_COUNT + 16'(category), 32'h0, $sformatf("CLASS_COUNT%0d", category));
    end
  endtask

  // Phase end: every beat, every access and every record, then the counters
  task automatic finish_phase(int phase);
    int flags;
    flags = phase_word(phase, P_FLAGS);
    wait_stream();
    while (ops_busy) begin
      @(negedge clk);
    end
    wait_records(200000);
    wait_cycles(SETTLE_CYCLES);
    report_model(phase);
    if ((flags & PREFIX_ONLY) == 0) begin
      check_counters(phase);
    end
  endtask

  function automatic void report_model(int phase);
    note($sformatf("check: phase %0d, %0d of %0d records equal the model's bit for bit", phase, model_equal,
                   model_compared));
    if (model_equal != model_compared) begin
      note($sformatf("  fields that differ: lane or contact %0d, class %0d, intercept %0d (at most %0d LSB), slope %0d (at most %0d LSB), count %0d, quality %0d",
                     field_differs[0], field_differs[1], field_differs[2], intercept_worst, field_differs[3],
                     slope_worst, field_differs[4], field_differs[5]));
    end
  endfunction

  task automatic run_phase(int phase);
    begin_phase(phase);
    stream_phase(phase);
    finish_phase(phase);
  endtask

  // Processes still running in a fork. Every fork ends in join_none and a wait on one of these counts: with
  // coverage on, the simulator can split a long initial block between a fork's set-up and its join.
  int outer_running = 0;
  int inner_running = 0;

  // Resets, asserted at a falling edge so that the pins change between sampling edges
  task automatic core_reset_pulse(int cycles, int next_phase);
    @(negedge clk);
    core_reset_pulse_now(cycles, next_phase);
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int next_phase);
    @(negedge reg_clk);
    inner_running = 2;
    fork
      begin
        core_reset_pulse_now(CORE_RESET_CYCLES, next_phase);
        inner_running--;
      end
      begin
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        inner_running--;
      end
    join_none
    wait (inner_running == 0);
  endtask

  // Core reset from now, switching to the next phase in its last cycle so that the first beat waits at the port
  task automatic core_reset_pulse_now(int cycles, int next_phase);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (cycles - 1) @(negedge clk);
    shadow_core_reset();
    if (next_phase >= 0) begin
      report_model(current_phase);
      open_expectations(next_phase);
      set_stream(phase_word(next_phase, P_BEAT_START), phase_word(next_phase, P_BEAT_COUNT));
    end else begin
      set_stream(0, 0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    first_beat_pending = 1'b1;
    last_progress = cycle;
  endtask

  task automatic initial_reset();
    note($sformatf("reset: rst_n for %0d cycles of clk, reg_rst_n for %0d cycles of reg_clk", CORE_RESET_CYCLES,
                   REG_RESET_CYCLES));
    outer_running = 2;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        shadow_core_reset();
        rst_n = 1'b1;
        protocol_armed = 1'b1;
        first_beat_pending = 1'b1;
        outer_running--;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_armed = 1'b1;
        outer_running--;
      end
    join_none
    wait (outer_running == 0);
    wait_sample_ready();
    check(sample_ready === 1'b1, "sample_ready never rose after the first reset");
  endtask

  // Register values after reset
  task automatic check_reset_values();
    note("check: thresholds hold their reset values");
    reg_expect(ADDR_SLOPE_FAST, RESET_SLOPE_FAST, "SLOPE_FAST");
    reg_expect(ADDR_SLOPE_SLOW, RESET_SLOPE_SLOW, "SLOPE_SLOW");
    reg_expect(ADDR_AMP_MIN, RESET_AMP_MIN, "AMP_MIN");
    reg_expect(ADDR_MIN_COUNT, RESET_MIN_COUNT, "MIN_COUNT");
  endtask

  task automatic check_counters_zero();
    note("check: class counters and lane counters read 0");
    for (int category = 0; category < 4; category++) begin
      reg_expect(ADDR_CLASS_COUNT + 16'(category), 32'h0, $sformatf("CLASS_COUNT%0d", category));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LANE_DROPPED), 32'h0, $sformatf("lane %0d DROPPED", lane));
      reg_expect(lane_address(lane, LANE_FITS), 32'h0, $sformatf("lane %0d FITS", lane));
    end
  endtask

  task automatic wait_idle_status();
    logic [31:0] status;
    logic [31:0] conditioner;
    int waited;
    waited = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      reg_read_word(ADDR_COND_STATUS, conditioner);
      waited++;
    end while ((!status[0] || !conditioner[0]) && waited < 50);
    note($sformatf("check: stream stopped, STATUS %08h and COND_STATUS %08h show no beat waiting", status,
                   conditioner));
    check(status[0] && conditioner[0], "STATUS bit 0 or COND_STATUS bit 0 stays clear with the stream stopped");
  endtask

  // Runs

  task automatic run_workload();
    longint first;
    longint last;
    int beat_start;
    valid_gap_percent = 0;
    ready_mode = READY_ALWAYS;

    // Interleaved pulse frames, frames 0 to 31
    begin_phase(0);
    beat_start = phase_word(0, P_BEAT_START);
    note("check: sustained stream with interleaved pulse frames, every record against the model");
    stream_phase(0);

    // Read table entries beside the first field only. A read holds a beat at the table read for one cycle, so the
    // reads stop two frames ahead of the measured field.
    note("check: table and ID reads beside the stream in frames 0 to 13");
    start_background();
    while (stream_next < beat_start + 14 * CONTACTS) begin
      @(negedge clk);
    end
    stop_background();
    wait_stream();
    first = accept_cycle[beat_start + 16 * CONTACTS];
    last = accept_cycle[beat_start + 32 * CONTACTS - 1];
    $display("FIGURE field_cycles %0d", last - first + 1);
    $display("FIGURE field_start_ns %0d", longint'(accept_time[beat_start + 16 * CONTACTS]));
    $display("FIGURE field_end_ns %0d", longint'(accept_time[beat_start + 32 * CONTACTS - 1]));
    note($sformatf("check: frames 16 to 31 took %0d cycles, bound 8200", last - first + 1));
    check(last - first + 1 <= 8200, $sformatf("field_cycles %0d is above 8200", last - first + 1));
    finish_phase(0);
    wait_idle_status();

    // Every contact pulsed in frame 0
    begin_phase(1);
    note("check: aligned field, every record against the model");
    stream_phase(1);
    wait_stream();
    beat_start = phase_word(1, P_BEAT_START);
    first = accept_cycle[beat_start];
    last = accept_cycle[beat_start + 16 * CONTACTS - 1];
    $display("FIGURE aligned_field_cycles %0d", last - first + 1);
    finish_phase(1);
  endtask

  task automatic run_hazard();
    valid_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;
    note("check: lane 0 repeats one contact back to back, then lanes of 3, 4, 11 and 23 contacts repeat inside the in-flight window");
    run_phase(0);
  endtask

  task automatic run_backpressure();
    int waited;
    int first;

    // Long stretches of result_ready low
    valid_gap_percent = 5;
    ready_mode = READY_STRETCH;
    note("check: aligned field with result_ready low for 150 to 600 cycles at a time, every record once");
    run_phase(0);

    // result_ready held low until the stream stops
    ready_mode = READY_HOLD;
    valid_gap_percent = 0;
    begin_phase(1);
    first = beats_accepted;
    stream_phase(1);
    waited = 0;
    while (!stream_done() && waited < 1000) begin
      @(negedge clk);
      waited = sample_ready ? 0 : waited + 1;
    end
    note($sformatf("check: stream stopped after %0d beats with result_ready held low", beats_accepted - first));
    check(!stream_done(), "the stream never stopped with result_ready held low");
    check(result_valid === 1'b1, "result_valid is low with records waiting");
    wait_cycles(2000);
    ready_mode = READY_STRETCH;
    finish_phase(1);

    // Lane 0 fills what the top holds, then the stream runs on with no closing sample
    ready_mode = READY_HOLD;
    begin_phase(2);
    note("check: result_ready held low while lane 0 closes as many fits as the top holds, then beats that close none");
    stream_phase(2);
    waited = 0;
    while (!stream_done() && waited < 1000) begin
      @(negedge clk);
      waited = sample_ready ? 0 : waited + 1;
    end
    note($sformatf("check: %0d of %0d beats taken, %0d records waiting", last_accepted + 1 - phase_word(2, P_BEAT_START),
                   phase_word(2, P_BEAT_COUNT), records_left()));
    check(stream_done(), "the stream stopped with result_ready held low, though no closing sample was left to wait");
    check(result_valid === 1'b1, "result_valid is low with records waiting");
    ready_mode = READY_ALWAYS;
    finish_phase(2);
  endtask

  // Table write that meets a waiting beat, under back-pressure
  task automatic probe_waiting_beat(int phase);
    logic [31:0] status;
    logic [31:0] conditioner;
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    logic [47:0] slot;
    logic [63:0] record;
    int waited;
    int contact;
    int frame;
    int alternate;
    int found;
    bit waiting;
    bit weighted;

    ready_mode = READY_HOLD;
    valid_gap_percent = 0;
    begin_phase(phase);
    stream_phase(phase);
    waited = 0;
    while (!stream_done() && waited < 400) begin
      @(negedge clk);
      waited = sample_ready ? 0 : waited + 1;
    end
    check(!stream_done(), "the stream never stopped with result_ready held low");
    slot = beats[last_accepted][47:0];
    contact = contact_of(slot[9:0]);
    frame = int'(slot[13:10]);
    note($sformatf("stream stopped; last beat accepted is %0d (frame %0d, lane 0 contact %0d)",
                   last_accepted - phase_word(phase, P_BEAT_START), frame, contact));
    check(frame >= 14, "the stream stopped before frame 14");

    // Status with the stream stopped by back-pressure
    reg_read_word(ADDR_STATUS, status);
    reg_read_word(ADDR_COND_STATUS, conditioner);
    waiting = !status[0] || !conditioner[0];
    note($sformatf("check: STATUS %08h and COND_STATUS %08h show a beat waiting ahead of the table read", status,
                   conditioner));
    check(waiting, "no beat waits ahead of the table read, so the ordering rule cannot be checked");

    // Rewrite the waiting beat's entry so that its sample is clamped
    old_entry = table_shadow[contact];
    new_entry = {old_entry[31:16], 16'hFFFF};
    note($sformatf("check: write lane 0 contact %0d entry %08h while its beat waits, then release result_ready",
                   contact, new_entry));
    write_entry(0, contact, new_entry);
    reg_expect(table_address(0, contact), new_entry, "waiting beat's entry");
    reg_expect(table_address(0, contact ^ 1), table_shadow[contact ^ 1], "its neighbour");

    // The waiting sample sees the new entry: take the model's record for that case
    if (waiting && frame >= 14) begin
      alternate = (frame == 14 ? 0 : int'(info[4]) / 2) + contact;
      found = 0;
      for (int index = expect_next[0]; index < expect_end[0]; index++) begin
        record = expected[index];
        if (int'(record[9:0]) == contact) begin
          expected[index] = alternates[alternate];
          found++;
        end
      end
      check(found == 1, $sformatf("lane 0 contact %0d has %0d records left in the model's list", contact, found));
      weighted = slot[47:32] > old_entry[15:0];
      if (weighted && frame == 14) begin
        fit_weighted[contact]--;
      end else if (weighted) begin
        for (int index = closed_head[0]; index < closed_tail[0]; index++) begin
          if (closed_contact[0][index % SHADOW_DEPTH] == contact) begin
            closed_count[0][index % SHADOW_DEPTH]--;
          end
        end
      end
    end
    ready_mode = READY_ALWAYS;
    finish_phase(phase);
    wait_idle_status();

    // Put the entry back
    write_entry(0, contact, old_entry);
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    logic [15:0] unmapped [8];
    note("check: ID, PARAMS, STATUS and COND_STATUS after reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PARAMS, CONTACTS, "PARAMS");
    reg_read_word(ADDR_STATUS, data);
    check(data == 32'h1, $sformatf("STATUS reads %08h after the sweep, expected 00000001", data));
    reg_expect(ADDR_COND_STATUS, 32'h3, "COND_STATUS");
    check_reset_values();
    check_counters_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LANE_STATUS), 32'h2, $sformatf("lane %0d LANE_STATUS", lane));
      reg_expect(lane_address(lane, LANE_CONTROL), 32'h0, $sformatf("lane %0d CONTROL", lane));
    end

    // Unmapped addresses read 0 and writes to them change nothing
    unmapped[0] = 16'h0003;
    unmapped[1] = 16'h000C;
    unmapped[2] = 16'h0FFF;
    unmapped[3] = 16'h2004;
    unmapped[4] = 16'h23FF;
    unmapped[5] = 16'h2400;
    unmapped[6] = 16'h3001;
    unmapped[7] = 16'hFFFF;
    note("check: unmapped addresses read 0, and writes to them and to ID change nothing");
    for (int index = 0; index < 8; index++) begin
      reg_write_word(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_PARAMS, 32'h0);
    reg_expect(ADDR_PARAMS, CONTACTS, "PARAMS after a write");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_write_word(ADDR_COND_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_COND_STATUS, 32'h3, "COND_STATUS after a write");
    check_reset_values();

    // Thresholds hold their field of what is written, and the bits outside it read 0
    note("check: thresholds read back their field of what was written, and 0 outside it");
    reg_write_word(ADDR_SLOPE_FAST, 32'hFFFF_8001);
    reg_write_word(ADDR_SLOPE_SLOW, 32'hA5A5_7FFE);
    reg_write_word(ADDR_AMP_MIN, 32'h8000_0001);
    reg_write_word(ADDR_MIN_COUNT, 32'hFFFF_FFF0);
    reg_expect(ADDR_SLOPE_FAST, 32'h0000_8001, "SLOPE_FAST");
    reg_expect(ADDR_SLOPE_SLOW, 32'h0000_7FFE, "SLOPE_SLOW");
    reg_expect(ADDR_AMP_MIN, 32'h0000_0001, "AMP_MIN");
    reg_expect(ADDR_MIN_COUNT, 32'h0000_0010, "MIN_COUNT");
    reg_write_word(ADDR_SLOPE_FAST, RESET_SLOPE_FAST);
    reg_write_word(ADDR_SLOPE_SLOW, RESET_SLOPE_SLOW);
    reg_write_word(ADDR_AMP_MIN, RESET_AMP_MIN);
    reg_write_word(ADDR_MIN_COUNT, RESET_MIN_COUNT);
    check_reset_values();

    // Table addresses ignore the contact bit above the lane's range
    note("check: a table address with contact bit 9 set reaches the same entry");
    reg_write_word(table_address(2, 200 + CONTACTS), 32'hA5C3_0F11);
    reg_expect(table_address(2, 200), 32'hA5C3_0F11, "entry written through its alias");
    reg_write_word(table_address(2, 201), 32'h3C5A_F022);
    reg_expect(table_address(2, 201 + CONTACTS), 32'h3C5A_F022, "entry read through its alias");
    reg_expect(table_address(2, 200), 32'hA5C3_0F11, "neighbour of the aliased write");
  endtask

  task automatic run_registers();
    valid_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    hold_limit = 5;
    check_register_map();
    hold_limit = 3;

    // Table accesses while the even contacts stream, slowed so that the two overlap
    begin_phase(0);
    valid_gap_percent = 75;
    stream_phase(0);
    finish_phase(0);
    valid_gap_percent = 10;
    note("check: odd contacts stream with the entries written beside the stream, other thresholds");
    run_phase(1);
    note("check: table write under back-pressure reaches the beat waiting ahead of the table read");
    probe_waiting_beat(2);
  endtask

  task automatic run_plain(string what);
    valid_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    note($sformatf("check: %s, every record against the model", what));
    for (int phase = 0; phase < int'(info[0]); phase++) begin
      run_phase(phase);
    end
  endtask

  task automatic run_first_field();
    valid_gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;
    note("check: from reset with spread pulse frames, no record before index 0, DROPPED against the model");
    run_phase(0);
    note("check: new contacts after a CONTROL clear, started inside a field, no record mixes the two");
    run_phase(1);
  endtask

  task automatic run_reset_idle();
    int waited;
    int seen;
    valid_gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    note("check: records under other thresholds, counters kept");
    run_phase(0);

    // Reset with no traffic
    wait_cycles(64);
    note("reset: rst_n alone for 8 cycles with the stream stopped and every record taken");
    core_reset_pulse(CORE_RESET_CYCLES, -1);
    wait_sample_ready();
    note("check: no record leaves for 500 cycles after the reset");
    seen = records_taken;
    for (waited = 0; waited < 500; waited++) begin
      @(negedge clk);
      if (result_valid === 1'b1) begin
        fail("result_valid rose after a reset with traffic stopped");
        break;
      end
    end
    check(records_taken == seen, "a stale record was taken after the reset");
    check_counters_zero();
    check_reset_values();

    // Closing samples find every fit empty, then two fields
    note("check: index-15 samples after the reset are dropped, and the first records are correct");
    begin_phase(1);
    stream_phase(1);
    finish_phase(1);
  endtask

  // Sweep a core reset over each clk cycle of a register transfer
  task automatic sweep_core_reset();
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] value;
    logic [31:0] previous;
    int contact;
    int length;
    int index;
    bit done;
    bit strict;
    realtime ack_after;

    // Length of an undisturbed transfer in clk cycles
    reg_transfer(1'b1, table_address(1, 300), table_shadow[CONTACTS + 300], data, done);
    length = int'((ack_fall_time - request_time) / clk_period_ns) + 2;
    note($sformatf("check: core reset swept over %0d clk cycles of a register transfer, a table write at each and the other kinds in turn", length));

    index = 0;
    for (int offset = 0; offset <= length; offset++) begin
      for (int kind = 0; kind <= KIND_ID_READ; kind++) begin

        // Take the table write at every offset and the other kinds in turn, to keep the run short
        if (kind != KIND_TABLE_WRITE && kind != 1 + offset % 3) begin
          continue;
        end
        contact = 300 + (index & 1);
        index++;
        if (kind == KIND_THRESHOLD_READ) begin
          previous = 32'h0000_C000 | 32'(offset);
          reg_write_word(ADDR_SLOPE_FAST, previous);
        end
        case (kind)
          KIND_TABLE_WRITE: value = {4'h5, 12'(offset), 16'(index)};
          KIND_THRESHOLD_WRITE: value = 32'h0000_8000 | 32'(offset << 4);
          default: value = '0;
        endcase
        outer_running = 2;
        fork
          begin
            case (kind)
              KIND_TABLE_WRITE: reg_transfer(1'b1, table_address(1, contact), value, data, done);
              KIND_THRESHOLD_WRITE: reg_transfer(1'b1, ADDR_SLOPE_FAST, value, data, done);
              KIND_THRESHOLD_READ: reg_transfer(1'b0, ADDR_SLOPE_FAST, '0, data, done);
              default: reg_transfer(1'b0, ADDR_ID, '0, data, done);
            endcase
            outer_running--;
          end
          begin
            do begin
              @(negedge clk);
            end while (reg_req !== 1'b1);
            repeat (offset) @(negedge clk);
            core_reset_pulse_now(CORE_RESET_CYCLES, -1);
            outer_running--;
          end
        join_none
        wait (outer_running == 0);
        check(done, $sformatf("offset %0d kind %0d: the transfer caught by the core reset never finished", offset,
                              kind));
        wait_sample_ready();

        // An acknowledge more than four reg_clk cycles after the reset fell comes from a service after it
        ack_after = ack_rise_time - core_fall_time;
        strict = ack_after > 4 * reg_period_ns;
        case (kind)
          KIND_TABLE_WRITE: begin
            reg_read_word(table_address(1, contact), data);
            reg_read_word(table_address(1, contact ^ 1), other);
            check(data == value, $sformatf("offset %0d: table write caught by the core reset left %08h, not %08h",
                                           offset, data, value));
            check(other == table_shadow[CONTACTS + (contact ^ 1)],
                  $sformatf("offset %0d: the neighbour entry changed to %08h", offset, other));
            table_shadow[CONTACTS + contact] = value;
          end
          KIND_THRESHOLD_WRITE: begin
            reg_read_word(ADDR_SLOPE_FAST, data);
            if (ack_fall_time < core_fall_time) begin
              check(data == RESET_SLOPE_FAST,
                    $sformatf("offset %0d: SLOPE_FAST %08h after a write done before the reset", offset, data));
            end else if (strict) begin
              check(data == value, $sformatf("offset %0d: write served after the reset left SLOPE_FAST %08h",
                                             offset, data));
            end else begin
              check(data == value || data == RESET_SLOPE_FAST,
                    $sformatf("offset %0d: SLOPE_FAST reads %08h after a write caught by the reset", offset, data));
            end
          end
          KIND_THRESHOLD_READ: begin
            if (strict) begin
              check(data == RESET_SLOPE_FAST,
                    $sformatf("offset %0d: read served after the reset returned %08h", offset, data));
            end else begin
              check(data == previous || data == RESET_SLOPE_FAST,
                    $sformatf("offset %0d: read caught by the reset returned %08h", offset, data));
            end
          end
          default: begin
            check(data == ID_VALUE, $sformatf("offset %0d: ID read caught by the reset returned %08h", offset, data));
          end
        endcase
      end
    end
  endtask

  // Sweep a register-port reset, alone or with the core reset, over each reg_clk cycle of a transfer
  task automatic sweep_reg_reset(bit with_core, int slot, int contact_base);
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] value;
    logic [31:0] old_entry;
    logic [31:0] old_threshold;
    int contact;
    int length;
    int index;
    bit done;

    reg_transfer(1'b0, ADDR_ID, '0, data, done);
    length = int'((ack_fall_time - request_time) / reg_period_ns) + 2;
    note($sformatf("check: %s swept over %0d reg_clk cycles of a register transfer",
                   with_core ? "both resets" : "reg_rst_n", length));
    reg_read_word(ADDR_SLOPE_FAST, old_threshold);
    index = 0;
    for (int offset = 0; offset <= length; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        contact = contact_base + (index & 1);
        index++;
        old_entry = table_shadow[slot * CONTACTS + contact];
        case (kind)
          KIND_TABLE_WRITE: value = {4'h6, 12'(offset), 16'(index)};
          KIND_THRESHOLD_WRITE: value = 32'h0000_8000 | 32'(offset << 4) | 32'(kind);
          default: value = '0;
        endcase
        outer_running = 2;
        fork
          begin
            case (kind)
              KIND_TABLE_WRITE: reg_transfer(1'b1, table_address(slot, contact), value, data, done);
              KIND_THRESHOLD_WRITE: reg_transfer(1'b1, ADDR_SLOPE_FAST, value, data, done);
              default: reg_transfer(1'b0, ADDR_ID, '0, data, done);
            endcase
            outer_running--;
          end
          begin
            do begin
              @(posedge reg_clk);
            end while (reg_req !== 1'b1);
            repeat (offset) @(posedge reg_clk);
            if (with_core) begin
              both_reset_pulse(-1);
            end else begin
              reg_reset_pulse(REG_RESET_CYCLES);
            end
            outer_running--;
          end
        join_none
        wait (outer_running == 0);

        // Access in the first cycle after the reset ends
        reg_start_now = 1'b1;
        reg_read_word(ADDR_ID, data);
        check(data == ID_VALUE, $sformatf("offset %0d: first read after the reset returned %08h", offset, data));
        if (with_core) begin
          wait_sample_ready();
        end
        case (kind)
          KIND_TABLE_WRITE: begin
            reg_read_word(table_address(slot, contact), data);
            reg_read_word(table_address(slot, contact ^ 1), other);
            check(data == value || data == old_entry,
                  $sformatf("offset %0d: entry reads %08h after a write caught by the reset", offset, data));
            check(other == table_shadow[slot * CONTACTS + (contact ^ 1)],
                  $sformatf("offset %0d: the neighbour entry changed to %08h", offset, other));
            table_shadow[slot * CONTACTS + contact] = data;
          end
          KIND_THRESHOLD_WRITE: begin
            reg_read_word(ADDR_SLOPE_FAST, data);
            if (with_core) begin
              check(data == value || data == RESET_SLOPE_FAST,
                    $sformatf("offset %0d: SLOPE_FAST reads %08h after both resets", offset, data));
            end else begin
              check(data == value || data == old_threshold,
                    $sformatf("offset %0d: SLOPE_FAST reads %08h after a write caught by the reset", offset, data));
            end
            old_threshold = data;
            shadow_slope_fast = data[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  task automatic wait_beats(int count);
    while (beats_accepted < count) begin
      @(negedge clk);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    bit done;
    bit acked_in_reset;
    int reset_after;
    valid_gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // rst_n alone in mid-traffic, with register reads running through it
    begin_phase(0);
    start_background();
    stream_phase(0);
    reset_after = beats_accepted + 150 + random_below(450);
    wait_beats(reset_after);
    note($sformatf("reset: rst_n alone for 8 cycles after %0d beats, records so far checked as a prefix",
                   reset_after));
    core_reset_pulse(CORE_RESET_CYCLES, 1);
    note($sformatf("check: %0d records before the reset were checked as a prefix of the model's", records_matched(0)));
    note("check: the next phase's first beat waits at the port from the first cycle after the reset");
    stop_background();
    finish_phase(1);

    // A request raised while the core is in reset waits for the reset to end
    note("check: a request raised in a 40-cycle core reset is served only after it");
    outer_running = 2;
    fork
      begin
        core_reset_pulse(40, -1);
        outer_running--;
      end
      begin
        wait_cycles(RESET_ENTRY_CYCLES + 2);
        inner_running = 2;
        fork
          begin
            reg_transfer(1'b0, ADDR_ID, '0, data, done);
            inner_running--;
          end
          begin
            acked_in_reset = 1'b0;
            while (!rst_n) begin
              @(posedge clk);
              acked_in_reset = acked_in_reset || reg_ack === 1'b1;
            end
            inner_running--;
          end
        join_none
        wait (inner_running == 0);
        outer_running--;
      end
    join_none
    wait (outer_running == 0);
    check(!acked_in_reset, "reg_ack rose while the core was in reset");
    check(done && data == ID_VALUE, $sformatf("read of ID across the core reset returned %08h", data));

    // Access in the first cycle after the reset ends
    note("check: a read raised in the first reg_clk cycle after rst_n rises");
    core_reset_pulse(CORE_RESET_CYCLES, -1);
    reg_start_now = 1'b1;
    reg_expect(ADDR_SLOPE_SLOW, RESET_SLOPE_SLOW, "SLOPE_SLOW right after the reset");
    wait_sample_ready();
    sweep_core_reset();

    // Clean restart after the sweep
    note("reset: rst_n alone with the stream stopped, then a clean stream");
    core_reset_pulse(CORE_RESET_CYCLES, -1);
    wait_sample_ready();
    run_phase(2);
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    bit done;
    int reset_after;
    valid_gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // reg_rst_n alone in mid-traffic, with a request raised inside it
    begin_phase(0);
    start_background();
    stream_phase(0);
    reset_after = beats_accepted + 150 + random_below(300);
    wait_beats(reset_after);
    stop_background();
    note($sformatf("reset: reg_rst_n alone for 4 cycles after %0d beats, a write of SLOPE_SLOW raised inside it",
                   beats_accepted));

    // Raise the write a quarter cycle into the reset, before the port's own synchronizer has acted, and hold it
    // past the third edge. The port may still take it, but the core must start no access while reg_rst_n is low.
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(reg_period_ns / 4.0);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_SLOPE_SLOW;
    reg_wdata = 32'h0000_8001;
    repeat (REG_RESET_CYCLES - 1) @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_start_now = 1'b1;
    note("check: a read of ID raised in the first reg_clk cycle after the reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID right after the register-port reset");
    reg_expect(ADDR_SLOPE_SLOW, RESET_SLOPE_SLOW, "SLOPE_SLOW after a write raised in reset");
    start_background();
    note("check: the stream and every record are unaffected by the register-port reset");
    wait_stream();
    stop_background();
    finish_phase(0);

    // Sweep beside the next phase's stream
    begin_phase(1);
    stream_phase(1);
    sweep_reg_reset(1'b0, 1, 300);
    finish_phase(1);
    reg_write_word(ADDR_SLOPE_FAST, RESET_SLOPE_FAST);
    shadow_slope_fast = RESET_SLOPE_FAST[15:0];

    note("reset: rst_n alone with the stream stopped, then a clean stream");
    core_reset_pulse(CORE_RESET_CYCLES, -1);
    wait_sample_ready();
    run_phase(2);
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    int reset_after;
    logic [47:0] write;
    valid_gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;

    // Both resets together in mid-traffic
    begin_phase(0);
    start_background();
    stream_phase(0);
    reset_after = beats_accepted + 150 + random_below(450);
    wait_beats(reset_after);
    background_on = 1'b0;
    note($sformatf("reset: rst_n for 8 clk cycles and reg_rst_n for 4 reg_clk cycles together after %0d beats",
                   reset_after));
    both_reset_pulse(1);
    stop_background();
    note("check: a read of ID raised in the first reg_clk cycle after reg_rst_n rises");
    reg_start_now = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID right after both resets");
    check_reset_values();
    note("check: the contact tables keep their entries through both resets");
    for (int index = 0; index < int'(info[2]); index += 7) begin
      write = table_writes[index];
      reg_expect(write[47:32], table_shadow[entry_of(write[47:32])], "table entry");
    end
    finish_phase(1);

    sweep_reg_reset(1'b1, 2, 302);

    note("reset: rst_n alone with the stream stopped, then a clean stream");
    core_reset_pulse(CORE_RESET_CYCLES, -1);
    wait_sample_ready();
    run_phase(2);
  endtask

  // Change of the imaged contacts, with the stream stopped: STATUS bit 0, then COND_STATUS bit 1, then LANE_STATUS
  // bit 1 of each lane, each read started after the one before it returned, then CONTROL of every lane. With
  // release_polls above 0 and result_ready held low, result_ready is released after that many reads have found a
  // level still holding samples.
  localparam int CHANGE_POLL_LIMIT = 200;
  int change_waits = 0;
  int held_polls = 0;

  task automatic wait_status_bit(logic [15:0] address, int position, string name, int release_polls);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read_word(address, data);
      polls++;
      if (!data[position]) begin
        change_waits++;
        if (ready_mode == READY_HOLD) begin
          held_polls++;
          if (held_polls == release_polls) begin
            note($sformatf("release result_ready after %0d reads with samples waiting", held_polls));
            ready_mode = READY_ALWAYS;
          end
        end
      end
    end while (!data[position] && polls < CHANGE_POLL_LIMIT);
    note($sformatf("check: %s reads %08h after %0d reads, bit %0d must be set", name, data, polls, position));
    check(data[position], $sformatf("%s bit %0d still reads 0 after %0d reads with the stream stopped", name,
                                    position, polls));
  endtask

  task automatic change_contacts(int release_polls);
    logic [31:0] data;
    int waited;
    change_waits = 0;
    held_polls = 0;

    // Poll with reg_clk at 2 ns, so that CONTROL follows the last read closely and a status bit that reads 1 too
    // early leaves a sample waiting behind the clear
    reg_half = SWEEP_CHECK_PERIOD_NS / 2.0;
    note("change of contacts: wait for STATUS bit 0, COND_STATUS bit 1 and each LANE_STATUS bit 1 in turn");
    wait_status_bit(ADDR_STATUS, 0, "STATUS", release_polls);
    wait_status_bit(ADDR_COND_STATUS, 1, "COND_STATUS", release_polls);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_status_bit(lane_address(lane, LANE_STATUS), 1, $sformatf("lane %0d LANE_STATUS", lane), release_polls);
    end
    if (release_polls > 0) begin
      check(ready_mode != READY_HOLD, "the wait ended while result_ready was held low");
    end

    // Clear every lane's fits and wait for the sweep
    note("change of contacts: CONTROL of every lane, then STATUS until bit 1 clears");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write_word(lane_address(lane, LANE_CONTROL), 32'h1);
    end
    shadow_clear_fits();
    waited = 0;
    do begin
      reg_read_word(ADDR_STATUS, data);
      waited++;
    end while (data[1] && waited < 100);
    check(!data[1], "STATUS bit 1 stays set after the CONTROL writes");
    reg_half = reg_period_ns / 2.0;
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_contact_change();
    logic [31:0] data;
    valid_gap_percent = 0;
    ready_mode = READY_ALWAYS;

    // Lane 0 still works through one contact's repeats, and an old contact's index-0 sample waits behind them
    note("check: change of contacts while lane 0 holds a backlog that ends in an old contact's index-0 sample");
    begin_phase(0);
    stream_phase(0);
    wait_stream();
    change_contacts(0);
    check(change_waits > 0, "no level held a sample when the wait started, so the wait went unchecked");
    finish_phase(0);
    note("check: the new contact's samples find no open fit, are dropped and give no record");
    run_phase(1);

    // Every lane waits for a result credit, with an old contact's index-0 sample behind the stalled one
    note("check: change of contacts while result_ready is held low and every lane holds samples");
    ready_mode = READY_HOLD;
    begin_phase(2);
    stream_phase(2);
    wait_stream();
    wait_cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read_word(lane_address(lane, LANE_STATUS), data);
      note($sformatf("check: lane %0d LANE_STATUS reads %08h with result_ready held low", lane, data));
      check(!data[1], $sformatf("lane %0d LANE_STATUS bit 1 reads 1 with samples waiting for a result credit", lane));
    end
    change_contacts(3);
    check(held_polls >= 3, "result_ready was released only after the wait ended");
    finish_phase(2);
    note("check: the new contact's samples find no open fit in any lane, no record");
    run_phase(3);
  endtask

  task automatic run_size();
    valid_gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    note($sformatf("check: PARAMS reads %0d", CONTACTS));
    reg_expect(ADDR_PARAMS, CONTACTS, "PARAMS");
    note("check: table entries whose addresses differ in the top contact bit, and in a bit above the range");
    run_phase(0);
    note("check: one contact in every slot, fitted with its own entry");
    run_phase(1);
    note("check: two contacts that the top contact bit tells apart, and one sent with an ignored bit set");
    run_phase(2);
    note("check: a field of contacts spread over the lane's range");
    run_phase(3);
  endtask

  // Give each run its own process, which Verilator builds as one function with every task that it calls inlined.
  // A single function of all runs took the C++ compiler half an hour.
  typedef enum {
    NONE, WORKLOAD, HAZARD, BACKPRESSURE, REGISTERS, CLAMP, PHASE, FIRST_FIELD, RESET_IDLE, RESET_CORE, RESET_REG,
    RESET_BOTH, CONTACT_CHANGE, SIZE_256, SIZE_1024
  } run_t;
  run_t started = NONE;

  // Main sequence
  initial begin : main
    realtime offset;
    run_t run;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    reg_half = reg_period_ns / 2.0;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_word());
    offset = (random_below(1000) / 1000.0) * reg_period_ns;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns (%0.3f ns while tables load)", test_name,
                   seed, clk_period_ns, reg_period_ns, load_period_ns));
    fork
      drive_clk();
      drive_reg_clk(offset);
    join_none

    load_case();
    initial_reset();
    run = run.first();
    repeat (run.num()) begin
      if (run.name() == test_name.toupper()) begin
        started = run;
      end
      run = run.next();
    end
    if (started == NONE) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
  end

  initial begin wait (started == WORKLOAD); run_workload(); finish_run(); end
  initial begin wait (started == HAZARD); run_hazard(); finish_run(); end
  initial begin wait (started == BACKPRESSURE); run_backpressure(); finish_run(); end
  initial begin wait (started == REGISTERS); run_registers(); finish_run(); end
  initial begin
    wait (started == CLAMP);
    run_plain({"clamped samples, the signal extremes, fits whose first samples are clamped, and fits with a ",
               "repeated first weighted time or samples earlier than it"});
    finish_run();
  end
  initial begin
    wait (started == PHASE);
    run_plain("pulse times later and earlier than the raster time");
    finish_run();
  end
  initial begin wait (started == FIRST_FIELD); run_first_field(); finish_run(); end
  initial begin wait (started == RESET_IDLE); run_reset_idle(); finish_run(); end
  initial begin wait (started == RESET_CORE); run_reset_core(); finish_run(); end
  initial begin wait (started == RESET_REG); run_reset_reg(); finish_run(); end
  initial begin wait (started == RESET_BOTH); run_reset_both(); finish_run(); end
  initial begin wait (started == CONTACT_CHANGE); run_contact_change(); finish_run(); end
  initial begin wait (started == SIZE_256 || started == SIZE_1024); run_size(); finish_run(); end

endmodule
