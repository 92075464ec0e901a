// Conditioner unit testbench

module cda_conditioner_tb;

  parameter int CONTACTS_PER_LANE = 512;

  localparam int SLOT_FIFO_DEPTH = 16;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_OPS = 4096;
  localparam int TIMEOUT_CYCLES = 200000;

  localparam int OP_SETUP_WRITE = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_ORDERED_WRITE = 4;
  localparam int OP_DRAIN_STATUS = 5;
  localparam int AFTER_ALL = 32'hFFFF;

  // Vectors
  logic [31:0]  config_words [7];
  logic [191:0] beats [MAX_BEATS];
  logic [223:0] expect_before [MAX_BEATS];
  logic [223:0] expect_after [MAX_BEATS];
  logic [127:0] ops [MAX_OPS];
  int           beat_count;
  int           op_count;
  int           send_percent;
  int           ready_mode;
  int           full_rate;
  string        case_dir;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [191:0] sample_data = '0;
  logic         sample_ready;
  logic [3:0]   slot_valid;
  logic [9:0]   slot_contact [4];
  logic [3:0]   slot_index [4];
  logic [11:0]  slot_time [4];
  logic [15:0]  slot_logval [4];
  logic [12:0]  slot_var [4];
  logic [3:0]   slot_noweight;
  logic [3:0]   slot_ready = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [1:0]   scan_out;

  // Testbench state
  int           errors = 0;
  int           cycle = 0;
  bit           running = 1'b0;
  bit           setup_done = 1'b0;
  bit           stall_all = 1'b0;
  int           sent = 0;
  int           received [4] = '{0, 0, 0, 0};
  int           boundary = 1 << 30;
  bit           ready_copy = 1'b0;
  logic [2:0]   ready_history [4];
  int           stall_left [4] = '{0, 0, 0, 0};
  int           first_accept = -1;
  int           last_accept = -1;
  int           first_output = -1;
  int           ready_drops = 0;
  int           send_limit = MAX_BEATS;

  always #0.5 clk = ~clk;

  cda_conditioner #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_ready  (sample_ready),
    .slot0_valid   (slot_valid[0]),
    .slot0_contact (slot_contact[0]),
    .slot0_index   (slot_index[0]),
    .slot0_time    (slot_time[0]),
    .slot0_logval  (slot_logval[0]),
    .slot0_var     (slot_var[0]),
    .slot0_noweight(slot_noweight[0]),
    .slot0_ready   (slot_ready[0]),
    .slot1_valid   (slot_valid[1]),
    .slot1_contact (slot_contact[1]),
    .slot1_index   (slot_index[1]),
    .slot1_time    (slot_time[1]),
    .slot1_logval  (slot_logval[1]),
    .slot1_var     (slot_var[1]),
    .slot1_noweight(slot_noweight[1]),
    .slot1_ready   (slot_ready[1]),
    .slot2_valid   (slot_valid[2]),
    .slot2_contact (slot_contact[2]),
    .slot2_index   (slot_index[2]),
    .slot2_time    (slot_time[2]),
    .slot2_logval  (slot_logval[2]),
    .slot2_var     (slot_var[2]),
    .slot2_noweight(slot_noweight[2]),
    .slot2_ready   (slot_ready[2]),
    .slot3_valid   (slot_valid[3]),
    .slot3_contact (slot_contact[3]),
    .slot3_index   (slot_index[3]),
    .slot3_time    (slot_time[3]),
    .slot3_logval  (slot_logval[3]),
    .slot3_var     (slot_var[3]),
    .slot3_noweight(slot_noweight[3]),
    .slot3_ready   (slot_ready[3]),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_enable   (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Send beats as a sender that registers ready
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sample_valid) begin
      if (first_accept < 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
    end
    if (running && setup_done && ready_copy && sent < beat_count && sent < send_limit &&
        $urandom_range(99) < send_percent) begin
      sample_valid <= 1'b1;
      sample_data <= beats[sent];
      sent <= sent + 1;
    end else begin
      sample_valid <= 1'b0;
    end
    if (first_accept >= 0 && sent < beat_count && ready_copy && !sample_ready) begin
      ready_drops <= ready_drops + 1;
    end
    ready_copy <= sample_ready;
  end

  // Receive and check slot outputs
  always @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_valid[slot]) begin
        logic [223:0] row;
        logic [51:0]  expected;
        logic [51:0]  got;
        if (!ready_history[slot][1]) begin
          fail($sformatf("slot %0d sent a beat while its registered ready was low", slot));
        end
        if (received[slot] >= beat_count) begin
          fail($sformatf("slot %0d sent more beats than were given", slot));
        end else begin
          row = (received[slot] >= boundary) ? expect_after[received[slot]] : expect_before[received[slot]];
          expected = {row[56 * slot + 46 +: 10], row[56 * slot +: 42]};
          got = {slot_contact[slot], slot_time[slot], slot_logval[slot], slot_var[slot], slot_noweight[slot]};
          if (row[56 * slot + 42 +: 4] != slot_index[slot] || slot_index[slot] != slot_time[slot][11:8]) begin
            fail($sformatf("slot %0d beat %0d index %0d", slot, received[slot], slot_index[slot]));
          end
          if (got != expected) begin
            fail($sformatf("slot %0d beat %0d got %013x expected %013x", slot, received[slot], got, expected));
          end
        end
        if (first_output < 0) begin
          first_output <= cycle;
        end
        received[slot] <= received[slot] + 1;
      end
    end

    // Stall the lanes at random
    for (int slot = 0; slot < 4; slot++) begin
      ready_history[slot] <= {ready_history[slot][1:0], slot_ready[slot]};
      if (stall_all || !running) begin
        slot_ready[slot] <= 1'b0;
      end else if (ready_mode == 0) begin
        slot_ready[slot] <= 1'b1;
      end else if (stall_left[slot] > 0) begin
        stall_left[slot] <= stall_left[slot] - 1;
        slot_ready[slot] <= 1'b0;
      end else begin
        slot_ready[slot] <= 1'b1;
        if ($urandom_range(99) < 6) begin
          stall_left[slot] <= $urandom_range(24, 1);
        end
      end
    end
  end

  // Register access
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int wait_cycles;
    @(posedge clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_req <= 1'b0;
    cfg_addr <= 16'($urandom);
    cfg_wdata <= $urandom;
    wait_cycles = 0;
    while (!cfg_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail($sformatf("no cfg_ack for address %04x", address));
        break;
      end
    end
    read_data = cfg_rdata;
    @(posedge clk);
    if (cfg_ack) begin
      fail("cfg_ack held for more than one cycle");
    end
  endtask

  function automatic bit all_received();
    for (int slot = 0; slot < 4; slot++) begin
      if (received[slot] < beat_count) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int fewest_received();
    int fewest = received[0];
    for (int slot = 1; slot < 4; slot++) begin
      if (received[slot] < fewest) begin
        fewest = received[slot];
      end
    end
    return fewest;
  endfunction

  // Write an entry with beats held at the table read
  task automatic ordered_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int quiet;
    stall_all = 1'b1;
    quiet = 0;
    while (quiet < 12) begin
      @(posedge clk);
      quiet = (sample_ready || slot_valid != '0) ? 0 : quiet + 1;
    end
    if (sent >= beat_count) begin
      fail("no beats were left waiting for the ordered write");
    end
    boundary = fewest_received() + SLOT_FIFO_DEPTH;
    $display("ordered write %04x at beat %0d, beats from %0d see the new entry", address, sent, boundary);
    cfg_access(1'b0, 16'h3000, '0, read_data);
    if (read_data != 32'd0) begin
      fail($sformatf("COND_STATUS %0d with beats waiting", read_data));
    end
    cfg_access(1'b1, address, data, read_data);
    stall_all = 1'b0;
  endtask

  task automatic wait_received(input int count);
    for (int slot = 0; slot < 4; slot++) begin
      while (received[slot] < count && cycle < TIMEOUT_CYCLES) begin
        @(posedge clk);
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] read_data;
    cfg_access(1'b0, 16'h3000, '0, read_data);
    $display("COND_STATUS %08x %s", read_data, when);
    if (read_data != expected) begin
      fail($sformatf("COND_STATUS %08x %s, expected %08x", read_data, when, expected));
    end
  endtask

  // Drain the conditioner, then hold four beats in the slot FIFOs with the lanes stalled. Bit 1 reads 0 while
  // they wait and bit 0 stays 1, because each beat took a slot credit and passed the table read.
  task automatic drain_status();
    send_limit = sent;
    wait_received(sent);
    expect_status(32'd3, "with the stream stopped and drained");
    stall_all = 1'b1;
    send_limit = sent + 4;
    while (sent < send_limit) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    expect_status(32'd1, "with four beats waiting for the lanes");
    stall_all = 1'b0;
    wait_received(sent);
    expect_status(32'd3, "once the lanes have taken them");
    send_limit = MAX_BEATS;
  endtask

  // Main sequence
  initial begin
    logic [31:0] read_data;
    int          trigger;
    int          kind;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] expected;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: no +case=DIR given");
      $finish;
    end
    config_words[0] = '0;
    $readmemh({case_dir, "/config.hex"}, config_words);
    beat_count = config_words[1];
    op_count = config_words[2];
    send_percent = config_words[3];
    ready_mode = config_words[4];
    full_rate = config_words[5];
    if (beat_count == 0 || beat_count > MAX_BEATS || op_count == 0 || op_count > MAX_OPS) begin
      $display("FAIL: case %s has %0d beats and %0d register accesses", case_dir, beat_count, op_count);
      $finish;
    end
    $readmemh({case_dir, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_before, 0, beat_count - 1);
    $readmemh({case_dir, "/expect_after.hex"}, expect_after, 0, beat_count - 1);
    $readmemh({case_dir, "/ops.hex"}, ops, 0, op_count - 1);
    if (config_words[0] != CONTACTS_PER_LANE) begin
      $display("FAIL: case %s is for %0d contacts per lane, the design has %0d", case_dir, config_words[0],
               CONTACTS_PER_LANE);
      $finish;
    end
    $display("case %s: %0d beats, %0d register accesses, %0d contacts per lane", case_dir, beat_count, op_count,
             CONTACTS_PER_LANE);

    // Reset
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    running = 1'b1;

    // Run the register accesses against the stream
    for (int op = 0; op < op_count; op++) begin
      trigger = int'(ops[op][127:112]);
      kind = int'(ops[op][111:108]);
      address = ops[op][107:92];
      value = ops[op][91:60];
      expected = ops[op][59:28];
      if (kind != OP_SETUP_WRITE && !setup_done) begin
        setup_done = 1'b1;
        $display("table written, stream starts");
      end
      if (trigger == AFTER_ALL) begin
        while (!all_received()) begin
          @(posedge clk);
          if (cycle > TIMEOUT_CYCLES) begin
            break;
          end
        end
      end else begin
        while (sent < trigger) begin
          @(posedge clk);
        end
      end
      case (kind)
        OP_SETUP_WRITE, OP_WRITE: begin
          cfg_access(1'b1, address, value, read_data);
          if (read_data != 32'd0) begin
            fail($sformatf("write to %04x returned %08x", address, read_data));
          end
        end
        OP_READ: begin
          cfg_access(1'b0, address, '0, read_data);
          if (read_data != expected) begin
            fail($sformatf("read %04x got %08x expected %08x", address, read_data, expected));
          end
        end
        OP_ORDERED_WRITE: begin
          ordered_write(address, value);
        end
        OP_DRAIN_STATUS: begin
          drain_status();
        end
        default: begin
          fail($sformatf("unknown access kind %0d", kind));
        end
      endcase
    end
    setup_done = 1'b1;

    // Drain
    while (!all_received() && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    for (int slot = 0; slot < 4; slot++) begin
      if (received[slot] != beat_count) begin
        fail($sformatf("slot %0d delivered %0d of %0d beats", slot, received[slot], beat_count));
      end
    end
    $display("sample to slot latency %0d cycles, %0d beats in %0d cycles", first_output - first_accept, beat_count,
             last_accept - first_accept + 1);
    if (full_rate != 0 && (last_accept - first_accept + 1 != beat_count || ready_drops != 0)) begin
      fail($sformatf("stream was not taken at full rate (%0d ready drops)", ready_drops));
    end
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (cycle == TIMEOUT_CYCLES) begin
      $display("FAIL %s: timeout after %0d cycles", case_dir, cycle);
      $finish;
    end
  end

endmodule
