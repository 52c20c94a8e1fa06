`timescale 1ns/1ps

// One copy of the register port with the reset synchronizers in front of it, wired as in
// prb_top. The core side has no partitions: its read data and the router's count are zero.
module prb_regs_spread_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic         desc_port_rst_n;
  logic         bin_port_rst_n;
  logic         core_rst_n;
  logic [7:0]   channel_rst_n;
  logic         reg_rst_sync_n;
  logic         reg_rst_core_n;
  logic         core_rst_reg_n;
  logic [7:0]   cfg_sel;
  logic [7:0]   cfg_wr;
  logic [63:0]  cfg_addr;
  logic [255:0] cfg_wdata;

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
    .dropped        (16'd0),
    .bin_accept     (8'd0),
    .bin_enter      (8'd0),
    .cfg_sel        (cfg_sel),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (256'd0)
  );

endmodule

// The fall of rst_n is asynchronous to reg_clk, so at the reg_clk edge that first sees a
// core-domain request it can reach some flops of the register port's decision before the edge
// and others after it. A zero-delay simulation samples every flop alike, so the spread is
// modelled with two copies of the port that see the same inputs: in copy B rst_n falls just
// before that edge and in copy A just after it. Right after the edge a chosen set of the
// decision flops is copied from B into A, which gives A the state that a spread arrival leaves.
// The port never hangs (Guastalla-PRB specification, Register port and its crossing), so copy A
// must then complete the access in progress and acknowledge every later one, during the core
// reset and after it (interface specification, Resets). A design whose decision flops all see
// one registered value holds the same decision in both copies, and the copy changes nothing.
module prb_regs_spread_tb;

  localparam realtime HALF_PERIOD = 0.48828125ns;
  localparam realtime REG_HALF_PERIOD = 5ns;
  localparam realtime SPREAD = 0.01ns;
  localparam int ACK_LIMIT = 64;
  localparam logic [31:0] ID_VALUE = 32'h5052_4201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SCRATCH = 12'h002;

  // the decision flops, in groups
  localparam int REQUEST = 1;
  localparam int STATE = 2;
  localparam int ACK = 4;
  localparam int RDATA = 8;
  localparam int RESET_ACCESS = 16;
  localparam int HELD = 32;
  localparam int ALL = 63;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n_a = 1'b0;
  logic        rst_n_b = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack_a;
  logic        reg_ack_b;
  logic [31:0] reg_rdata_a;
  logic [31:0] reg_rdata_b;

  prb_regs_spread_copy a (
    .clk       (clk),
    .rst_n     (rst_n_a),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack_a),
    .reg_rdata (reg_rdata_a)
  );

  prb_regs_spread_copy b (
    .clk       (clk),
    .rst_n     (rst_n_b),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack_b),
    .reg_rdata (reg_rdata_b)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // reg_clk starts off the phase of clk, so that their edges never meet
  initial begin
    #(REG_HALF_PERIOD / 2 + 0.1ns);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // host of copy A, driving and sampling at the falling edge of reg_clk
  string fault;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data, input string what,
                        output logic [31:0] rdata);
    int waited;
    rdata = '0;
    if (fault != "") return;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = addr;
    reg_wdata = write ? data : 32'd0;
    waited = 0;
    while (reg_ack_a !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack_a !== 1'b1) fault = $sformatf("%s: no reg_ack within %0d reg_clk cycles", what, ACK_LIMIT);
    rdata = reg_rdata_a;
    reg_req = 1'b0;
    waited = 0;
    while (fault == "" && reg_ack_a !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (fault == "" && reg_ack_a !== 1'b0) fault = $sformatf("%s: reg_ack still high %0d reg_clk cycles after reg_req fell", what, ACK_LIMIT);
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    access(1'b0, addr, '0, what, data);
    if (fault == "" && data !== value) fault = $sformatf("%s: read %08h, expected %08h", what, data, value);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    access(1'b1, addr, value, what, data);
  endtask

  function automatic string differences();
    string text;
    text = "";
    if (a.u_regs.request !== b.u_regs.request) text = {text, " request"};
    if (a.u_regs.port_state !== b.u_regs.port_state) text = {text, " port_state"};
    if (a.u_regs.port_ack !== b.u_regs.port_ack) text = {text, " port_ack"};
    if (a.u_regs.port_rdata !== b.u_regs.port_rdata) text = {text, " port_rdata"};
    if (a.u_regs.reset_access !== b.u_regs.reset_access) text = {text, " reset_access"};
    if (a.u_regs.held_wr !== b.u_regs.held_wr || a.u_regs.held_addr !== b.u_regs.held_addr || a.u_regs.held_wdata !== b.u_regs.held_wdata)
      text = {text, " held_*"};
    if (text == "") text = " none";
    return text;
  endfunction

  task automatic copy_from_b(int flops);
    if (flops & REQUEST) a.u_regs.request = b.u_regs.request;
    // The state is an enumeration of each copy's own, so it is matched by name.
    if (flops & STATE) begin
      a.u_regs.port_state = a.u_regs.port_state.first();
      repeat (a.u_regs.port_state.num()) begin
        if (a.u_regs.port_state.name() != b.u_regs.port_state.name()) a.u_regs.port_state = a.u_regs.port_state.next();
      end
    end
    if (flops & ACK) a.u_regs.port_ack = b.u_regs.port_ack;
    if (flops & RDATA) a.u_regs.port_rdata = b.u_regs.port_rdata;
    if (flops & RESET_ACCESS) a.u_regs.reset_access = b.u_regs.reset_access;
    if (flops & HELD) begin
      a.u_regs.held_wr = b.u_regs.held_wr;
      a.u_regs.held_addr = b.u_regs.held_addr;
      a.u_regs.held_wdata = b.u_regs.held_wdata;
    end
  endtask

  // Both copies from reset, SCRATCH written, read and written again, so that they hold the same
  // access, then a read of SCRATCH whose first reg_clk edge meets the fall of rst_n. The flops
  // given are copied from B (the branch taken with the core in reset) into A (the branch taken
  // with the core out of it).
  string differ;

  task automatic spread(int flops, output string result);
    logic [31:0] data;
    int waited;

    fault = "";
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    rst_n_a = 1'b0;
    rst_n_b = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    repeat (8) @(negedge reg_clk);
    write(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH written before the core reset");
    expect_read(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH read before the core reset");
    write(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH written again before the core reset");
    if (fault != "") begin
      result = {"setup: ", fault};
      return;
    end

    // the read in progress when rst_n falls
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_wr = 1'b0;
    reg_addr = ADDR_SCRATCH;
    #(REG_HALF_PERIOD - SPREAD);
    rst_n_b = 1'b0;
    @(posedge reg_clk);
    #(SPREAD);
    rst_n_a = 1'b0;
    #(SPREAD);
    differ = differences();
    copy_from_b(flops);
    waited = 0;
    while (reg_ack_a !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack_a !== 1'b1) fault = $sformatf("SCRATCH read in progress when rst_n fell: no reg_ack within %0d reg_clk cycles", ACK_LIMIT);
    data = reg_rdata_a;
    if (fault == "" && data !== 32'h1234_5678 && data !== 32'd0)
      fault = $sformatf("SCRATCH read in progress when rst_n fell: read %08h, expected 12345678 or zero", data);
    reg_req = 1'b0;
    waited = 0;
    while (fault == "" && reg_ack_a !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (fault == "" && reg_ack_a !== 1'b0)
      fault = $sformatf("SCRATCH read in progress when rst_n fell: reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT);

    // during the core reset, answered by the port itself
    expect_read(ADDR_ID, ID_VALUE, "ID read during the core reset");
    access(1'b0, ADDR_STATUS, '0, "STATUS read during the core reset", data);
    expect_read(ADDR_SCRATCH, 32'd0, "SCRATCH read during the core reset");

    // after the core reset
    @(negedge clk);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    repeat (8) @(negedge reg_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID read after the core reset");
    write(ADDR_STATUS, 32'h1, "STATUS write after the core reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS read after the core reset");
    write(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH write after the core reset");
    expect_read(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH read after the core reset");
    result = fault;
  endtask

  int case_flops[$];
  string case_names[$];

  task automatic add_case(int flops, string name);
    case_flops.push_back(flops);
    case_names.push_back(name);
  endtask

  initial begin
    string result;
    string failed;
    int failures;

    add_case(ALL & ~REQUEST, "request from the core branch, the rest from the local one");
    add_case(ALL & ~STATE, "port_state from the core branch, the rest from the local one");
    add_case(REQUEST, "request from the local branch, the rest from the core one");
    add_case(STATE, "port_state from the local branch, the rest from the core one");
    add_case(ACK | RDATA, "port_ack and port_rdata from the local branch, the rest from the core one");
    add_case(RESET_ACCESS, "reset_access from the local branch, the rest from the core one");
    add_case(HELD, "held_* from the local branch, the rest from the core one");
    add_case(REQUEST | HELD, "request and held_* from the local branch, the rest from the core one");
    add_case(ALL, "every flop from the local branch");
    add_case(0, "every flop from the core branch");

    failures = 0;
    failed = "";
    foreach (case_flops[k]) begin
      spread(case_flops[k], result);
      if (k == 0) $display("decision flops that differ between the copies after the edge:%s", differ);
      if (result == "") begin
        $display("case %0d PASS: %s", k + 1, case_names[k]);
      end else begin
        $display("case %0d FAIL: %s: %s", k + 1, case_names[k], result);
        if (failures == 0) failed = $sformatf("%s: %s", case_names[k], result);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET SPREAD PASS: %0d cases, the register port answered every access", case_flops.size());
    end else begin
      $display("RESET SPREAD FAIL: %0d of %0d cases hang or misanswer the register port, first %s", failures, case_flops.size(), failed);
    end
    $finish;
  end

  // a bound on the whole run, so that a hang in the testbench itself ends it
  initial begin
    #(200us);
    $display("RESET SPREAD FAIL: the testbench did not finish within 200 us");
    $finish;
  end

endmodule
