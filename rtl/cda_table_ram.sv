// Contact table RAM of one slot

module cda_table_ram #(
  parameter int WORD_BITS = 8
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 enable,
  input  logic                 write,
  input  logic [WORD_BITS-1:0] address,
  input  logic [63:0]          write_data,
  output logic [63:0]          read_data
);

  localparam int TABLES = (WORD_BITS > 8) ? 2 : 1;

  logic [8:0]  word;
  logic [63:0] table_data [TABLES];

  assign word = 9'(address);

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    logic table_enable;
    logic table_clk;

    // Gate the macro clock on its chip enable
    assign table_enable = enable && (TABLES == 1 || word[8] == 1'(table_index));

    cda_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_enable),
      .test_enable(test_enable),
      .gated_clk  (table_clk)
    );

    fakeram_256x64 u_ram (
      .clk    (table_clk),
      .ce_in  (table_enable),
      .we_in  (write),
      .addr_in(word[7:0]),
      .wd_in  (write_data),
      .rd_out (table_data[table_index])
    );
  end

  // Select the table that was read
  if (TABLES == 1) begin : g_one
    assign read_data = table_data[0];
  end else begin : g_two
    logic selected;

    always_ff @(posedge clk) begin
      if (enable) begin
        selected <= word[8];
      end
    end

    assign read_data = table_data[selected];
  end

endmodule
