// Conditioner slot pipeline

module cda_conditioner_slot #(
  parameter int WORD_BITS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic [9:0]           stage_valid,
  input  logic [47:0]          sample,
  output logic                 has_space,
  input  logic                 table_enable,
  input  logic                 table_write,
  input  logic [WORD_BITS-1:0] table_address,
  input  logic [63:0]          table_write_data,
  output logic [63:0]          table_read_data,
  input  logic                 ready,
  output logic                 out_valid,
  output logic [9:0]           out_contact,
  output logic [3:0]           out_index,
  output logic [11:0]          out_time,
  output logic [15:0]          out_logval,
  output logic [12:0]          out_var,
  output logic                 out_noweight,
  output logic                 idle
);

  logic [8:0]  stage_clk;

  logic [47:0] sample_1;
  logic [31:0] entry;

  logic [9:0]  contact_2;
  logic [3:0]  frame_2;
  logic [7:0]  raster_2;
  logic [9:0]  current_2;
  logic [15:0] intensity_2;
  logic [15:0] baseline_2;
  logic [3:0]  pulse_frame_2;
  logic [7:0]  pulse_time_2;
  logic [16:0] difference;
  logic        clamped;

  logic [9:0]  contact_3;
  logic [11:0] time_3;
  logic [15:0] signal_3;
  logic [9:0]  current_3;
  logic        noweight_3;

  logic [9:0]  contact_4;
  logic [11:0] time_4;
  logic        noweight_4;
  logic [9:0]  contact_5;
  logic [11:0] time_5;
  logic        noweight_5;
  logic [9:0]  contact_6;
  logic [11:0] time_6;
  logic        noweight_6;
  logic [14:0] log_signal_6;
  logic [14:0] log_current_6;

  logic [9:0]  contact_7;
  logic [11:0] time_7;
  logic        noweight_7;
  logic [15:0] logval_7;
  logic [9:0]  contact_8;
  logic [11:0] time_8;
  logic        noweight_8;
  logic [15:0] logval_8;
  logic [9:0]  contact_9;
  logic [11:0] time_9;
  logic        noweight_9;
  logic [15:0] logval_9;
  logic [12:0] var_9;

  logic [51:0] result;
  logic [51:0] out_data;

  // Gate each data stage on the valid of the beat it takes
  for (genvar stage = 0; stage < 9; stage++) begin : g_gate
    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Stage 0, table address
  always_ff @(posedge stage_clk[0]) begin
    sample_1 <= sample;
  end

  cda_table_ram #(
    .WORD_BITS(WORD_BITS)
  ) u_table (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Stage 1, table read
  assign entry = sample_1[0] ? table_read_data[63:32] : table_read_data[31:0];

  always_ff @(posedge stage_clk[1]) begin
    contact_2 <= sample_1[9:0];
    frame_2 <= sample_1[13:10];
    raster_2 <= sample_1[21:14];
    current_2 <= sample_1[31:22];
    intensity_2 <= sample_1[47:32];
    baseline_2 <= entry[15:0];
    pulse_frame_2 <= entry[19:16];
    pulse_time_2 <= entry[27:20];
  end

  // Stage 2, baseline and pulse time
  assign difference = {1'b0, intensity_2} - {1'b0, baseline_2};
  assign clamped = difference[16] || difference[15:0] == '0;

  always_ff @(posedge stage_clk[2]) begin
    contact_3 <= contact_2;
    time_3 <= {frame_2, raster_2} - {pulse_frame_2, pulse_time_2};
    signal_3 <= clamped ? 16'd1 : difference[15:0];
    current_3 <= current_2;
    noweight_3 <= clamped;
  end

  // Stages 3 to 5, log2 of signal and current
  cda_conditioner_log2 #(
    .WIDTH(16)
  ) u_log_signal (
    .clk        (clk),
    .test_enable(test_enable),
    .stage_valid(stage_valid[5:3]),
    .value      (signal_3),
    .log_value  (log_signal_6)
  );

  cda_conditioner_log2 #(
    .WIDTH(10)
  ) u_log_current (
    .clk        (clk),
    .test_enable(test_enable),
    .stage_valid(stage_valid[5:3]),
    .value      (current_3),
    .log_value  (log_current_6)
  );

  always_ff @(posedge stage_clk[3]) begin
    contact_4 <= contact_3;
    time_4 <= time_3;
    noweight_4 <= noweight_3;
  end

  always_ff @(posedge stage_clk[4]) begin
    contact_5 <= contact_4;
    time_5 <= time_4;
    noweight_5 <= noweight_4;
  end

  always_ff @(posedge stage_clk[5]) begin
    contact_6 <= contact_5;
    time_6 <= time_5;
    noweight_6 <= noweight_5;
  end

  // Stage 6, normalized log value
  always_ff @(posedge stage_clk[6]) begin
    contact_7 <= contact_6;
    time_7 <= time_6;
    noweight_7 <= noweight_6;
    logval_7 <= {1'b0, log_signal_6} - {1'b0, log_current_6};
  end

  // Stages 6 to 8, variance
  cda_conditioner_variance u_variance (
    .clk        (clk),
    .test_enable(test_enable),
    .stage_valid(stage_valid[8:6]),
    .log_signal (log_signal_6),
    .clamped    (noweight_6),
    .variance   (var_9)
  );

  always_ff @(posedge stage_clk[7]) begin
    contact_8 <= contact_7;
    time_8 <= time_7;
    noweight_8 <= noweight_7;
    logval_8 <= logval_7;
  end

  always_ff @(posedge stage_clk[8]) begin
    contact_9 <= contact_8;
    time_9 <= time_8;
    noweight_9 <= noweight_8;
    logval_9 <= logval_8;
  end

  assign result = {contact_9, time_9, logval_9, var_9, noweight_9};

  // Output FIFO to the lane
  cda_conditioner_slot_fifo #(
    .POINTER_BITS(4),
    .WIDTH       (52)
  ) u_fifo (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .reserve    (stage_valid[0]),
    .has_space  (has_space),
    .write      (stage_valid[9]),
    .write_data (result),
    .ready      (ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .idle       (idle)
  );

  assign out_contact = out_data[51:42];
  assign out_time = out_data[41:30];
  assign out_index = out_data[41:38];
  assign out_logval = out_data[29:14];
  assign out_var = out_data[13:1];
  assign out_noweight = out_data[0];

endmodule
