// Four-state reset testbench

`timescale 1ns / 1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         sample_valid = 1'b0;
  logic [191:0] sample_data = '0;
  logic         result_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_enable = 1'b0;
  logic [11:0]  scan_in = '0;

  wire          sample_ready;
  wire          result_valid;
  wire [63:0]   result_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [11:0]   scan_out;

  int reset_cycles = 8;
  int reg_reset_cycles = 4;
  bit judge_core = 1'b0;
  bit judge_port = 1'b0;
  realtime core_release;
  realtime port_release;
  int unknown_events = 0;
  int records = 0;
  int failures = 0;

  cda_top u_dut (.*);

  // Clocks: 941 ps core, 10 ns register port, out of phase
  always begin
    #0.471 clk = 1'b1;
    #0.470 clk = 1'b0;
  end

  initial begin
    #2.3;
    forever begin
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end
  end

  // Report each change to an unknown value once judging has started
  task automatic note(input string name, input logic unknown, input bit judged, input real since);
    if (judged && unknown) begin
      unknown_events++;
      if (unknown_events <= 20) begin
        $display("xcheck: FAIL: %0s is unknown at %.3f ns, %.3f ns after its reset pin rose", name, $realtime,
                 $realtime - since);
      end
    end
  endtask

  always @(sample_ready or judge_core) note("sample_ready", $isunknown(sample_ready), judge_core, core_release);
  always @(result_valid or judge_core) note("result_valid", $isunknown(result_valid), judge_core, core_release);
  always @(reg_ack or judge_port) note("reg_ack", $isunknown(reg_ack), judge_port, port_release);

  // Partition boundaries
  always @(u_dut.conditioner_valid or judge_core)
    note("conditioner sample_valid", $isunknown(u_dut.conditioner_valid), judge_core, core_release);
  always @(u_dut.conditioner_ready or judge_core)
    note("conditioner sample_ready", $isunknown(u_dut.conditioner_ready), judge_core, core_release);
  always @(u_dut.slot_valid or judge_core)
    note("slot_valid", $isunknown(u_dut.slot_valid), judge_core, core_release);
  always @(u_dut.slot_ready or judge_core)
    note("slot_ready", $isunknown(u_dut.slot_ready), judge_core, core_release);
  always @(u_dut.fit_valid or judge_core)
    note("fit_valid", $isunknown(u_dut.fit_valid), judge_core, core_release);
  always @(u_dut.fit_ready or judge_core)
    note("fit_ready", $isunknown(u_dut.fit_ready), judge_core, core_release);
  always @(u_dut.cfg_req or judge_core)
    note("cfg_req", $isunknown(u_dut.cfg_req), judge_core, core_release);
  always @(u_dut.cfg_ack or judge_core)
    note("cfg_ack", $isunknown(u_dut.cfg_ack), judge_core, core_release);

  // Stop a run that hangs
  initial begin
    #200us;
    $display("xcheck: FAIL: watchdog at %.3f ns", $realtime);
    $finish;
  end

  // Count the records taken
  always @(posedge clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      records++;
    end
  end

  // Core reset: low for exactly reset_cycles rising edges of clk
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_release = $realtime;
    judge_core = 1'b1;
    $display("xcheck: rst_n rose after %0d cycles at %.3f ns, judging from here", reset_cycles, $realtime);
  end

  // Register-port reset: low for exactly reg_reset_cycles rising edges of reg_clk
  initial begin
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    repeat (reg_reset_cycles) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    port_release = $realtime;
    judge_port = 1'b1;
    $display("xcheck: reg_rst_n rose after %0d cycles at %.3f ns, judging from here", reg_reset_cycles, $realtime);
  end

  // One register access by the four-phase handshake
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int wait_cycles;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("xcheck: FAIL: no acknowledge for address 0x%04h", address);
      failures++;
    end
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 200) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
  endtask

  // One sample beat of contact 0 in every slot
  function automatic logic [191:0] beat(input logic [3:0] frame);
    logic [47:0] slot;
    slot = {16'd1000, 10'd1, 8'd0, frame, 10'd0};
    return {4{slot}};
  endfunction

  initial begin
    logic [31:0] value;
    int wait_cycles;

    wait (rst_n === 1'b1 && reg_rst_n === 1'b1);

    // Wait for the lanes' initialization sweep
    wait_cycles = 0;
    while (sample_ready !== 1'b1 && wait_cycles < 400) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (sample_ready !== 1'b1) begin
      $display("xcheck: FAIL: sample_ready still low 400 cycles after reset");
      failures++;
    end else begin
      $display("xcheck: sample_ready rose %0d cycles after rst_n", int'(($realtime - core_release) / 0.941));
    end

    // Read the ID and write contact 0's table entry in every slot
    register_access(1'b0, 16'h0000, '0, value);
    $display("xcheck: ID reads 0x%08h", value);
    for (int slot = 0; slot < 4; slot++) begin
      register_access(1'b1, 16'h1000 | 16'(slot << 10), 32'h0000_0000, value);
    end
    $display("xcheck: table entries written");

    // Send one fit of 16 frames
    for (int frame = 0; frame < 16; frame++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_data = beat(4'(frame));
      do begin
        @(posedge clk);
      end while (sample_ready !== 1'b1);
    end
    @(negedge clk);
    sample_valid = 1'b0;
    $display("xcheck: 16 beats sent");

    repeat (600) @(posedge clk);
    $display("xcheck: %0d records taken", records);
    if (records != 4) begin
      $display("xcheck: FAIL: expected 4 records");
      failures++;
    end
    if (unknown_events > 0 || failures > 0) begin
      $display("xcheck: FAIL: %0d unknown values on control signals, %0d other failures", unknown_events, failures);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
