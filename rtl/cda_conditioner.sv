// Conditioner partition

module cda_conditioner #(
  parameter int CONTACTS_PER_LANE = 512
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sample_valid,
  input  logic [191:0] sample_data,
  output logic         sample_ready,

  output logic         slot0_valid,
  output logic [9:0]   slot0_contact,
  output logic [3:0]   slot0_index,
  output logic [11:0]  slot0_time,
  output logic [15:0]  slot0_logval,
  output logic [12:0]  slot0_var,
  output logic         slot0_noweight,
  input  logic         slot0_ready,

  output logic         slot1_valid,
  output logic [9:0]   slot1_contact,
  output logic [3:0]   slot1_index,
  output logic [11:0]  slot1_time,
  output logic [15:0]  slot1_logval,
  output logic [12:0]  slot1_var,
  output logic         slot1_noweight,
  input  logic         slot1_ready,

  output logic         slot2_valid,
  output logic [9:0]   slot2_contact,
  output logic [3:0]   slot2_index,
  output logic [11:0]  slot2_time,
  output logic [15:0]  slot2_logval,
  output logic [12:0]  slot2_var,
  output logic         slot2_noweight,
  input  logic         slot2_ready,

  output logic         slot3_valid,
  output logic [9:0]   slot3_contact,
  output logic [3:0]   slot3_index,
  output logic [11:0]  slot3_time,
  output logic [15:0]  slot3_logval,
  output logic [12:0]  slot3_var,
  output logic         slot3_noweight,
  input  logic         slot3_ready,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_enable,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int CONTACT_BITS = (CONTACTS_PER_LANE > 512) ? 10 : (CONTACTS_PER_LANE > 256) ? 9 : 8;
  localparam int WORD_BITS = CONTACT_BITS - 1;

  logic                 reset;
  logic                 sample_valid_q;
  logic [191:0]         sample_data_q;
  logic [3:0]           slot_ready_q;
  logic                 cfg_req_q;
  logic                 cfg_write_q;
  logic [15:0]          cfg_addr_q;
  logic [31:0]          cfg_wdata_q;

  logic                 head_valid;
  logic [191:0]         head_data;
  logic                 issue;
  logic [9:1]           valid_q;
  logic [9:0]           stage_valid;
  logic [3:0]           has_space;
  logic [WORD_BITS-1:0] beat_word [4];

  logic                 table_request;
  logic                 table_done;
  logic                 table_read_done;
  logic [31:0]          table_entry;
  logic [3:0]           table_enable;
  logic [3:0]           table_write;
  logic [WORD_BITS-1:0] table_address [4];
  logic [63:0]          table_write_data;
  logic [63:0]          table_read_data [4];

  logic [3:0]           out_valid;
  logic [9:0]           out_contact [4];
  logic [3:0]           out_index [4];
  logic [11:0]          out_time [4];
  logic [15:0]          out_logval [4];
  logic [12:0]          out_var [4];
  logic [3:0]           out_noweight;
  logic [3:0]           slot_idle;

  // Register the reset once more
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Land the inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid_q <= 1'b0;
      slot_ready_q <= '0;
      cfg_req_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      slot_ready_q <= {slot3_ready, slot2_ready, slot1_ready, slot0_ready};
      cfg_req_q <= cfg_req;
    end
  end

  // The landing flops are not gated because the enable would come straight from a port
  always_ff @(posedge clk) begin
    sample_data_q <= sample_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Queue beats ahead of the table read
  cda_conditioner_input_fifo #(
    .DEPTH(5),
    .WIDTH(192)
  ) u_input_fifo (
    .clk        (clk),
    .reset      (reset),
    .test_enable(scan_enable),
    .push       (sample_valid_q),
    .push_data  (sample_data_q),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head_data),
    .ready      (sample_ready)
  );

  // Order register accesses against beats at the table read
  for (genvar slot = 0; slot < 4; slot++) begin : g_word
    assign beat_word[slot] = head_data[48 * slot + 1 +: WORD_BITS];
  end

  cda_conditioner_table_access #(
    .WORD_BITS(WORD_BITS)
  ) u_table_access (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_enable),
    .beat_waiting    (head_valid && &has_space),
    .beat_word       (beat_word),
    .issue           (issue),
    .request         (table_request),
    .request_write   (cfg_write_q),
    .request_slot    (cfg_addr_q[11:10]),
    .request_contact (cfg_addr_q[WORD_BITS:0]),
    .request_data    (cfg_wdata_q),
    .table_enable    (table_enable),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_data),
    .done            (table_done),
    .read_done       (table_read_done),
    .read_entry      (table_entry)
  );

  cda_conditioner_cfg u_cfg (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_enable),
    .request      (cfg_req_q),
    .write        (cfg_write_q),
    .address      (cfg_addr_q),
    .idle         (!sample_valid_q && !head_valid),
    .empty        (!sample_valid_q && !head_valid && &slot_idle),
    .table_request(table_request),
    .table_done   (table_done),
    .table_read   (table_read_done),
    .table_entry  (table_entry),
    .ack          (cfg_ack),
    .read_data    (cfg_rdata)
  );

  // Track stage valids on the free clock
  assign stage_valid = {valid_q, issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[8:0];
    end
  end

  // Slot pipelines
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    cda_conditioner_slot #(
      .WORD_BITS(WORD_BITS)
    ) u_slot (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (scan_enable),
      .stage_valid     (stage_valid),
      .sample          (head_data[48 * slot +: 48]),
      .has_space       (has_space[slot]),
      .table_enable    (table_enable[slot]),
      .table_write     (table_write[slot]),
      .table_address   (table_address[slot]),
      .table_write_data(table_write_data),
      .table_read_data (table_read_data[slot]),
      .ready           (slot_ready_q[slot]),
      .out_valid       (out_valid[slot]),
      .out_contact     (out_contact[slot]),
      .out_index       (out_index[slot]),
      .out_time        (out_time[slot]),
      .out_logval      (out_logval[slot]),
      .out_var         (out_var[slot]),
      .out_noweight    (out_noweight[slot]),
      .idle            (slot_idle[slot])
    );
  end

  // Slot ports
  assign slot0_valid = out_valid[0];
  assign slot0_contact = out_contact[0];
  assign slot0_index = out_index[0];
  assign slot0_time = out_time[0];
  assign slot0_logval = out_logval[0];
  assign slot0_var = out_var[0];
  assign slot0_noweight = out_noweight[0];

  assign slot1_valid = out_valid[1];
  assign slot1_contact = out_contact[1];
  assign slot1_index = out_index[1];
  assign slot1_time = out_time[1];
  assign slot1_logval = out_logval[1];
  assign slot1_var = out_var[1];
  assign slot1_noweight = out_noweight[1];

  assign slot2_valid = out_valid[2];
  assign slot2_contact = out_contact[2];
  assign slot2_index = out_index[2];
  assign slot2_time = out_time[2];
  assign slot2_logval = out_logval[2];
  assign slot2_var = out_var[2];
  assign slot2_noweight = out_noweight[2];

  assign slot3_valid = out_valid[3];
  assign slot3_contact = out_contact[3];
  assign slot3_index = out_index[3];
  assign slot3_time = out_time[3];
  assign slot3_logval = out_logval[3];
  assign slot3_var = out_var[3];
  assign slot3_noweight = out_noweight[3];

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
