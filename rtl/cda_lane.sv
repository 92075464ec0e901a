// Fit lane partition

module cda_lane #(
  parameter int CONTACTS_PER_LANE = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [9:0]  slot_contact,
  input  logic [3:0]  slot_index,
  input  logic [11:0] slot_time,
  input  logic [15:0] slot_logval,
  input  logic [12:0] slot_var,
  input  logic        slot_noweight,
  output logic        slot_ready,
  output logic        fit_valid,
  output logic [59:0] fit_data,
  input  logic        fit_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int ADDRESS_BITS = $clog2(CONTACTS_PER_LANE);

  // Read to write in cycles, and so the depth of the hazard check
  localparam int HAZARD_DEPTH = 21;

  logic reset;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Input buffer
  logic                    hold;
  logic                    head_valid;
  logic [ADDRESS_BITS-1:0] head_contact;
  logic [3:0]              head_index;
  logic [11:0]             head_time;
  logic [15:0]             head_logval;
  logic [12:0]             head_var;
  logic                    head_noweight;
  logic                    issue;
  logic                    input_empty;

  cda_lane_input #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_input (
    .clk          (clk),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .hold         (hold),
    .slot_valid   (slot_valid),
    .slot_contact (slot_contact),
    .slot_index   (slot_index),
    .slot_time    (slot_time),
    .slot_logval  (slot_logval),
    .slot_var     (slot_var),
    .slot_noweight(slot_noweight),
    .slot_ready   (slot_ready),
    .head_valid   (head_valid),
    .head_contact (head_contact),
    .head_index   (head_index),
    .head_time    (head_time),
    .head_logval  (head_logval),
    .head_var     (head_var),
    .head_noweight(head_noweight),
    .pop          (issue),
    .empty        (input_empty)
  );

  // Issue
  logic [HAZARD_DEPTH:1]                   stage_valid;
  logic [HAZARD_DEPTH:1][ADDRESS_BITS-1:0] stage_contact;
  logic                                    release_credit;
  logic                                    return_credit;
  logic                                    clear;
  logic                                    sweep;
  logic [6:0]                              sweep_address;

  cda_lane_issue #(
    .ADDRESS_BITS(ADDRESS_BITS),
    .HAZARD_DEPTH(HAZARD_DEPTH)
  ) u_issue (
    .clk           (clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_contact  (head_contact),
    .head_index    (head_index),
    .stage_valid   (stage_valid),
    .stage_contact (stage_contact),
    .release_credit(release_credit),
    .return_credit (return_credit),
    .clear         (clear),
    .issue         (issue),
    .sweep         (sweep),
    .sweep_address (sweep_address)
  );

  assign hold = sweep;

  // State memory
  logic [127:0]            read_data;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [127:0]            write_data;

  cda_state_ram #(
    .CONTACTS(CONTACTS_PER_LANE)
  ) u_state (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .read_enable  (issue),
    .read_address (head_contact),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .clear        (sweep),
    .clear_address(sweep_address)
  );

  // Update pipeline
  logic        dropped;
  logic        record_valid;
  logic [59:0] record;

  cda_lane_update #(
    .ADDRESS_BITS(ADDRESS_BITS),
    .HAZARD_DEPTH(HAZARD_DEPTH)
  ) u_update (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .issue         (issue),
    .issue_contact (head_contact),
    .issue_index   (head_index),
    .issue_time    (head_time),
    .issue_logval  (head_logval),
    .issue_var     (head_var),
    .issue_noweight(head_noweight),
    .read_data     (read_data),
    .stage_valid   (stage_valid),
    .stage_contact (stage_contact),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .dropped       (dropped),
    .release_credit(release_credit),
    .record_valid  (record_valid),
    .record        (record)
  );

  // Result buffer
  cda_lane_result u_result (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .push       (record_valid),
    .record     (record),
    .pop        (return_credit),
    .fit_valid  (fit_valid),
    .fit_data   (fit_data),
    .fit_ready  (fit_ready)
  );

  // Registers
  cda_lane_cfg u_cfg (
    .clk        (clk),
    .reset      (reset),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr[7:0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .sweep      (sweep),
    .input_empty(input_empty),
    .dropped    (dropped),
    .fit        (record_valid),
    .clear      (clear)
  );

endmodule
