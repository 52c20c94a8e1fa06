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

  localparam int BIN_WIDTH = 30;
  localparam int POINT_WIDTH = 32;

  // Spine slices per column, column 3 in the upper field. Columns 2 and 3 are
  // over 300 um from the bin ports, and columns 0 and 1 from the result port.
  localparam logic [7:0] BIN_SPINE_STAGES = {2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [7:0] POINT_SPINE_STAGES = {2'd0, 2'd0, 2'd1, 2'd1};

  logic         desc_port_rst_n;
  logic         bin_port_rst_n;
  logic         core_rst_n;
  logic [7:0]   channel_rst_n;
  logic         reg_rst_sync_n;
  logic         reg_rst_core_n;
  logic         core_rst_reg_n;

  logic [7:0]   channel_bin_valid;
  logic [7:0]   channel_bin_first;
  logic [7:0]   channel_bin_last;
  logic [223:0] channel_bin_data;
  logic [7:0]   channel_bin_ready;
  logic [7:0]   bin_port_ready;
  logic [7:0]   bin_accept;
  logic [7:0]   bin_enter;

  logic [7:0]   channel_point_valid;
  logic [255:0] channel_point_data;
  logic [7:0]   channel_point_ready;
  logic [7:0]   lane_valid;
  logic [255:0] lane_data;
  logic [7:0]   lane_ready;

  logic [7:0]   channel_desc_valid;
  logic [511:0] channel_desc_data;
  logic [7:0]   channel_desc_ready;
  logic [7:0]   channel_desc_free;
  logic [15:0]  dropped;

  logic [7:0]   cfg_sel;
  logic [7:0]   cfg_wr;
  logic [63:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [255:0] cfg_rdata;

  // resets
  prb_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .desc_port_rst_n (desc_port_rst_n),
    .bin_port_rst_n  (bin_port_rst_n),
    .core_rst_n      (core_rst_n),
    .channel_rst_n   (channel_rst_n),
    .reg_rst_sync_n  (reg_rst_sync_n),
    .reg_rst_core_n  (reg_rst_core_n),
    .core_rst_reg_n  (core_rst_reg_n)
  );

  // register port
  prb_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .core_rst_reg_n (core_rst_reg_n),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reg_rst_core_n (reg_rst_core_n),
    .core_rst_n     (core_rst_n),
    .dropped        (dropped),
    .bin_accept     (bin_accept),
    .bin_enter      (bin_enter),
    .cfg_sel        (cfg_sel),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // descriptors
  prb_desc_route u_desc_route (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (desc_port_rst_n),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .desc_space         (desc_space),
    .channel_desc_valid (channel_desc_valid),
    .channel_desc_data  (channel_desc_data),
    .channel_desc_ready (channel_desc_ready),
    .channel_desc_free  (channel_desc_free),
    .dropped            (dropped)
  );

  // results
  prb_pack u_pack (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .point_valid (lane_valid),
    .point_data  (lane_data),
    .point_ready (lane_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // bin_ready falls as soon as rst_n does, ahead of the reset tree
  assign bin_ready = bin_port_ready & {8{bin_port_rst_n}};

  // Each partition port has a skid slice beside it, so that the partition's
  // ready reaches only that slice and the ready sent along the spine comes from
  // a flop. The spine slices between are plain, as the readies on both of their
  // sides are flops already.
  for (genvar i = 0; i < 8; i++) begin : g_stream
    localparam int BIN_STAGES = int'(BIN_SPINE_STAGES[2 * (i % 4) +: 2]);
    localparam int POINT_STAGES = int'(POINT_SPINE_STAGES[2 * (i % 4) +: 2]);

    logic                   bin_stage_valid [BIN_STAGES + 1];
    logic [BIN_WIDTH-1:0]   bin_stage_data [BIN_STAGES + 1];
    logic                   bin_stage_ready [BIN_STAGES + 1];
    logic                   point_stage_valid [POINT_STAGES + 1];
    logic [POINT_WIDTH-1:0] point_stage_data [POINT_STAGES + 1];
    logic                   point_stage_ready [POINT_STAGES + 1];
    logic [BIN_STAGES:0]    bin_up;

    // partition out of reset
    // Taken beside the partition and passed on by one more flop for each spine
    // slice, as the bin port may be across the die.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bin_up <= '0;
      end else begin
        bin_up[0] <= bin_up[0] || channel_bin_ready[i];
        for (int s = 1; s <= BIN_STAGES; s++) begin
          bin_up[s] <= bin_up[s] || bin_up[s - 1];
        end
      end
    end

    // bin port register, held in reset until the partition has raised bin_ready
    prb_pipe #(
      .WIDTH (BIN_WIDTH)
    ) u_bin_port (
      .clk       (clk),
      .rst_n     (bin_port_rst_n && bin_up[BIN_STAGES]),
      .in_valid  (bin_valid[i]),
      .in_data   ({bin_first[i], bin_last[i], bin_data[28*i +: 28]}),
      .in_ready  (bin_port_ready[i]),
      .out_valid (bin_stage_valid[0]),
      .out_data  (bin_stage_data[0]),
      .out_ready (bin_stage_ready[0])
    );

    for (genvar s = 0; s < BIN_STAGES; s++) begin : g_bin_spine
      prb_pipe #(
        .WIDTH (BIN_WIDTH),
        .SKID  (1'b0)
      ) u_bin_spine (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (bin_stage_valid[s]),
        .in_data   (bin_stage_data[s]),
        .in_ready  (bin_stage_ready[s]),
        .out_valid (bin_stage_valid[s + 1]),
        .out_data  (bin_stage_data[s + 1]),
        .out_ready (bin_stage_ready[s + 1])
      );
    end

    prb_pipe #(
      .WIDTH (BIN_WIDTH)
    ) u_bin_channel (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (bin_stage_valid[BIN_STAGES]),
      .in_data   (bin_stage_data[BIN_STAGES]),
      .in_ready  (bin_stage_ready[BIN_STAGES]),
      .out_valid (channel_bin_valid[i]),
      .out_data  ({channel_bin_first[i], channel_bin_last[i], channel_bin_data[28*i +: 28]}),
      .out_ready (channel_bin_ready[i])
    );

    // bins accepted at the bin port and bins entering the partition, for the register port
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bin_accept[i] <= 1'b0;
        bin_enter[i] <= 1'b0;
      end else begin
        bin_accept[i] <= bin_valid[i] && bin_ready[i];
        bin_enter[i] <= channel_bin_valid[i] && channel_bin_ready[i];
      end
    end

    prb_pipe #(
      .WIDTH (POINT_WIDTH)
    ) u_point_channel (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (channel_point_valid[i]),
      .in_data   (channel_point_data[32*i +: 32]),
      .in_ready  (channel_point_ready[i]),
      .out_valid (point_stage_valid[0]),
      .out_data  (point_stage_data[0]),
      .out_ready (point_stage_ready[0])
    );

    for (genvar s = 0; s < POINT_STAGES; s++) begin : g_point_spine
      prb_pipe #(
        .WIDTH (POINT_WIDTH),
        .SKID  (1'b0)
      ) u_point_spine (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (point_stage_valid[s]),
        .in_data   (point_stage_data[s]),
        .in_ready  (point_stage_ready[s]),
        .out_valid (point_stage_valid[s + 1]),
        .out_data  (point_stage_data[s + 1]),
        .out_ready (point_stage_ready[s + 1])
      );
    end

    assign lane_valid[i] = point_stage_valid[POINT_STAGES];
    assign lane_data[32*i +: 32] = point_stage_data[POINT_STAGES];
    assign point_stage_ready[POINT_STAGES] = lane_ready[i];
  end

  // partitions, north row 0 to 3 and south row 4 to 7, west to east
  prb_channel u_channel0 (
    .clk         (clk),
    .rst_n       (channel_rst_n[0]),
    .bin_valid   (channel_bin_valid[0]),
    .bin_first   (channel_bin_first[0]),
    .bin_last    (channel_bin_last[0]),
    .bin_data    (channel_bin_data[27:0]),
    .bin_ready   (channel_bin_ready[0]),
    .point_valid (channel_point_valid[0]),
    .point_data  (channel_point_data[31:0]),
    .point_ready (channel_point_ready[0]),
    .desc_valid  (channel_desc_valid[0]),
    .desc_data   (channel_desc_data[63:0]),
    .desc_ready  (channel_desc_ready[0]),
    .desc_free   (channel_desc_free[0]),
    .cfg_sel     (cfg_sel[0]),
    .cfg_wr      (cfg_wr[0]),
    .cfg_addr    (cfg_addr[7:0]),
    .cfg_wdata   (cfg_wdata[31:0]),
    .cfg_rdata   (cfg_rdata[31:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:0]),
    .scan_out    (scan_out[11:0])
  );

  prb_channel u_channel1 (
    .clk         (clk),
    .rst_n       (channel_rst_n[1]),
    .bin_valid   (channel_bin_valid[1]),
    .bin_first   (channel_bin_first[1]),
    .bin_last    (channel_bin_last[1]),
    .bin_data    (channel_bin_data[55:28]),
    .bin_ready   (channel_bin_ready[1]),
    .point_valid (channel_point_valid[1]),
    .point_data  (channel_point_data[63:32]),
    .point_ready (channel_point_ready[1]),
    .desc_valid  (channel_desc_valid[1]),
    .desc_data   (channel_desc_data[127:64]),
    .desc_ready  (channel_desc_ready[1]),
    .desc_free   (channel_desc_free[1]),
    .cfg_sel     (cfg_sel[1]),
    .cfg_wr      (cfg_wr[1]),
    .cfg_addr    (cfg_addr[15:8]),
    .cfg_wdata   (cfg_wdata[63:32]),
    .cfg_rdata   (cfg_rdata[63:32]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:12]),
    .scan_out    (scan_out[23:12])
  );

  prb_channel u_channel2 (
    .clk         (clk),
    .rst_n       (channel_rst_n[2]),
    .bin_valid   (channel_bin_valid[2]),
    .bin_first   (channel_bin_first[2]),
    .bin_last    (channel_bin_last[2]),
    .bin_data    (channel_bin_data[83:56]),
    .bin_ready   (channel_bin_ready[2]),
    .point_valid (channel_point_valid[2]),
    .point_data  (channel_point_data[95:64]),
    .point_ready (channel_point_ready[2]),
    .desc_valid  (channel_desc_valid[2]),
    .desc_data   (channel_desc_data[191:128]),
    .desc_ready  (channel_desc_ready[2]),
    .desc_free   (channel_desc_free[2]),
    .cfg_sel     (cfg_sel[2]),
    .cfg_wr      (cfg_wr[2]),
    .cfg_addr    (cfg_addr[23:16]),
    .cfg_wdata   (cfg_wdata[95:64]),
    .cfg_rdata   (cfg_rdata[95:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:24]),
    .scan_out    (scan_out[35:24])
  );

  prb_channel u_channel3 (
    .clk         (clk),
    .rst_n       (channel_rst_n[3]),
    .bin_valid   (channel_bin_valid[3]),
    .bin_first   (channel_bin_first[3]),
    .bin_last    (channel_bin_last[3]),
    .bin_data    (channel_bin_data[111:84]),
    .bin_ready   (channel_bin_ready[3]),
    .point_valid (channel_point_valid[3]),
    .point_data  (channel_point_data[127:96]),
    .point_ready (channel_point_ready[3]),
    .desc_valid  (channel_desc_valid[3]),
    .desc_data   (channel_desc_data[255:192]),
    .desc_ready  (channel_desc_ready[3]),
    .desc_free   (channel_desc_free[3]),
    .cfg_sel     (cfg_sel[3]),
    .cfg_wr      (cfg_wr[3]),
    .cfg_addr    (cfg_addr[31:24]),
    .cfg_wdata   (cfg_wdata[127:96]),
    .cfg_rdata   (cfg_rdata[127:96]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:36]),
    .scan_out    (scan_out[47:36])
  );

  prb_channel u_channel4 (
    .clk         (clk),
    .rst_n       (channel_rst_n[4]),
    .bin_valid   (channel_bin_valid[4]),
    .bin_first   (channel_bin_first[4]),
    .bin_last    (channel_bin_last[4]),
    .bin_data    (channel_bin_data[139:112]),
    .bin_ready   (channel_bin_ready[4]),
    .point_valid (channel_point_valid[4]),
    .point_data  (channel_point_data[159:128]),
    .point_ready (channel_point_ready[4]),
    .desc_valid  (channel_desc_valid[4]),
    .desc_data   (channel_desc_data[319:256]),
    .desc_ready  (channel_desc_ready[4]),
    .desc_free   (channel_desc_free[4]),
    .cfg_sel     (cfg_sel[4]),
    .cfg_wr      (cfg_wr[4]),
    .cfg_addr    (cfg_addr[39:32]),
    .cfg_wdata   (cfg_wdata[159:128]),
    .cfg_rdata   (cfg_rdata[159:128]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:48]),
    .scan_out    (scan_out[59:48])
  );

  prb_channel u_channel5 (
    .clk         (clk),
    .rst_n       (channel_rst_n[5]),
    .bin_valid   (channel_bin_valid[5]),
    .bin_first   (channel_bin_first[5]),
    .bin_last    (channel_bin_last[5]),
    .bin_data    (channel_bin_data[167:140]),
    .bin_ready   (channel_bin_ready[5]),
    .point_valid (channel_point_valid[5]),
    .point_data  (channel_point_data[191:160]),
    .point_ready (channel_point_ready[5]),
    .desc_valid  (channel_desc_valid[5]),
    .desc_data   (channel_desc_data[383:320]),
    .desc_ready  (channel_desc_ready[5]),
    .desc_free   (channel_desc_free[5]),
    .cfg_sel     (cfg_sel[5]),
    .cfg_wr      (cfg_wr[5]),
    .cfg_addr    (cfg_addr[47:40]),
    .cfg_wdata   (cfg_wdata[191:160]),
    .cfg_rdata   (cfg_rdata[191:160]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[71:60]),
    .scan_out    (scan_out[71:60])
  );

  prb_channel u_channel6 (
    .clk         (clk),
    .rst_n       (channel_rst_n[6]),
    .bin_valid   (channel_bin_valid[6]),
    .bin_first   (channel_bin_first[6]),
    .bin_last    (channel_bin_last[6]),
    .bin_data    (channel_bin_data[195:168]),
    .bin_ready   (channel_bin_ready[6]),
    .point_valid (channel_point_valid[6]),
    .point_data  (channel_point_data[223:192]),
    .point_ready (channel_point_ready[6]),
    .desc_valid  (channel_desc_valid[6]),
    .desc_data   (channel_desc_data[447:384]),
    .desc_ready  (channel_desc_ready[6]),
    .desc_free   (channel_desc_free[6]),
    .cfg_sel     (cfg_sel[6]),
    .cfg_wr      (cfg_wr[6]),
    .cfg_addr    (cfg_addr[55:48]),
    .cfg_wdata   (cfg_wdata[223:192]),
    .cfg_rdata   (cfg_rdata[223:192]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[83:72]),
    .scan_out    (scan_out[83:72])
  );

  prb_channel u_channel7 (
    .clk         (clk),
    .rst_n       (channel_rst_n[7]),
    .bin_valid   (channel_bin_valid[7]),
    .bin_first   (channel_bin_first[7]),
    .bin_last    (channel_bin_last[7]),
    .bin_data    (channel_bin_data[223:196]),
    .bin_ready   (channel_bin_ready[7]),
    .point_valid (channel_point_valid[7]),
    .point_data  (channel_point_data[255:224]),
    .point_ready (channel_point_ready[7]),
    .desc_valid  (channel_desc_valid[7]),
    .desc_data   (channel_desc_data[511:448]),
    .desc_ready  (channel_desc_ready[7]),
    .desc_free   (channel_desc_free[7]),
    .cfg_sel     (cfg_sel[7]),
    .cfg_wr      (cfg_wr[7]),
    .cfg_addr    (cfg_addr[63:56]),
    .cfg_wdata   (cfg_wdata[255:224]),
    .cfg_rdata   (cfg_rdata[255:224]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[95:84]),
    .scan_out    (scan_out[95:84])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[103:96] = '0;

endmodule
