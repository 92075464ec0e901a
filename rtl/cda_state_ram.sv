// Fit state memory

module cda_state_ram #(
  parameter int CONTACTS = 512
) (
  input  logic                        clk,
  input  logic                        scan_enable,
  input  logic                        read_enable,
  input  logic [$clog2(CONTACTS)-1:0] read_address,
  output logic [127:0]                read_data,
  input  logic                        write_enable,
  input  logic [$clog2(CONTACTS)-1:0] write_address,
  input  logic [127:0]                write_data,
  input  logic                        clear,
  input  logic [6:0]                  clear_address
);

  localparam int BANKS = CONTACTS / 128;
  localparam int BANK_BITS = $clog2(CONTACTS) - 7;

  logic [63:0]  bank_low [BANKS];
  logic [63:0]  bank_high [BANKS];
  logic [6:0]   row;
  logic [127:0] data;
  logic [BANK_BITS-1:0] read_bank_q;

  // Write every bank at the clear address while clearing
  assign row = clear ? clear_address : write_address[6:0];
  assign data = clear ? 128'd0 : write_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic read_hit;
    logic write_hit;
    logic read_clk;
    logic write_clk;

    assign read_hit = read_enable & (read_address[$clog2(CONTACTS)-1:7] == BANK_BITS'(bank));
    assign write_hit = clear | (write_enable & (write_address[$clog2(CONTACTS)-1:7] == BANK_BITS'(bank)));

    cda_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_hit),
      .test_enable(scan_enable),
      .gated_clk  (read_clk)
    );

    cda_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_hit),
      .test_enable(scan_enable),
      .gated_clk  (write_clk)
    );

    fakeregfile_128x64 u_low (
      .rclk     (read_clk),
      .ren_in   (read_hit),
      .raddr_in (read_address[6:0]),
      .rdata_out(bank_low[bank]),
      .wclk     (write_clk),
      .wen_in   (write_hit),
      .waddr_in (row),
      .wdata_in (data[63:0]),
      .wmask_in ({64{1'b1}})
    );

    fakeregfile_128x64 u_high (
      .rclk     (read_clk),
      .ren_in   (read_hit),
      .raddr_in (read_address[6:0]),
      .rdata_out(bank_high[bank]),
      .wclk     (write_clk),
      .wen_in   (write_hit),
      .waddr_in (row),
      .wdata_in (data[127:64]),
      .wmask_in ({64{1'b1}})
    );
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_address[$clog2(CONTACTS)-1:7];
    end
  end

  assign read_data = {bank_high[read_bank_q], bank_low[read_bank_q]};

endmodule
