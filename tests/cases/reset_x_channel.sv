module prb_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [27:0] bin_data,
  output logic        bin_ready,
  output logic        point_valid,
  output logic [31:0] point_data,
  input  logic        point_ready,
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  output logic        desc_free,
  input  logic        cfg_sel,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic desc_valid_q;
  logic header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
      desc_ready <= 1'b0;
      point_valid <= 1'b0;
      cfg_rdata <= '0;
      desc_valid_q <= 1'b0;
    end else begin
      bin_ready <= 1'b1;
      desc_ready <= 1'b1;
      point_valid <= 1'b0;
      cfg_rdata <= '0;
      desc_valid_q <= desc_valid;
    end
  end

  // desc_free has no reset and loads only with a descriptor beat
  always_ff @(posedge clk) begin
    if (desc_valid_q) begin
      header_q <= desc_data[63:62] == 2'b01;
    end
    desc_free <= header_q;
  end

  assign point_data = '0;
  assign scan_out = '0;

endmodule
