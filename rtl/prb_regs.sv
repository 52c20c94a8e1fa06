module prb_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_sync_n,
  input  logic         core_rst_reg_n,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         reg_rst_core_n,
  input  logic         core_rst_n,

  input  logic [15:0]  dropped,
  input  logic [7:0]   bin_accept,
  input  logic [7:0]   bin_enter,

  output logic [7:0]   cfg_sel,
  output logic [7:0]   cfg_wr,
  output logic [63:0]  cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic [255:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SCRATCH = 12'h002;
  localparam logic [11:0] ADDR_DROPPED = 12'h003;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  port_state_t  port_state;
  logic         port_ack;
  logic [31:0]  port_rdata;
  logic         core_hit;
  logic         core_in_reset;
  logic [31:0]  local_rdata;
  logic         reset_access;
  logic         request;
  logic         held_wr;
  logic [11:0]  held_addr;
  logic [31:0]  held_wdata;
  logic         acknowledge_sync;

  logic         request_sync;
  logic         request_armed;
  logic         access_start;
  logic         acknowledge;
  logic [5:0]   access_step;
  logic         access_wait;
  logic         access_hold;
  logic         access_launch;
  logic         access_bins;
  logic [2:0]   count_channel;
  logic [7:0][2:0] in_top;
  logic [2:0]   ahead;
  logic [2:0]   ahead_now;
  logic         access_wr;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_channel;
  logic [7:0]   access_select;
  logic [31:0]  access_rdata;
  logic [7:0]   request_sel;
  logic         request_wr;
  logic [7:0]   request_addr;
  logic [31:0]  request_wdata;
  logic [255:0] channel_data;
  logic [31:0]  channel_rdata;
  logic [31:0]  hold_rdata;
  logic [31:0]  scratch;

  // core reset state for the decision
  // The synchronizer's output falls as soon as rst_n does, with no relation to
  // reg_clk. Read through this flop, it is one value for every flop of the
  // decision below.
  always_ff @(posedge reg_clk) begin
    core_in_reset <= !core_rst_reg_n;
  end

  // register port decode
  assign core_hit = reg_addr == ADDR_SCRATCH || reg_addr == ADDR_DROPPED || (reg_addr >= 12'h100 && reg_addr <= 12'h8ff);

  always_comb begin
    local_rdata = 32'd0;
    if (!reg_wr && reg_addr == ADDR_ID) begin
      local_rdata = ID_VALUE;
    end
    if (!reg_wr && reg_addr == ADDR_STATUS) begin
      local_rdata = {30'd0, core_in_reset, reset_access};
    end
  end

  // register port handshake
  // Core-domain accesses wait for the acknowledge of the previous one to fall,
  // and are answered here while the core is in reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      port_state <= PORT_IDLE;
      port_ack <= 1'b0;
      port_rdata <= '0;
      reset_access <= 1'b0;
      request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && core_hit && !core_in_reset) begin
            if (!acknowledge_sync) begin
              request <= 1'b1;
              port_state <= PORT_CORE;
            end
          end else if (reg_req) begin
            port_ack <= 1'b1;
            port_rdata <= local_rdata;
            port_state <= PORT_DONE;
            if (core_hit) begin
              reset_access <= 1'b1;
            end else if (reg_wr && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
              reset_access <= 1'b0;
            end
          end
        end
        PORT_CORE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            port_ack <= 1'b1;
            port_rdata <= hold_rdata;
            port_state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            port_ack <= 1'b0;
            port_rdata <= '0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // reg_ack falls as soon as reg_rst_n does
  assign reg_ack = port_ack && reg_rst_sync_n;
  assign reg_rdata = port_rdata & {32{reg_rst_sync_n}};

  // held until the next request, so the core side can sample them after request_sync
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req && core_hit && !core_in_reset && !acknowledge_sync) begin
      held_wr <= reg_wr;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // The handshake synchronizers have no clear. Each domain stays in reset for
  // at least two of its own edges, which flushes them.
  prb_sync u_request_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_sync)
  );

  prb_sync u_acknowledge_sync (
    .clk     (reg_clk),
    .clear_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // core side of the handshake
  // A reg_rst_n pulse shorter than a reg_clk cycle can leave the old request
  // standing after the core side has left reset, so a request only counts
  // once it has been seen low since that reset.
  always_ff @(posedge clk) begin
    if (!reg_rst_core_n) begin
      request_armed <= 1'b0;
    end else if (!request_sync) begin
      request_armed <= 1'b1;
    end
  end

  assign access_start = request_sync && request_armed && !acknowledge && access_step == 6'd0 && !access_wait;

  // access_step[0] is high in the cycle after the held request is sampled, and
  // the access is launched from there or, for a held write, later. Steps 1 to 5
  // count from the launch: step 2 presents the access at the partitions, their
  // data returns in step 4, is registered beside each partition in step 5 and
  // acknowledged at the end of it.
  assign access_launch = (access_step[0] || access_wait) && !access_hold;

  always_ff @(posedge clk) begin
    if (!reg_rst_core_n) begin
      access_step <= '0;
      access_wait <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_step <= {access_step[4:1], access_launch, access_start};
      access_wait <= (access_step[0] || access_wait) && access_hold;
      if (access_step[5]) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // bins of each channel in the top's slices, from the block's bin port to the partition
  for (genvar i = 0; i < 8; i++) begin : g_in_top
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        in_top[i] <= '0;
      end else begin
        in_top[i] <= in_top[i] + 3'(bin_accept[i]) - 3'(bin_enter[i]);
      end
    end
  end

  // SPAN and SEED writes wait for the bins ahead of them
  // A group takes SPAN and SEED as they stood when its first bin was accepted
  // at the block's bin port, and the partition takes them when the bin enters.
  // A write of either waits until the channel's bins counted in the top in its
  // step 0 have entered the partition. Step 0 ends four clk edges after the
  // request's reg_clk edge at the earliest, and in_top then counts the bins
  // accepted up to two edges before, so every bin accepted before reg_req rose
  // is counted.
  assign count_channel = access_addr[10:8] - 3'd1;
  assign ahead_now = access_step[0] ? in_top[count_channel] : ahead;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_now - 3'(ahead_now != 3'd0 && bin_enter[count_channel]);
    end
  end

  assign access_bins = access_channel && access_wr && access_addr[7:1] == 7'd0;
  assign access_hold = access_bins && ahead_now != 3'd0;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_wr <= held_wr;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // channel c is at 0x100 * (c + 1)
  assign access_channel = access_addr[11:8] >= 4'd1 && access_addr[11:8] <= 4'd8;

  for (genvar i = 0; i < 8; i++) begin : g_select
    assign access_select[i] = access_channel && access_addr[11:8] == 4'(i + 1);
  end

  // cfg bus
  // A shared stage in the middle of the spine, then a register set of each
  // partition's own beside its pins.
  always_ff @(posedge clk) begin
    if (!reg_rst_core_n) begin
      request_sel <= '0;
    end else begin
      request_sel <= access_launch ? access_select : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_launch) begin
      request_wr <= access_wr;
      request_addr <= access_addr[7:0];
    end
  end

  // zero outside step 1, so that the partition registers can take read data
  always_ff @(posedge clk) begin
    request_wdata <= access_launch ? access_wdata : 32'd0;
  end

  // The register that drives a partition's cfg_wdata also takes its cfg_rdata.
  // It holds the write data in step 2 and the read data in step 5, because
  // each bus is zero outside its own cycle of the access.
  for (genvar i = 0; i < 8; i++) begin : g_channel
    logic        sel;
    logic        wr;
    logic [7:0]  addr;
    logic [31:0] data;

    always_ff @(posedge clk) begin
      if (!reg_rst_core_n) begin
        sel <= 1'b0;
      end else begin
        sel <= request_sel[i];
      end
    end

    // keep stops synthesis from merging the eight copies into one
    (* keep *) always_ff @(posedge clk) begin
      wr <= request_wr;
      addr <= request_addr;
    end

    always_ff @(posedge clk) begin
      data <= request_wdata | cfg_rdata[32*i +: 32];
    end

    assign cfg_sel[i] = sel;
    assign cfg_wr[i] = wr;
    assign cfg_addr[8*i +: 8] = addr;
    assign channel_data[32*i +: 32] = data;
  end

  assign cfg_wdata = channel_data;

  always_comb begin
    channel_rdata = 32'd0;
    for (int i = 0; i < 8; i++) begin
      channel_rdata = channel_rdata | channel_data[32*i +: 32];
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scratch <= '0;
    end else if (access_launch && access_wr && access_addr == ADDR_SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  always_comb begin
    access_rdata = channel_rdata;
    if (access_addr == ADDR_SCRATCH) begin
      access_rdata = scratch;
    end
    if (access_addr == ADDR_DROPPED) begin
      access_rdata = {16'd0, dropped};
    end
  end

  // read data stays put until the next access, and rst_n never clears it
  always_ff @(posedge clk) begin
    if (!reg_rst_core_n) begin
      hold_rdata <= '0;
    end else if (access_step[5]) begin
      hold_rdata <= access_wr ? 32'd0 : access_rdata;
    end
  end

endmodule
