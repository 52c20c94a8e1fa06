`timescale 1ns/1ps

module prb_channel_reset_tb;

  parameter bit CHECK_SCAN_OUT = 1'b1;

  localparam realtime HALF_PERIOD = 0.48828125ns;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic        bin_last = 1'b0;
  logic [27:0] bin_data = '0;
  logic        bin_ready;
  logic        point_valid;
  logic [31:0] point_data;
  logic        point_ready = 1'b1;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        desc_free;
  logic        cfg_sel = 1'b0;
  logic        cfg_wr = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  prb_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_data    (bin_data),
    .bin_ready   (bin_ready),
    .point_valid (point_valid),
    .point_data  (point_data),
    .point_ready (point_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .desc_free   (desc_free),
    .cfg_sel     (cfg_sel),
    .cfg_wr      (cfg_wr),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // reset and edge counts
  int edges = 0;
  int reset_edges = 0;
  int checked = 0;
  int errors = 0;
  string first_error = "";

  always @(posedge clk) begin
    edges <= edges + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  function automatic void report(string text);
    if (errors == 0) begin
      first_error = $sformatf("%s at %0t (cycle %0d)", text, $realtime, edges);
    end
    errors++;
  endfunction

  // Control outputs are sampled in the middle of every cycle. Every channel
  // register resets to zero, so cfg_rdata must read zero throughout, reads
  // included.
  always @(negedge clk) begin
    if (edges >= SETTLE_CYCLES) begin
      checked++;
      if ($isunknown(bin_ready)) report("bin_ready is unknown");
      if ($isunknown(point_valid)) report("point_valid is unknown");
      if ($isunknown(desc_ready)) report("desc_ready is unknown");
      if ($isunknown(desc_free)) report("desc_free is unknown");
      if ($isunknown(cfg_rdata)) report($sformatf("cfg_rdata is unknown (%h)", cfg_rdata));
      else if (cfg_rdata != '0) report($sformatf("cfg_rdata is %h, not zero", cfg_rdata));
      if (CHECK_SCAN_OUT && $isunknown(scan_out)) report($sformatf("scan_out is unknown (%b)", scan_out));
      if (point_valid === 1'b1 && $isunknown(point_data)) report("point_data is unknown while point_valid is high");
    end
    if (reset_edges >= SETTLE_CYCLES) begin
      if (bin_ready !== 1'b0) report($sformatf("bin_ready is %b in reset", bin_ready));
      if (desc_ready !== 1'b0) report($sformatf("desc_ready is %b in reset", desc_ready));
      if (point_valid !== 1'b0) report($sformatf("point_valid is %b in reset", point_valid));
      if (desc_free !== 1'b0) report($sformatf("desc_free is %b in reset", desc_free));
    end
  end

  // SPAN, SEED, CONTROL, STATE, GROUPS, ERRORS, a shadow and an active coefficient
  logic [7:0] read_addresses [8] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h40, 8'h60};

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read(logic [7:0] address);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_wr = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_sel = 1'b0;
    cfg_addr = '0;
    idle(3);
  endtask

  initial begin
    $timeformat(-12, 0, " ps", 0);
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);

    // out of reset
    if (bin_ready !== 1'b1) report($sformatf("bin_ready is %b after %0d idle cycles", bin_ready, IDLE_CYCLES));

    // register reads
    foreach (read_addresses[index]) begin
      read(read_addresses[index]);
    end
    idle(8);

    if (errors == 0) begin
      $display("RESET X PASS: prb_channel, %0d cycles checked", checked);
    end else begin
      $display("RESET X FAIL: %s, %0d errors", first_error, errors);
    end
    $finish;
  end

endmodule
