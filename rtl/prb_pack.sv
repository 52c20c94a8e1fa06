module prb_pack (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   point_valid,
  input  logic [255:0] point_data,
  output logic [7:0]   point_ready,

  output logic         res_valid,
  output logic [255:0] res_data,
  input  logic         res_ready
);

  logic         word_valid;
  logic [255:0] word_data;
  logic         word_ready;

  // merge lanes
  assign word_valid = |point_valid;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign word_data[32*i +: 32] = point_valid[i] ? point_data[32*i +: 32] : 32'd0;
  end

  assign point_ready = {8{word_ready}};

  // port register
  // res_ready reaches only this slice, and the lanes see its registered ready.
  prb_pipe #(
    .WIDTH (256)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_data   (word_data),
    .in_ready  (word_ready),
    .out_valid (res_valid),
    .out_data  (res_data),
    .out_ready (res_ready)
  );

endmodule
