// Neuquen-CDA top level

module cda_top #(
  parameter int CONTACTS_PER_LANE = 512
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [191:0] sample_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_enable,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic         core_rst_sync_n;
  logic         partition_rst_n;
  logic         reset;
  logic         port_rst_sync_n;
  logic         port_reset;

  logic         conditioner_valid;
  logic [191:0] conditioner_data;
  logic         conditioner_ready;
  logic         buffer_empty;

  logic [3:0]   slot_valid;
  logic [9:0]   slot_contact [4];
  logic [3:0]   slot_index [4];
  logic [11:0]  slot_time [4];
  logic [15:0]  slot_logval [4];
  logic [12:0]  slot_var [4];
  logic [3:0]   slot_noweight;
  logic [3:0]   slot_ready;

  logic [3:0]   fit_valid;
  logic [59:0]  fit_data [4];
  logic [3:0]   fit_ready;

  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  read_data;

  logic [4:0]   cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [4:0]   cfg_ack;
  logic [31:0]  cfg_rdata [5];

  logic [15:0]  slope_fast;
  logic [15:0]  slope_slow;
  logic [15:0]  amp_min;
  logic [4:0]   min_count;
  logic [31:0]  class_count [4];
  logic [3:0]   class_clear;

  // Core reset, registered once more for the partitions and the top's own logic
  cda_sync u_core_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_sync_n;
  end

  assign reset = !partition_rst_n;

  // Register-port reset
  cda_sync u_port_reset_sync (
    .clk(reg_clk),
    .d  (reg_rst_n),
    .q  (port_rst_sync_n)
  );

  assign port_reset = !port_rst_sync_n;

  // Samples toward the conditioner
  cda_top_sample_buffer u_sample_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .lane_ready  (slot_ready),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .sample_ready(sample_ready),
    .out_valid   (conditioner_valid),
    .out_data    (conditioner_data),
    .out_ready   (conditioner_ready),
    .empty       (buffer_empty)
  );

  // Partitions
  cda_conditioner #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_conditioner (
    .clk           (clk),
    .rst_n         (partition_rst_n),
    .sample_valid  (conditioner_valid),
    .sample_data   (conditioner_data),
    .sample_ready  (conditioner_ready),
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
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  cda_lane #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_lane0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slot_valid   (slot_valid[0]),
    .slot_contact (slot_contact[0]),
    .slot_index   (slot_index[0]),
    .slot_time    (slot_time[0]),
    .slot_logval  (slot_logval[0]),
    .slot_var     (slot_var[0]),
    .slot_noweight(slot_noweight[0]),
    .slot_ready   (slot_ready[0]),
    .fit_valid    (fit_valid[0]),
    .fit_data     (fit_data[0]),
    .fit_ready    (fit_ready[0]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  cda_lane #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_lane1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slot_valid   (slot_valid[1]),
    .slot_contact (slot_contact[1]),
    .slot_index   (slot_index[1]),
    .slot_time    (slot_time[1]),
    .slot_logval  (slot_logval[1]),
    .slot_var     (slot_var[1]),
    .slot_noweight(slot_noweight[1]),
    .slot_ready   (slot_ready[1]),
    .fit_valid    (fit_valid[1]),
    .fit_data     (fit_data[1]),
    .fit_ready    (fit_ready[1]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  cda_lane #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_lane2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slot_valid   (slot_valid[2]),
    .slot_contact (slot_contact[2]),
    .slot_index   (slot_index[2]),
    .slot_time    (slot_time[2]),
    .slot_logval  (slot_logval[2]),
    .slot_var     (slot_var[2]),
    .slot_noweight(slot_noweight[2]),
    .slot_ready   (slot_ready[2]),
    .fit_valid    (fit_valid[2]),
    .fit_data     (fit_data[2]),
    .fit_ready    (fit_ready[2]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  cda_lane #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_lane3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .slot_valid   (slot_valid[3]),
    .slot_contact (slot_contact[3]),
    .slot_index   (slot_index[3]),
    .slot_time    (slot_time[3]),
    .slot_logval  (slot_logval[3]),
    .slot_var     (slot_var[3]),
    .slot_noweight(slot_noweight[3]),
    .slot_ready   (slot_ready[3]),
    .fit_valid    (fit_valid[3]),
    .fit_data     (fit_data[3]),
    .fit_ready    (fit_ready[3]),
    .cfg_req      (cfg_req[4]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  // Results
  cda_top_merger u_merger (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .fit_valid   (fit_valid),
    .fit_data    (fit_data),
    .fit_ready   (fit_ready),
    .slope_fast  (slope_fast),
    .slope_slow  (slope_slow),
    .amp_min     (amp_min),
    .min_count   (min_count),
    .result_valid(result_valid),
    .result_data (result_data),
    .result_ready(result_ready)
  );

  cda_top_class_counters u_class_counters (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_enable),
    .record_taken(result_valid && result_ready),
    .record_class(result_data[13:12]),
    .clear       (class_clear),
    .count       (class_count)
  );

  // Register port and its crossing into the core clock
  cda_top_register_port u_register_port (
    .reg_clk        (reg_clk),
    .reset          (port_reset),
    .test_enable    (scan_enable),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  cda_top_registers #(
    .CONTACTS_PER_LANE(CONTACTS_PER_LANE)
  ) u_registers (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_enable),
    .port_reset_n   (reg_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .buffer_empty   (buffer_empty),
    .class_count    (class_count),
    .class_clear    (class_clear),
    .slope_fast     (slope_fast),
    .slope_slow     (slope_slow),
    .amp_min        (amp_min),
    .min_count      (min_count)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;

endmodule
