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

endmodule
