// Fit lane unit testbench

module lane_tb;

  parameter int CONTACTS_PER_LANE = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_valid = 1'b0;
  logic [9:0]  slot_contact = '0;
  logic [3:0]  slot_index = '0;
  logic [11:0] slot_time = '0;
  logic [15:0] slot_logval = '0;
  logic [12:0] slot_var = '0;
  logic        slot_noweight = 1'b0;
  logic        slot_ready;
  logic        fit_valid;
  logic [59:0] fit_data;
  logic        fit_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [1:0]  scan_out;

`ifdef NETLIST
  cda_lane u_lane (
`else
  cda_lane #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_lane (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_valid   (slot_valid),
    .slot_contact (slot_contact),
    .slot_index   (slot_index),
    .slot_time    (slot_time),
    .slot_logval  (slot_logval),
    .slot_var     (slot_var),
    .slot_noweight(slot_noweight),
    .slot_ready   (slot_ready),
    .fit_valid    (fit_valid),
    .fit_data     (fit_data),
    .fit_ready    (fit_ready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_enable  (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  always #1 clk = ~clk;

  string       stimulus [$];
  logic [59:0] expected [$];
  logic [31:0] expected_dropped;
  logic [31:0] expected_fits;
  bit          has_hold = 1'b0;
  int          errors = 0;
  int          received = 0;
  int          cycle = 0;
  int          sent = 0;
  int          ready_stall_percent = 20;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Read the case file
  task automatic load(input string path);
    int    file;
    string line;
    logic [59:0] record;
    int contacts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "S", "C", "X": stimulus.push_back(line);
        "H": begin
          stimulus.push_back(line);
          has_hold = 1'b1;
        end
        "R": begin
          void'($sscanf(line, "R %h", record));
          expected.push_back(record);
        end
        "E": void'($sscanf(line, "E %h %h", expected_dropped, expected_fits));
        "N": begin
          void'($sscanf(line, "N %h", contacts));
          if (contacts != CONTACTS_PER_LANE) begin
            $display("ERROR case is for %0d contacts, lane has %0d", contacts, CONTACTS_PER_LANE);
            $finish;
          end
        end
        default: ;
      endcase
    end
    $fclose(file);
    $display("loaded %s: %0d stimulus lines, %0d records", path, stimulus.size(), expected.size());
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Register port access
  task automatic register_access(input logic write, input logic [7:0] offset, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = {8'h20, offset};
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
    end
    value = cfg_rdata;
  endtask

  // Hold reset, then time the sweep that follows it
  task automatic apply_reset();
    int start;
    int bound;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (!slot_ready) begin
      @(negedge clk);
    end
    bound = CONTACTS_PER_LANE >= 512 ? CONTACTS_PER_LANE / 4 + 8 : 136;
    $display("reset released, slot_ready after %0d cycles (bound %0d)", cycle - start, bound);
    if (cycle - start > bound) begin
      fail("initialization sweep too long");
    end
  endtask

  // Wait until every sent sample has issued; a netlist has no internal names, so wait out the worst case
  task automatic drain_input();
    repeat (4) @(negedge clk);
`ifdef NETLIST
    repeat (200) @(negedge clk);
`else
    while (u_lane.u_input.head_valid || u_lane.u_input.arrival_valid) begin
      @(negedge clk);
    end
`endif
  endtask

  // Sender: a beat only while ready, registered twice, was high
  logic ready_q1 = 1'b0;
  logic ready_q2 = 1'b0;
  logic sweep_seen;

  always @(posedge clk) begin
    ready_q1 <= slot_ready;
    ready_q2 <= ready_q1;
  end

  // Credit stall and samples behind a sweep
  logic hold_results = 1'b0;
  bit   credit_checked = 1'b0;
  int   blocked = 0;
  int   spare = 0;
  int   spare_sent = 0;

  task automatic wait_status(input logic [31:0] expected_value, input string when);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      repeat (8) @(negedge clk);
      register_access(1'b0, 8'h00, 32'd0, value);
      polls++;
    end while (value != expected_value && polls < 100);
    if (value != expected_value) begin
      fail($sformatf("LANE_STATUS reads %08h %s, expected %08h", value, when, expected_value));
    end
  endtask

  // Write CONTROL while samples of a contact that the case never sends stream in, so that the last of them
  // arrive after slot_ready falls and wait through the sweep. They are dropped whatever their order against the
  // clear, and DROPPED counts them.
  task automatic clear_behind_sweep(input int contact);
    logic [31:0] value;
    bit streaming;
    streaming = 1'b1;
    fork
      begin
        do begin
          @(negedge clk);
          slot_valid = streaming && ready_q2;
          slot_contact = 10'(contact);
          slot_index = 4'd5;
          slot_time = 12'h5A0;
          slot_logval = 16'h2000;
          slot_var = 13'h0300;
          slot_noweight = 1'b0;
          spare_sent += int'(slot_valid);
        end while (streaming);
      end
      begin
        repeat (6) @(negedge clk);
        register_access(1'b1, 8'h01, 32'd1, value);
        streaming = 1'b0;
      end
    join
    register_access(1'b0, 8'h00, 32'd0, value);
    $display("LANE_STATUS %08h with samples behind the sweep at cycle %0d", value, cycle);
    if (value != 32'd1) begin
      fail($sformatf("LANE_STATUS reads %08h with samples waiting behind the sweep, expected 00000001", value));
    end
    wait_status(32'd2, "once the samples behind the sweep have issued");
  endtask

  task automatic send_all();
    string line;
    int contact;
    int index;
    int time_value;
    int logval;
    int variance;
    int noweight;
    logic [31:0] value;
    while (stimulus.size() > 0) begin
      @(negedge clk);
      slot_valid = 1'b0;
      line = stimulus[0];
      if (ready_q2) begin
        blocked = 0;
      end
      if (line[0] == "C") begin
        void'(stimulus.pop_front());
        drain_input();
        register_access(1'b1, 8'h01, 32'd1, value);
        register_access(1'b0, 8'h00, 32'd0, value);
        if (value != 32'd3) begin
          fail($sformatf("LANE_STATUS reads %08h in a sweep with the input drained, expected 00000003", value));
        end
        $display("cleared fits at cycle %0d", cycle);
        if ($sscanf(line, "C %h", spare) == 1) begin
          wait_status(32'd2, "after the sweep");
          clear_behind_sweep(spare);
        end
      end else if (line[0] == "H") begin
        void'(stimulus.pop_front());
        hold_results = 1'b1;
        blocked = 0;
        $display("fit_ready held low from cycle %0d until samples wait for a result credit", cycle);
      end else if (hold_results && !ready_q2) begin
        blocked++;
        if (blocked == 40) begin
          register_access(1'b0, 8'h00, 32'd0, value);
          $display("LANE_STATUS %08h with samples waiting for a result credit at cycle %0d", value, cycle);
          if (value != 32'd0) begin
            fail($sformatf("LANE_STATUS reads %08h while samples wait for a result credit, expected 00000000",
                           value));
          end
          hold_results = 1'b0;
          credit_checked = 1'b1;
        end
      end else if (line[0] == "X") begin
        void'(stimulus.pop_front());
        void'($sscanf(line, "X %h", records_before_reset));
        drain_input();
        while (received < records_before_reset) begin
          @(negedge clk);
        end
        repeat (30) @(negedge clk);
        apply_reset();
        spare_sent = 0;
      end else if (ready_q2 && ($urandom_range(99) >= 10)) begin
        void'(stimulus.pop_front());
        void'($sscanf(line, "S %h %h %h %h %h %h", contact, index, time_value, logval, variance, noweight));
        slot_valid = 1'b1;
        slot_contact = 10'(contact);
        slot_index = 4'(index);
        slot_time = 12'(time_value);
        slot_logval = 16'(logval);
        slot_var = 13'(variance);
        slot_noweight = noweight[0];
        sent++;
      end
    end
    @(negedge clk);
    slot_valid = 1'b0;
    if (hold_results) begin
      fail("the stimulus ended before the lane waited for a result credit");
      hold_results = 1'b0;
    end
  endtask

  int records_before_reset = 0;

  // Receiver: random back-pressure, and a protocol check on every beat
  logic fit_ready_q1 = 1'b0;
  logic fit_ready_q2 = 1'b0;

  always @(posedge clk) begin
    if (fit_valid) begin
      if (!fit_ready_q2) begin
        fail("fit_valid without fit_ready two cycles before");
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected record %015h", fit_data));
      end else begin
        if (fit_data !== expected[0]) begin
          fail($sformatf("record %0d is %015h, expected %015h", received, fit_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      received <= received + 1;
    end
    fit_ready_q1 <= fit_ready;
    fit_ready_q2 <= fit_ready_q1;
    if (!rst_n && fit_valid) begin
      fail("fit_valid during reset");
    end
  end

  always @(negedge clk) begin
    if (hold_results || $urandom_range(99) < ready_stall_percent) begin
      fit_ready = 1'b0;
    end else begin
      fit_ready = 1'b1;
    end
  end

`ifndef NETLIST
  // Optional trace of state writes
  logic trace = 1'b0;

  always @(posedge clk) begin
    if (trace && u_lane.write_enable && !u_lane.sweep) begin
      $display("W %03h %032h", u_lane.write_address, u_lane.write_data);
    end
  end

  // Issue spacing of one contact, and the stalls taken at issue
  int last_issue [1024];
  int closest_repeat = 1000000;
  int hazard_stalls = 0;
  int credit_stalls = 0;

  initial begin
    foreach (last_issue[contact]) begin
      last_issue[contact] = -1000;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_lane.issue) begin
      if (cycle - last_issue[u_lane.head_contact] < closest_repeat) begin
        closest_repeat = cycle - last_issue[u_lane.head_contact];
      end
      if (cycle - last_issue[u_lane.head_contact] <= u_lane.HAZARD_DEPTH) begin
        fail("repeat issued before the earlier write");
      end
      last_issue[u_lane.head_contact] = cycle;
    end
    if (rst_n && u_lane.head_valid && !u_lane.sweep && u_lane.u_issue.hazard) begin
      hazard_stalls++;
    end
    if (rst_n && u_lane.head_valid && !u_lane.sweep && !u_lane.u_issue.hazard && !u_lane.issue) begin
      credit_stalls++;
    end
  end

  // Every input beat must find room
  always @(posedge clk) begin
    if (u_lane.u_input.occupancy > 3'd5) begin
      fail("input buffer overflow");
    end
  end
`endif

  initial begin
    string path;
    logic [31:0] value;
    int total;
    int timeout;
    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR no +case=FILE");
      $finish;
    end
    if ($value$plusargs("stall=%d", ready_stall_percent)) begin
      $display("fit_ready low in %0d%% of cycles", ready_stall_percent);
    end
`ifndef NETLIST
    trace = $test$plusargs("trace");
`endif
    load(path);
    total = expected.size();
    apply_reset();
    send_all();
    $display("sent %0d samples", sent);

    timeout = cycle + 20000;
    while (expected.size() > 0 && cycle < timeout) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    // Counters and status
    register_access(1'b0, 8'h02, 32'd0, value);
    $display("DROPPED %0d (expected %0d, of which %0d sent around fit clears)", value, expected_dropped + spare_sent,
             spare_sent);
    if (value != expected_dropped + spare_sent) begin
      fail("DROPPED mismatch");
    end
    register_access(1'b0, 8'h00, 32'd0, value);
    if (value != 32'd2) begin
      fail($sformatf("LANE_STATUS reads %08h with the input drained, expected 00000002", value));
    end
    if (has_hold && !credit_checked) begin
      fail("LANE_STATUS was not read with samples waiting for a result credit");
    end
    register_access(1'b0, 8'h03, 32'd0, value);
    $display("FITS %0d (expected %0d)", value, expected_fits);
    if (value != expected_fits) begin
      fail("FITS mismatch");
    end
    register_access(1'b1, 8'h02, 32'd0, value);
    register_access(1'b0, 8'h02, 32'd0, value);
    if (value != 32'd0) begin
      fail("DROPPED not cleared by a write");
    end
    register_access(1'b0, 8'h40, 32'd0, value);
    if (value != 32'd0) begin
      fail("unmapped offset does not read 0");
    end

`ifndef NETLIST
    $display("closest repeat of a contact %0d cycles, hazard stalls %0d, credit stalls %0d",
             closest_repeat, hazard_stalls, credit_stalls);
`endif
    $display("records %0d of %0d", received, total);
    if (received != total || expected.size() != 0) begin
      fail("record count mismatch");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
