module prb_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       store_ce,
  input  logic [7:0]       store_we,
  input  logic [7:0][7:0]  store_addr,
  input  logic [7:0]       store_load,
  input  logic [63:0]      store_wdata,
  output logic [63:0]      store_rdata,
  input  logic [7:0]       store_busy,
  input  logic [7:0]       store_forward,
  input  logic [7:0]       store_forward_word,
  input  logic [63:0]      store_forward_data,

  input  logic [1:0]       pend_valid,
  input  logic [1:0]       pend_set,
  input  logic [1:0][9:0]  pend_pair,

  input  logic             rd_req,
  input  logic             rd_set,
  input  logic [10:0]      rd_index,
  output logic             rd_grant,
  output logic             rd_valid,
  output logic [31:0]      rd_point
);

  logic [7:0]       ram_ce;
  logic [7:0]       ram_we;
  logic [7:0][7:0]  ram_addr;
  logic [7:0][63:0] ram_wdata;
  logic [7:0][63:0] ram_rdata;

  logic [2:0]       rd_ram;
  logic [9:0]       rd_pair;
  logic [7:0]       rd_address;
  logic             rd_pending;
  logic             rd_forward;
  logic [7:0]       rd_hit;

  logic [7:0]       store_select_1;
  logic [7:0]       store_select_2;
  logic [7:0]       rd_select_1;
  logic [7:0]       rd_select_2;
  logic             rd_half_1;
  logic             rd_half_2;
  logic             rd_valid_1;
  logic             rd_valid_2;
  logic             rd_forward_1;
  logic             rd_forward_2;
  logic [63:0]      rd_word;

  // interpolator interlock
  assign rd_ram = {rd_set, rd_index[2:1]};
  assign rd_pair = rd_index[10:1];
  assign rd_address = rd_index[10:3];

  always_comb begin
    rd_pending = 1'b0;
    for (int stage = 0; stage < 2; stage++) begin
      if (pend_valid[stage] && pend_set[stage] == rd_set && pend_pair[stage] == rd_pair) begin
        rd_pending = 1'b1;
      end
    end
  end

  // A read of the word that the add stage writes takes the written word instead of the SRAM.
  // Its bank then carries the write, which has priority for the enable and the address.
  assign rd_forward = store_forward[rd_ram] && store_forward_word == rd_address;
  assign rd_grant = rd_req && (!store_busy[rd_ram] || rd_forward) && !rd_pending;

  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      rd_hit[ram] = rd_grant && rd_ram == 3'(ram);
    end
  end

  // sram input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 8'h00;
      ram_we <= 8'h00;
    end else begin
      ram_ce <= store_ce | rd_hit;
      ram_we <= store_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 8; ram++) begin
      if (store_ce[ram]) begin
        ram_addr[ram] <= store_addr[ram];
      end else if (rd_hit[ram]) begin
        ram_addr[ram] <= rd_address;
      end
      if (store_load[ram]) begin
        ram_wdata[ram] <= store_wdata;
      end
    end
  end

  prb_sram u_sram_a0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  prb_sram u_sram_a1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  prb_sram u_sram_a2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  prb_sram u_sram_a3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  prb_sram u_sram_b0 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  prb_sram u_sram_b1 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  prb_sram u_sram_b2 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  prb_sram u_sram_b3 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

  // read data selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_select_1 <= 8'h00;
      store_select_2 <= 8'h00;
      rd_select_1 <= 8'h00;
      rd_select_2 <= 8'h00;
      rd_valid_1 <= 1'b0;
      rd_valid_2 <= 1'b0;
      rd_valid <= 1'b0;
      rd_forward_1 <= 1'b0;
      rd_forward_2 <= 1'b0;
    end else begin
      store_select_1 <= store_ce & ~store_we;
      store_select_2 <= store_select_1;
      rd_select_1 <= rd_hit & {8{!rd_forward}};
      rd_select_2 <= rd_select_1;
      rd_valid_1 <= rd_grant;
      rd_valid_2 <= rd_valid_1;
      rd_valid <= rd_valid_2;
      rd_forward_1 <= rd_grant && rd_forward;
      rd_forward_2 <= rd_forward_1;
    end
  end

  always_ff @(posedge clk) begin
    rd_half_1 <= rd_index[0];
    rd_half_2 <= rd_half_1;
  end

  always_comb begin
    store_rdata = 64'h0;
    rd_word = 64'h0;
    for (int ram = 0; ram < 8; ram++) begin
      store_rdata = store_rdata | ({64{store_select_2[ram]}} & ram_rdata[ram]);
      rd_word = rd_word | ({64{rd_select_2[ram]}} & ram_rdata[ram]);
    end
    rd_word = rd_word | ({64{rd_forward_2}} & store_forward_data);
  end

  always_ff @(posedge clk) begin
    if (rd_valid_2) begin
      rd_point <= rd_half_2 ? rd_word[63:32] : rd_word[31:0];
    end
  end

  // request protocol
  logic             rd_waiting;
  logic             rd_waiting_set;
  logic [10:0]      rd_waiting_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_waiting <= 1'b0;
    end else begin
      rd_waiting <= rd_req && !rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    rd_waiting_set <= rd_set;
    rd_waiting_index <= rd_index;
  end

  always_ff @(posedge clk) begin
    if (rst_n && rd_waiting) begin
      assert (rd_req && rd_set == rd_waiting_set && rd_index == rd_waiting_index)
        else $error("interpolator read request changed before its grant");
    end
    if (rst_n && rd_grant && rd_forward) begin
      assert (store_we[rd_ram] && store_addr[rd_ram] == rd_address)
        else $error("read of word %0d is forwarded without its write to bank %0d", rd_address, rd_ram);
    end
  end

endmodule
