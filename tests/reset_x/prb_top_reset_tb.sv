`timescale 1ns/1ps

module prb_top_reset_tb;

  parameter bit CHECK_SCAN_OUT = 1'b1;

  localparam realtime HALF_PERIOD = 0.48828125ns;
  localparam realtime REG_HALF_PERIOD = 5ns;
  localparam int RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   bin_valid = '0;
  logic [7:0]   bin_first = '0;
  logic [7:0]   bin_last = '0;
  logic [223:0] bin_data = '0;
  logic [7:0]   bin_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic         res_ready = 1'b1;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         desc_ready;
  logic [7:0]   desc_space;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_wr = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  prb_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .bin_data   (bin_data),
    .bin_ready  (bin_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .desc_space (desc_space),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // The register clock starts a quarter period late so that its edges never
  // meet those of clk.
  initial begin
    #(REG_HALF_PERIOD / 2);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // reset and edge counts
  int edges = 0;
  int reset_edges = 0;
  int reg_edges = 0;
  int reg_reset_edges = 0;
  int checked = 0;
  int errors = 0;
  string first_error = "";

  always @(posedge clk) begin
    edges <= edges + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  function automatic void report(string text);
    if (errors == 0) begin
      first_error = $sformatf("%s at %0t (clk cycle %0d)", text, $realtime, edges);
    end
    errors++;
  endfunction

  // core side, sampled in the middle of every clk cycle
  always @(negedge clk) begin
    if (edges >= SETTLE_CYCLES) begin
      checked++;
      if ($isunknown(bin_ready)) report($sformatf("bin_ready is unknown (%b)", bin_ready));
      if ($isunknown(res_valid)) report("res_valid is unknown");
      if ($isunknown(desc_ready)) report("desc_ready is unknown");
      if ($isunknown(desc_space)) report($sformatf("desc_space is unknown (%b)", desc_space));
      if (CHECK_SCAN_OUT && $isunknown(scan_out)) report($sformatf("scan_out is unknown (%h)", scan_out));
      if (res_valid === 1'b1 && $isunknown(res_data)) report("res_data is unknown while res_valid is high");
    end
    if (reset_edges >= SETTLE_CYCLES) begin
      if (bin_ready !== '0) report($sformatf("bin_ready is %b in reset", bin_ready));
      if (desc_ready !== 1'b0) report($sformatf("desc_ready is %b in reset", desc_ready));
      if (desc_space !== '0) report($sformatf("desc_space is %b in reset", desc_space));
      if (res_valid !== 1'b0) report($sformatf("res_valid is %b in reset", res_valid));
    end
  end

  // register side, sampled in the middle of every reg_clk cycle
  always @(negedge reg_clk) begin
    if (reg_edges >= SETTLE_CYCLES) begin
      if ($isunknown(reg_ack)) report("reg_ack is unknown");
      if ($isunknown(reg_rdata)) report($sformatf("reg_rdata is unknown (%h) with reg_ack %b", reg_rdata, reg_ack));
      else if (reg_ack === 1'b0 && reg_rdata != '0) report($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
    end
    if (reg_reset_edges >= SETTLE_CYCLES && reg_ack !== 1'b0) report($sformatf("reg_ack is %b in reset", reg_ack));
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read(logic [11:0] address);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = address;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) report($sformatf("no reg_ack for a read of %h", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) report($sformatf("reg_ack stays high after a read of %h", address));
    reg_addr = '0;
  endtask

  // A read of one channel also checks that the other seven drive zero onto the
  // shared read bus.
  task automatic read_registers(bit full);
    if (full) begin
      read(12'h000);
    end
    read(12'h001);
    read(12'h002);
    if (full) begin
      read(12'h003);
      read(12'h803);
    end
    read(12'h103);
  endtask

  task automatic out_of_reset(string phase);
    if (bin_ready !== 8'hff) report($sformatf("bin_ready is %b after %s", bin_ready, phase));
    if (desc_space !== 8'hff) report($sformatf("desc_space is %b after %s", desc_space, phase));
  endtask

  initial begin
    $timeformat(-12, 0, " ps", 0);

    // both resets from the unknown start
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    idle(IDLE_CYCLES);
    out_of_reset("both resets");
    read_registers(1'b1);

    // core reset alone
    idle(7);
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);
    out_of_reset("the core reset");
    read_registers(1'b0);

    // register reset alone
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2 * SETTLE_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    idle(IDLE_CYCLES);
    out_of_reset("the register reset");
    read_registers(1'b0);
    idle(8);

    if (errors == 0) begin
      $display("RESET X PASS: prb_top, %0d cycles checked", checked);
    end else begin
      $display("RESET X FAIL: %s, %0d errors", first_error, errors);
    end
    $finish;
  end

endmodule
