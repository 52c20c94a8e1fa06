module prb_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   bin_valid,
  input  logic [7:0]   bin_first,
  input  logic [7:0]   bin_last,
  input  logic [223:0] bin_data,
  output logic [7:0]   bin_ready,
  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  output logic [7:0]   desc_space,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_ready <= '0;
      res_valid <= 1'b0;
      desc_ready <= 1'b0;
      desc_space <= '0;
    end else begin
      bin_ready <= '1;
      res_valid <= 1'b0;
      desc_ready <= 1'b1;
      desc_space <= '1;
    end
  end

  // reg_rdata has no reset and is not cleared while reg_ack is low
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
    if (reg_req && !reg_ack) begin
      reg_rdata <= {20'd0, reg_addr};
    end
  end

  assign res_data = '0;
  assign scan_out = '0;

endmodule
