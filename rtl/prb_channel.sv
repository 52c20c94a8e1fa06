module prb_channel #(
  parameter int TAPS = 4
) (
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

endmodule
