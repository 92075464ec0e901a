// Register access in the core clock

module cda_top_registers #(
  parameter int CONTACTS_PER_LANE = 512
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        port_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic [4:0]  cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [4:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [5],

  input  logic        buffer_empty,
  input  logic [31:0] class_count [4],
  output logic [3:0]  class_clear,
  output logic [15:0] slope_fast,
  output logic [15:0] slope_slow,
  output logic [15:0] amp_min,
  output logic [4:0]  min_count
);

  localparam logic [31:0] ID_VALUE = 32'h0CDA_0001;

  logic        port_active;
  logic        request_sync;
  logic        start;
  logic        busy;
  logic        wanted;
  logic        decode;
  logic        issued;
  logic        polling;
  logic [1:0]  poll_lane;
  logic        sweeping;
  logic        sweeping_next;
  logic        reload;
  logic        finish;
  logic [31:0] finish_data;
  logic        command_clk;
  logic        wdata_clk;
  logic        read_clk;

  logic        is_top;
  logic        is_status;
  logic        is_conditioner;
  logic        is_lane;
  logic [4:0]  owner;
  logic        answered;
  logic [31:0] answer;
  logic [31:0] top_data;

  logic        write_slope_fast;
  logic        write_slope_slow;
  logic        write_amp_min;
  logic        write_min_count;
  logic        slope_fast_clk;
  logic        slope_slow_clk;
  logic        amp_min_clk;
  logic        min_count_clk;

  // Synchronize the request level. The port's reset pin is also brought in, so that a request flop
  // that powers up set is never served before the port has been reset.
  cda_sync u_port_reset_sync (
    .clk(clk),
    .d  (port_reset_n),
    .q  (port_active)
  );

  cda_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // Decode the command
  assign is_top = cfg_addr[15:4] == 12'h000;
  assign is_status = cfg_addr == 16'h0001 && !cfg_write;
  assign is_conditioner = cfg_addr[15:12] == 4'h1 || cfg_addr == 16'h3000;
  assign is_lane = cfg_addr[15:10] == 6'b001000;
  assign owner = {is_lane && cfg_addr[9:8] == 2'd3,
                  is_lane && cfg_addr[9:8] == 2'd2,
                  is_lane && cfg_addr[9:8] == 2'd1,
                  is_lane && cfg_addr[9:8] == 2'd0,
                  is_conditioner};

  // Read the top registers
  always_comb begin
    top_data = '0;
    case (cfg_addr[3:0])
      4'h0: top_data = ID_VALUE;
      4'h2: top_data = 32'(CONTACTS_PER_LANE);
      4'h4: top_data = {16'd0, slope_fast};
      4'h5: top_data = {16'd0, slope_slow};
      4'h6: top_data = {16'd0, amp_min};
      4'h7: top_data = {27'd0, min_count};
      4'h8: top_data = class_count[0];
      4'h9: top_data = class_count[1];
      4'hA: top_data = class_count[2];
      4'hB: top_data = class_count[3];
      default: top_data = '0;
    endcase
  end

  // Take the partition's answer in its acknowledge cycle
  assign answered = issued && |cfg_ack;

  always_comb begin
    answer = '0;
    for (int index = 0; index < 5; index++) begin
      if (cfg_ack[index]) begin
        answer = answer | cfg_rdata[index];
      end
    end
  end

  // A STATUS read polls LANE_STATUS of every lane in turn
  assign sweeping_next = sweeping || answer[0];
  assign reload = (decode && is_status) || (answered && polling && poll_lane != 2'd3);

  // Finish an access and choose its read data
  assign start = request_sync && port_active && !busy && !acknowledge;

  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    if (decode && owner == 5'd0 && !is_status) begin
      finish = 1'b1;
      if (is_top && !cfg_write) begin
        finish_data = top_data;
      end
    end else if (answered && !polling) begin
      finish = 1'b1;
      finish_data = answer;
    end else if (answered && poll_lane == 2'd3) begin
      finish = 1'b1;
      finish_data = {30'd0, sweeping_next, buffer_empty};
    end
  end

  // Sequence the access
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      wanted <= 1'b0;
      decode <= 1'b0;
      issued <= 1'b0;
      polling <= 1'b0;
      poll_lane <= 2'd0;
      sweeping <= 1'b0;
      cfg_req <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (start) begin
        wanted <= 1'b1;
      end else if (!request_sync) begin
        wanted <= 1'b0;
      end

      decode <= start || reload;
      cfg_req <= decode ? owner : 5'd0;

      if (decode && owner != 5'd0) begin
        issued <= 1'b1;
      end else if (answered) begin
        issued <= 1'b0;
      end

      if (decode && is_status) begin
        polling <= 1'b1;
        poll_lane <= 2'd0;
        sweeping <= 1'b0;
      end else if (answered && polling) begin
        polling <= poll_lane != 2'd3;
        poll_lane <= poll_lane + 2'd1;
        sweeping <= sweeping_next;
      end
    end
  end

  // Raise the acknowledge only for a request that is still up, and drop it once the request falls. It is
  // not cleared by the core reset, so an access that finished just before the reset is still answered
  // and is not served twice.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (finish && wanted && !reset) begin
      acknowledge <= 1'b1;
    end
  end

  // Command register, which also drives the cfg bus of every partition
  cda_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (start || reload),
    .test_enable(test_enable),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_write <= start && request_write;
    cfg_addr <= start ? request_address : {6'b001000, reload && polling ? poll_lane + 2'd1 : 2'd0, 8'h00};
  end

  cda_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata <= request_wdata;
  end

  // Read data held behind the acknowledge
  cda_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (finish && !reset),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= finish_data;
  end

  // Threshold registers
  assign write_slope_fast = decode && cfg_write && cfg_addr == 16'h0004;
  assign write_slope_slow = decode && cfg_write && cfg_addr == 16'h0005;
  assign write_amp_min = decode && cfg_write && cfg_addr == 16'h0006;
  assign write_min_count = decode && cfg_write && cfg_addr == 16'h0007;

  cda_clock_gate u_slope_fast_gate (
    .clk        (clk),
    .enable     (write_slope_fast || reset),
    .test_enable(test_enable),
    .gated_clk  (slope_fast_clk)
  );

  always_ff @(posedge slope_fast_clk) begin
    slope_fast <= reset ? 16'hF000 : cfg_wdata[15:0];
  end

  cda_clock_gate u_slope_slow_gate (
    .clk        (clk),
    .enable     (write_slope_slow || reset),
    .test_enable(test_enable),
    .gated_clk  (slope_slow_clk)
  );

  always_ff @(posedge slope_slow_clk) begin
    slope_slow <= reset ? 16'hFE00 : cfg_wdata[15:0];
  end

  cda_clock_gate u_amp_min_gate (
    .clk        (clk),
    .enable     (write_amp_min || reset),
    .test_enable(test_enable),
    .gated_clk  (amp_min_clk)
  );

  always_ff @(posedge amp_min_clk) begin
    amp_min <= reset ? 16'hEC00 : cfg_wdata[15:0];
  end

  cda_clock_gate u_min_count_gate (
    .clk        (clk),
    .enable     (write_min_count || reset),
    .test_enable(test_enable),
    .gated_clk  (min_count_clk)
  );

  always_ff @(posedge min_count_clk) begin
    min_count <= reset ? 5'd8 : cfg_wdata[4:0];
  end

  // Class counter clears
  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_clear
    assign class_clear[class_index] = decode && cfg_write && cfg_addr == 16'(8 + class_index);
  end

endmodule
