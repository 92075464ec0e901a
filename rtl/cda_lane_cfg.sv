// Lane registers

module cda_lane_cfg (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic        cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        sweep,
  input  logic        input_empty,
  input  logic        dropped,
  input  logic        fit,
  output logic        clear
);

  localparam logic [7:0] LANE_STATUS = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] DROPPED = 8'h02;
  localparam logic [7:0] FITS = 8'h03;

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic        data_q;
  logic [31:0] dropped_count;
  logic [31:0] fit_count;
  logic        clear_dropped;
  logic        clear_fits;
  logic [31:0] read_value;

  // Land the request on flops
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
    write_q <= cfg_write;
    address_q <= cfg_addr;
    data_q <= cfg_wdata;
  end

  assign clear_dropped = request_q & write_q & (address_q == DROPPED);
  assign clear_fits = request_q & write_q & (address_q == FITS);
  assign clear = request_q & write_q & (address_q == CONTROL) & data_q;

  // A clear and an event in one cycle leave a count of one
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 32'd0;
      fit_count <= 32'd0;
    end else begin
      if (clear_dropped) begin
        dropped_count <= {31'd0, dropped};
      end else if (dropped & ~&dropped_count) begin
        dropped_count <= dropped_count + 32'd1;
      end
      if (clear_fits) begin
        fit_count <= {31'd0, fit};
      end else if (fit) begin
        fit_count <= fit_count + 32'd1;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (~write_q) begin
      case (address_q)
        LANE_STATUS: read_value = {30'd0, input_empty, sweep};
        DROPPED: read_value = dropped_count;
        FITS: read_value = fit_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= request_q;
      cfg_rdata <= request_q ? read_value : 32'd0;
    end
  end

endmodule
