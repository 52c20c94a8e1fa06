module prb_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,

  output logic       desc_port_rst_n,
  output logic       bin_port_rst_n,
  output logic       core_rst_n,
  output logic [7:0] channel_rst_n,

  output logic       reg_rst_sync_n,
  output logic       reg_rst_core_n,
  output logic       core_rst_reg_n
);

  logic       root_rst_n;
  logic [2:0] branch_rst_n;

  // synchronizers
  // The bin ports on the west edge have a synchronizer of their own, because
  // bin_ready is masked by it and the north edge is too far for its budget.
  prb_sync u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (desc_port_rst_n)
  );

  prb_sync u_bin_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (bin_port_rst_n)
  );

  prb_sync u_reg_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n),
    .d       (1'b1),
    .q       (reg_rst_sync_n)
  );

  prb_sync u_reg_core_sync (
    .clk     (clk),
    .clear_n (reg_rst_n),
    .d       (1'b1),
    .q       (reg_rst_core_n)
  );

  prb_sync u_core_reg_sync (
    .clk     (reg_clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_rst_reg_n)
  );

  // core reset tree
  // Synthesis would merge the branch and leaf flops, which have equal inputs.
  // Keep holds them apart, so that each is placed next to the logic it releases.
  // rst_n also clears every tree flop, so that the partitions and the top's own
  // logic are in reset from power-up, not from the third edge. The tree's inputs
  // are still low when rst_n rises, so its release needs no recovery timing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_rst_n <= 1'b0;
    end else begin
      root_rst_n <= desc_port_rst_n;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_branch
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch_rst_n[b] <= 1'b0;
      end else begin
        branch_rst_n[b] <= root_rst_n;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_channel
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_rst_n[i] <= 1'b0;
      end else begin
        channel_rst_n[i] <= branch_rst_n[i / 4];
      end
    end
  end

  // The top's own logic leaves reset at the same edge as the partitions. Its
  // input comes straight from a branch flop, so the raw rst_n reaches only
  // register-to-register stages of the tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= branch_rst_n[2];
    end
  end

endmodule
