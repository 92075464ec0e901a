// Top unit testbench

`timescale 1ns / 1ps

module cda_top_tb;

  localparam int LANES = 4;
  localparam int PHASE_FITS = 600;
  localparam int FITS = 2 * PHASE_FITS;
  localparam real CLK_PERIOD = 0.941;
  localparam real REG_PERIOD = 10.0;
  localparam int SWEEP_CYCLES = 136;
  localparam logic [31:0] ID_VALUE = 32'h0CDA_0001;
  localparam logic [31:0] RESET_SLOPE_FAST = 32'h0000_F000;
  localparam logic [31:0] RESET_SLOPE_SLOW = 32'h0000_FE00;
  localparam logic [31:0] RESET_AMP_MIN = 32'h0000_EC00;
  localparam logic [31:0] RESET_MIN_COUNT = 32'h0000_0008;

  // Ready patterns of the result receiver
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_ready;
  logic [191:0] sample_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_enable = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  cda_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data (sample_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data (result_data),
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

  // Clocks, with the register clock at an odd phase
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("%10.3f ns  ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%10.3f ns  %s", $realtime, message);
  endfunction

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

  // Expected records from the model
  logic [63:0] expected [LANES * FITS];
  logic [31:0] programmed [4];
  string       vectors;

  task automatic load_vectors();
    logic [63:0] lane_records [FITS];
    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors directory");
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_records = '{default: 'x};
      $readmemh($sformatf("%s/expected_lane%0d.hex", vectors, lane), lane_records);
      for (int index = 0; index < FITS; index++) begin
        expected[lane * FITS + index] = lane_records[index];
        if ($isunknown(lane_records[index])) begin
          fail($sformatf("expected_lane%0d.hex is short at %0d", lane, index));
          $finish;
        end
      end
    end
    $readmemh({vectors, "/thresholds.hex"}, programmed);
  endtask

  // Fit release into the lane stubs
  task automatic release_fits(int count);
    dut.u_lane0.fits_released = count;
    dut.u_lane1.fits_released = count;
    dut.u_lane2.fits_released = count;
    dut.u_lane3.fits_released = count;
  endtask

  task automatic set_released(int lane, int count);
    case (lane)
      0: dut.u_lane0.fits_released = count;
      1: dut.u_lane1.fits_released = count;
      2: dut.u_lane2.fits_released = count;
      default: dut.u_lane3.fits_released = count;
    endcase
  endtask

  function automatic int stub_errors();
    return dut.u_conditioner.errors + dut.u_lane0.errors + dut.u_lane1.errors + dut.u_lane2.errors
      + dut.u_lane3.errors;
  endfunction

  function automatic bit lanes_sweeping();
    return dut.u_lane0.sweep_left > 0 || dut.u_lane1.sweep_left > 0 || dut.u_lane2.sweep_left > 0
      || dut.u_lane3.sweep_left > 0;
  endfunction

  // Result receiver and record check
  int          ready_mode = READY_HOLD;
  int          ready_percent = 100;
  int          taken [LANES];
  int          class_seen [4];
  int          records_total = 0;
  int          lane_trace [$];
  bit          held = 1'b0;
  logic [63:0] held_data;
  int          clear_collisions = 0;

  always @(posedge clk) begin
    int lane;
    if (held && !dut.reset && !result_valid) begin
      fail("result_valid fell before the record was taken");
    end
    if (held && !dut.reset && result_valid && result_data !== held_data) begin
      fail($sformatf("result_data changed from %016h to %016h while waiting", held_data, result_data));
    end
    if (armed && result_valid && result_ready) begin
      lane = int'(result_data[11:10]);
      if (taken[lane] >= FITS) begin
        fail($sformatf("lane %0d delivered more records than it sent", lane));
      end else if (result_data !== expected[lane * FITS + taken[lane]]) begin
        fail($sformatf("lane %0d record %0d is %016h, model %016h", lane, taken[lane], result_data,
                       expected[lane * FITS + taken[lane]]));
      end
      taken[lane]++;
      class_seen[result_data[13:12]]++;
      records_total++;
      lane_trace.push_back(lane);
    end
    held = result_valid && !result_ready;
    held_data = result_data;

    // A clear and a record of that class in the same cycle leave 1
    for (int index = 0; index < 4; index++) begin
      if (armed && dut.class_clear[index]) begin
        class_seen[index] = (result_valid && result_ready && result_data[13:12] == 2'(index)) ? 1 : 0;
        clear_collisions += class_seen[index];
      end
    end

    // Forget the old stream once the core reset reaches the top
    if (dut.reset) begin
      taken = '{default: 0};
      class_seen = '{default: 0};
      release_fits(0);
      held = 1'b0;
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: result_ready = 1'b1;
      READY_RANDOM: result_ready = random_below(100) < ready_percent;
      default: result_ready = 1'b0;
    endcase
  end

  // Sample source and the check of beats at the conditioner
  bit            stream_on = 1'b0;
  int            valid_percent = 100;
  logic [191:0]  accepted [$];
  longint        beats_accepted = 0;
  longint        beats_delivered = 0;
  int unsigned   beat_number = 0;
  bit            sample_ready_seen = 1'b0;

  function automatic logic [191:0] make_beat(int unsigned number);
    logic [191:0] beat;
    for (int word = 0; word < 6; word++) begin
      beat[32 * word +: 32] = random_word();
    end
    beat[31:0] = number;
    return beat;
  endfunction

  bit armed = 1'b0;

  always @(posedge clk) begin
    logic [191:0] oldest;
    if (!armed) begin
      accepted.delete();
    end else if (sample_valid && sample_ready) begin
      accepted.push_back(sample_data);
      beats_accepted++;
    end
    if (armed && dut.conditioner_valid) begin
      beats_delivered++;
      if (accepted.size() == 0) begin
        fail("a beat reached the conditioner that was never accepted");
      end else begin
        oldest = accepted.pop_front();
        if (dut.conditioner_data !== oldest) begin
          fail($sformatf("beat %0d reached the conditioner as beat %0d", oldest[31:0],
                         dut.conditioner_data[31:0]));
        end
      end
    end
    if (dut.reset) begin
      accepted.delete();
    end
  end

  // Offer a new beat after each one taken, holding a refused one
  always @(posedge clk) begin
    sample_ready_seen <= sample_ready;
  end

  always @(negedge clk) begin
    if (sample_valid && sample_ready_seen) begin
      beat_number++;
      sample_data = make_beat(beat_number);
    end
    sample_valid = stream_on && (sample_valid && !sample_ready_seen || random_below(100) < valid_percent);
  end


  // Port levels during each reset, and sample_ready after the core reset
  int     core_low_edges = 0;
  int     reg_low_edges = 0;
  bit     awaiting_ready = 1'b0;
  longint release_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      awaiting_ready = 1'b1;
      release_cycle = cycle;
    end else begin
      core_low_edges = 0;
    end
    if (core_low_edges >= 5 && (sample_ready !== 1'b0 || result_valid !== 1'b0)) begin
      fail($sformatf("sample_ready %b, result_valid %b in edge %0d of the core reset", sample_ready,
                     result_valid, core_low_edges));
    end
    if (awaiting_ready && rst_n && sample_ready) begin
      awaiting_ready = 1'b0;
      if (lanes_sweeping()) begin
        fail("sample_ready rose while a lane was still sweeping");
      end
      if (cycle - release_cycle > 4 + SWEEP_CYCLES + 8) begin
        fail($sformatf("sample_ready rose %0d cycles after rst_n", cycle - release_cycle));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    if (reg_low_edges >= 4 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b in edge %0d of the register-port reset", reg_ack, reg_low_edges));
    end
  end

  // Crossing latency in core cycles, from the request level to the acknowledge level
  longint request_rise = 0;
  int     core_latency = 0;
  bit     request_before = 1'b0;
  bit     acknowledge_before = 1'b0;

  always @(posedge clk) begin
    if (dut.request && !request_before) begin
      request_rise = cycle;
    end
    if (dut.u_registers.acknowledge && !acknowledge_before) begin
      core_latency = int'(cycle - request_rise);
    end
    request_before = dut.request;
    acknowledge_before = dut.u_registers.acknowledge;
  end

  // Register transfers, driven on the falling edge of reg_clk
  realtime ack_time;
  int      last_latency;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = 'x;
    @(negedge reg_clk);
    while (!reg_rst_n) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < 500);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %04h", address));
      reg_req = 1'b0;
      return;
    end
    ack_time = $realtime;
    last_latency = waited - 1;
    rdata = reg_rdata;
    done = 1'b1;

    // Hold the request for one more cycle to check that reg_rdata stays
    @(negedge reg_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== rdata) begin
      fail($sformatf("reg_ack or reg_rdata changed while reg_req was high (%04h)", address));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 20);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (unused !== 32'h0) begin
      fail($sformatf("write of %04h reads %08h, not 0", address, unused));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, value));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sample_ready();
    int waited = 0;
    while (!(rst_n && sample_ready && !awaiting_ready) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("sample_ready never rose after the reset");
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_records(int count, int limit);
    int waited = 0;
    while ((taken[0] < count || taken[1] < count || taken[2] < count || taken[3] < count) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("records stopped at %0d %0d %0d %0d of %0d", taken[0], taken[1], taken[2], taken[3], count));
    end
  endtask

  task automatic check_counters(string when);
    for (int index = 0; index < 4; index++) begin
      expect_read(16'(16'h0008 + index), class_seen[index], $sformatf("CLASS_COUNT%0d %s", index, when));
    end
    note($sformatf("check: class counters %0d %0d %0d %0d %s", class_seen[0], class_seen[1], class_seen[2],
                   class_seen[3], when));
  endtask

  // Registers after reset and the cfg fan-out
  task automatic test_registers();
    logic [31:0] data;
    int latency_top;
    int latency_conditioner;
    int latency_lane;
    int latency_status;
    int core_top;
    int core_status;

    note("check: top registers after reset");
    expect_read(16'h0000, ID_VALUE, "ID");
    latency_top = last_latency;
    core_top = core_latency;
    expect_read(16'h0002, 32'd512, "PARAMS");
    expect_read(16'h0004, RESET_SLOPE_FAST, "SLOPE_FAST");
    expect_read(16'h0005, RESET_SLOPE_SLOW, "SLOPE_SLOW");
    expect_read(16'h0006, RESET_AMP_MIN, "AMP_MIN");
    expect_read(16'h0007, RESET_MIN_COUNT, "MIN_COUNT");
    for (int index = 0; index < 4; index++) begin
      expect_read(16'(16'h0008 + index), 32'h0, "CLASS_COUNT");
    end
    expect_read(16'h0001, 32'h1, "STATUS");
    latency_status = last_latency;
    core_status = core_latency;

    note("check: unmapped addresses read 0, read-only registers ignore writes");
    expect_read(16'h0003, 32'h0, "unmapped 0003");
    expect_read(16'h000C, 32'h0, "unmapped 000C");
    expect_read(16'h0FFF, 32'h0, "unmapped 0FFF");
    expect_read(16'h2400, 32'h0, "unmapped 2400");
    expect_read(16'h2FFF, 32'h0, "unmapped 2FFF");
    expect_read(16'h3001, 32'h0, "unmapped 3001");
    expect_read(16'h4000, 32'h0, "unmapped 4000");
    expect_read(16'hFFFF, 32'h0, "unmapped FFFF");
    reg_write_word(16'h0000, 32'h1234_5678);
    reg_write_word(16'h0002, 32'h1234_5678);
    reg_write_word(16'h4000, 32'h1234_5678);
    expect_read(16'h0000, ID_VALUE, "ID after a write");
    expect_read(16'h0002, 32'd512, "PARAMS after a write");

    note("check: threshold registers keep only their own bits");
    reg_write_word(16'h0004, 32'hFFFF_8001);
    reg_write_word(16'h0005, 32'hAAAA_7FFE);
    reg_write_word(16'h0006, 32'h5555_0001);
    reg_write_word(16'h0007, 32'hFFFF_FFF3);
    expect_read(16'h0004, 32'h0000_8001, "SLOPE_FAST");
    expect_read(16'h0005, 32'h0000_7FFE, "SLOPE_SLOW");
    expect_read(16'h0006, 32'h0000_0001, "AMP_MIN");
    expect_read(16'h0007, 32'h0000_0013, "MIN_COUNT");
    reg_write_word(16'h0004, RESET_SLOPE_FAST);
    reg_write_word(16'h0005, RESET_SLOPE_SLOW);
    reg_write_word(16'h0006, RESET_AMP_MIN);
    reg_write_word(16'h0007, RESET_MIN_COUNT);

    note("check: conditioner table and COND_STATUS through cfg");
    reg_write_word(16'h1006, 32'hCAFE_0006);
    latency_conditioner = last_latency;
    reg_write_word(16'h1C07, 32'hCAFE_0C07);
    expect_read(16'h1006, 32'hCAFE_0006, "TABLE 1006");
    expect_read(16'h1C07, 32'hCAFE_0C07, "TABLE 1C07");
    expect_read(16'h1007, 32'hDEAD_0007, "TABLE 1007");
    expect_read(16'h3000, 32'h1, "COND_STATUS");

    note("check: each lane gets only its own addresses");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write_word(16'(16'h2010 + 256 * lane), 32'h5A00_0000 + lane);
    end
    latency_lane = last_latency;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(16'(16'h2010 + 256 * lane), 32'h5A00_0000 + lane, $sformatf("lane %0d scratch", lane));
      expect_read(16'(16'h2011 + 256 * lane), 32'hA000_0000 | (lane << 16) | (16'h2011 + 256 * lane),
                  $sformatf("lane %0d identity", lane));
      expect_read(16'(16'h2000 + 256 * lane), 32'h0, $sformatf("lane %0d LANE_STATUS", lane));
    end

    note("check: STATUS bit 1 follows a sweep started by CONTROL");
    reg_write_word(16'h2301, 32'h1);
    reg_read(16'h0001, data);
    if (data !== 32'h3) begin
      fail($sformatf("STATUS reads %08h during the lane 3 sweep, expected 00000003", data));
    end
    repeat (10) begin
      if (data[1]) begin
        reg_read(16'h0001, data);
      end
    end
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %08h after the sweep, expected 00000001", data));
    end

    note($sformatf("figure: register transfer, reg_clk cycles from the edge that takes reg_req to the edge that raises reg_ack: top %0d, conditioner %0d, lane %0d, STATUS %0d",
                   latency_top, latency_conditioner, latency_lane, latency_status));
    note($sformatf("figure: core clk cycles from the request level to the acknowledge level: top register %0d, STATUS %0d",
                   core_top, core_status));
  endtask

  // Sample buffer at full rate and under back-pressure
  task automatic test_samples();
    logic [31:0] data;
    longint start_cycle;
    longint start_beats;
    longint rate_cycles;

    note("check: sample buffer passes one beat a cycle");
    valid_percent = 100;
    dut.u_conditioner.pop_percent = 100;
    stream_on = 1'b1;
    wait_cycles(20);
    start_cycle = cycle;
    start_beats = beats_accepted;
    wait_cycles(1000);
    rate_cycles = cycle - start_cycle;
    note($sformatf("figure: %0d beats accepted in %0d cycles", beats_accepted - start_beats, rate_cycles));
    if (beats_accepted - start_beats < rate_cycles - 2) begin
      fail("the sample buffer does not take one beat a cycle");
    end

    note("check: random gaps and conditioner back-pressure");
    valid_percent = 70;
    dut.u_conditioner.pop_percent = 30;
    wait_cycles(3000);

    note("check: STATUS bit 0 is clear while a beat waits in the buffer");
    dut.u_conditioner.pop_percent = 0;
    valid_percent = 100;
    wait_cycles(40);
    reg_read(16'h0001, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h with a beat held at the pins", data));
    end
    stream_on = 1'b0;
    dut.u_conditioner.pop_percent = 100;
    wait_cycles(40);
    reg_read(16'h0001, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %08h with the stream stopped", data));
    end
    if (accepted.size() != 0) begin
      fail($sformatf("%0d accepted beats never reached the conditioner", accepted.size()));
    end
    note($sformatf("check: %0d beats accepted and delivered in order", beats_delivered));
  endtask

  // Merger order, classes and counters
  task automatic test_merger();
    int head;
    bit rotating;
    longint start_cycle;
    int start_total;

    note("check: round-robin order with every lane waiting");
    ready_mode = READY_HOLD;
    release_fits(8);
    wait_cycles(60);
    head = lane_trace.size();
    ready_mode = READY_ALWAYS;
    wait_records(8, 2000);
    rotating = 1'b1;
    for (int index = head + 1; index < head + 28; index++) begin
      if (lane_trace[index] != (lane_trace[index - 1] + 1) % 4) begin
        rotating = 1'b0;
      end
    end
    if (!rotating || lane_trace[head] != 0) begin
      fail("the first records after reset are not lanes 0, 1, 2, 3 in turn");
    end

    note("check: record rate with one, two, three and four lanes sending");
    for (int senders = 1; senders <= 4; senders++) begin
      start_cycle = cycle;
      start_total = records_total;
      for (int lane = 0; lane < senders; lane++) begin
        set_released(lane, 8 + 40 * senders);
      end
      while (records_total - start_total < 40 * senders && cycle - start_cycle < 2000) begin
        @(negedge clk);
      end
      note($sformatf("figure: %0d lanes sending, %0d records in %0d cycles", senders, records_total - start_total,
                     cycle - start_cycle));
      if (senders == 1 && cycle - start_cycle > 2 * 40 + 8) begin
        fail("one lane alone gets less than a record every other cycle");
      end
      if (senders == 4 && cycle - start_cycle > 160 + 8) begin
        fail("four lanes do not fill the result port");
      end
      for (int lane = senders; lane < 4; lane++) begin
        set_released(lane, 8 + 40 * senders);
      end
      wait_records(8 + 40 * senders, 2000);
    end

    note("check: one record a cycle with every lane sending");
    start_cycle = cycle;
    start_total = records_total;
    release_fits(408);
    wait_records(408, 4000);
    note($sformatf("figure: %0d records in %0d cycles", records_total - start_total, cycle - start_cycle));
    if (cycle - start_cycle > records_total - start_total + 12) begin
      fail("the merger does not deliver one record a cycle");
    end

    note("check: default thresholds under random result_ready and a sample stream");
    stream_on = 1'b1;
    valid_percent = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    release_fits(400);
    wait_records(400, 20000);
    ready_mode = READY_HOLD;
    wait_cycles(400);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    release_fits(PHASE_FITS);
    wait_records(PHASE_FITS, 30000);
    stream_on = 1'b0;
    check_counters("after the default-threshold records");

    note("check: a clear of CLASS_COUNT1 leaves the others");
    reg_write_word(16'h0009, 32'hFFFF_FFFF);
    class_seen[1] = 0;
    check_counters("after clearing CLASS_COUNT1");

    note("check: programmed thresholds");
    for (int index = 0; index < 4; index++) begin
      reg_write_word(16'(16'h0004 + index), programmed[index]);
    end

    note("check: CLASS_COUNT3 cleared twelve times while records stream");
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    release_fits(PHASE_FITS + 300);
    repeat (12) begin
      reg_write_word(16'h000B, 32'h0);
      ready_mode = READY_HOLD;
      wait_cycles(4);
      expect_read(16'h000B, class_seen[3], "CLASS_COUNT3 after a clear in mid-stream");
      ready_mode = READY_RANDOM;
    end
    note($sformatf("check: %0d of the clears met a class-3 record in the same cycle", clear_collisions));
    if (clear_collisions == 0) begin
      fail("no clear met a record of its class");
    end
    wait_records(PHASE_FITS + 300, 20000);
    check_counters("after clears in mid-stream");

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    release_fits(FITS);
    wait_records(FITS, 30000);
    check_counters("after the programmed-threshold records");
  endtask

  // Core reset in mid-traffic and over each cycle of a register transfer
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    realtime fall_time;
    realtime release_time;
    realtime transfer_ack;
    bit done_before;
    int before_reset = 0;
    int after_reset = 0;

    note("reset: rst_n alone for 8 cycles with samples, records and register reads running");
    reg_write_word(16'h0004, RESET_SLOPE_FAST);
    reg_write_word(16'h0005, RESET_SLOPE_SLOW);
    reg_write_word(16'h0006, RESET_AMP_MIN);
    reg_write_word(16'h0007, RESET_MIN_COUNT);
    stream_on = 1'b1;
    valid_percent = 80;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    release_fits(300);
    wait_records(100, 20000);
    fork
      core_reset(8);
      repeat (3) begin
        reg_read(16'h0000, data);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %08h across a core reset", data));
        end
      end
    join
    expect_read(16'h0004, RESET_SLOPE_FAST, "SLOPE_FAST after the core reset");
    expect_read(16'h0007, RESET_MIN_COUNT, "MIN_COUNT after the core reset");
    wait_sample_ready();
    note("check: after the reset every lane starts again from its first record");
    release_fits(PHASE_FITS);
    wait_records(PHASE_FITS, 30000);
    stream_on = 1'b0;
    check_counters("after the core reset");

    note("reset: rst_n for 8 cycles at each clk offset of a register transfer");
    for (int offset = 0; offset <= 16; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2) begin
          reg_write_word(16'h0005, 32'h0000_1200 + offset);
        end
        value = 32'h0000_3400 + offset;
        fork
          begin
            case (kind)
              0: reg_access(1'b1, 16'h0005, value, data, done);
              1: reg_access(1'b0, 16'h0000, '0, data, done);
              default: reg_access(1'b0, 16'h0005, '0, data, done);
            endcase
          end
          begin
            do begin
              @(negedge clk);
            end while (reg_req !== 1'b1);
            repeat (offset) @(negedge clk);
            fall_time = $realtime;
            rst_n = 1'b0;
            done_before = 1'b0;
            repeat (8) begin
              @(negedge clk);
              if (dut.reset && !done_before) begin
                done_before = dut.u_registers.acknowledge;
              end
            end
            rst_n = 1'b1;
            release_time = $realtime;
          end
        join
        transfer_ack = ack_time;
        if (done_before) begin
          before_reset++;
        end else if (transfer_ack > release_time + 5 * CLK_PERIOD + 3 * REG_PERIOD) begin
          after_reset++;
        end
        if (!done) begin
          fail($sformatf("offset %0d kind %0d: the transfer never finished", offset, kind));
        end
        case (kind)
          0: begin
            reg_read(16'h0005, data);
            if (transfer_ack > release_time + 5 * CLK_PERIOD + 3 * REG_PERIOD && data !== value) begin
              fail($sformatf("offset %0d: write served after the reset left %08h (fall %0.1f, release %0.1f, ack %0.1f ns)",
                             offset, data, fall_time, release_time, transfer_ack));
            end
            if (done_before && data !== RESET_SLOPE_SLOW) begin
              fail($sformatf("offset %0d: write done before the reset left %08h", offset, data));
            end
            if (data !== value && data !== RESET_SLOPE_SLOW) begin
              fail($sformatf("offset %0d: write caught by the reset left %08h", offset, data));
            end
          end
          1: begin
            if (data !== ID_VALUE) begin
              fail($sformatf("offset %0d: ID read caught by the reset returned %08h", offset, data));
            end
          end
          default: begin
            if (transfer_ack > release_time + 5 * CLK_PERIOD + 3 * REG_PERIOD && data !== RESET_SLOPE_SLOW) begin
              fail($sformatf("offset %0d: read served after the reset returned %08h", offset, data));
            end
            if (done_before && data !== 32'h0000_1200 + offset) begin
              fail($sformatf("offset %0d: read answered before the reset returned %08h", offset, data));
            end
            if (data !== 32'h0000_1200 + offset && data !== RESET_SLOPE_SLOW) begin
              fail($sformatf("offset %0d: read caught by the reset returned %08h", offset, data));
            end
          end
        endcase
      end
    end
    note($sformatf("check: of %0d transfers, %0d were done in the core before the reset and %0d served after it",
                   17 * 3, before_reset, after_reset));
    if (before_reset == 0 || after_reset == 0) begin
      fail("the offsets did not reach both sides of the reset");
    end
    wait_sample_ready();
  endtask

  // Register-port reset alone, and with the core reset
  task automatic test_port_reset(bit with_core);
    logic [31:0] data;
    logic [31:0] entry;
    logic [31:0] value;
    bit done;
    int aborted = 0;
    string name;

    name = with_core ? "both resets" : "reg_rst_n alone";
    note($sformatf("reset: %s for 4 reg_clk cycles at each offset of a transfer, records streaming", name));
    stream_on = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    reg_read(16'h1006, entry);
    release_fits(with_core ? 0 : PHASE_FITS);

    // Lane 1 answers reads of 0x2111 only after 120 cycles, longer than the port reset
    dut.u_lane1.slow_read_cycles = 120;
    for (int offset = 0; offset <= 7; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        value = 32'h7700_0000 + 32'h100 * offset + kind;
        fork
          begin
            case (kind)
              0: reg_access(1'b1, 16'h1006, value, data, done);
              1: reg_access(1'b0, 16'h1006, '0, data, done);
              2: reg_access(1'b0, 16'h0001, '0, data, done);
              default: reg_access(1'b0, 16'h2111, '0, data, done);
            endcase
          end
          begin
            do begin
              @(negedge reg_clk);
            end while (reg_req !== 1'b1);
            repeat (offset) @(negedge reg_clk);
            if (with_core) begin
              fork
                core_reset(8);
                reg_reset(4);
              join
            end else begin
              reg_reset(4);
            end
          end
        join
        aborted += done ? 0 : 1;
        if (kind == 3 && done && data !== 32'hA001_2111) begin
          fail($sformatf("offset %0d: slow lane read caught by the reset returned %08h", offset, data));
        end
        if (kind == 2 && done && data[31:2] !== '0) begin
          fail($sformatf("offset %0d: STATUS caught by the reset returned %08h", offset, data));
        end
        if (kind == 1 && done && data !== entry) begin
          fail($sformatf("offset %0d: table read caught by the reset returned %08h, not %08h", offset, data, entry));
        end

        // Access in the first cycle after the reset ends
        expect_read(16'h0000, ID_VALUE, $sformatf("offset %0d: ID just after the reset", offset));
        reg_read(16'h1006, data);
        if (kind == 0 && data !== value && data !== entry) begin
          fail($sformatf("offset %0d: entry reads %08h after a write caught by the reset", offset, data));
        end
        if (kind != 0 && data !== entry) begin
          fail($sformatf("offset %0d: entry changed to %08h", offset, data));
        end
        entry = data;
      end
    end
    if (with_core) begin
      wait_sample_ready();
      release_fits(PHASE_FITS);
      wait_records(PHASE_FITS, 30000);
    end else begin
      wait_records(PHASE_FITS, 40000);
    end
    stream_on = 1'b0;
    wait_cycles(50);
    if (accepted.size() != 0) begin
      fail($sformatf("%0d accepted beats never reached the conditioner", accepted.size()));
    end
    dut.u_lane1.slow_read_cycles = 0;
    note($sformatf("check: %0d of %0d transfers were dropped by the reset, the rest answered", aborted, 8 * 4));
    note($sformatf("check: every record after %s matched the model", name));
  endtask

  initial begin
    load_vectors();
    ready_mode = READY_HOLD;

    // Bring the port's request up set, as a flop may at power-up, with a write of SLOPE_FAST behind it and
    // its reset synchronizers showing no reset
    dut.u_port_reset_sync.stage1 = 1'b1;
    dut.u_port_reset_sync.stage2 = 1'b1;
    dut.u_registers.u_port_reset_sync.stage1 = 1'b1;
    dut.u_registers.u_port_reset_sync.stage2 = 1'b1;
    dut.u_register_port.u_acknowledge_sync.stage1 = 1'b0;
    dut.u_register_port.u_acknowledge_sync.stage2 = 1'b0;
    dut.u_register_port.request = 1'b1;
    dut.u_register_port.request_write = 1'b1;
    dut.u_register_port.request_address = 16'h0004;
    dut.u_register_port.request_wdata = 32'h0000_1234;
    note("reset: rst_n for 8 clk cycles and reg_rst_n for 4 reg_clk cycles from power-up");
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    armed = 1'b1;
    wait_sample_ready();
    note($sformatf("check: sample_ready rose %0d cycles after rst_n, after the lane sweeps", cycle - release_cycle));

    test_registers();
    test_samples();
    test_merger();
    test_core_reset();
    test_port_reset(1'b0);
    test_port_reset(1'b1);

    if (stub_errors() != 0) begin
      fail($sformatf("%0d protocol errors reported by the partition stubs", stub_errors()));
    end
    note($sformatf("%0d records and %0d beats checked, %0d errors", records_total, beats_delivered, errors));
    if (errors == 0) begin
      $display("PASS top unit test");
    end else begin
      $display("FAIL top unit test");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    fail("watchdog");
    $display("FAIL top unit test");
    $finish;
  end

endmodule
