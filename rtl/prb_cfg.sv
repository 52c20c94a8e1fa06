module prb_cfg #(
  parameter int TAPS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       cfg_sel,
  input  logic                       cfg_wr,
  input  logic [7:0]                 cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,

  output logic [10:0]                span_first,
  output logic [10:0]                span_count_minus_1,
  output logic                       span_count_ok,
  output logic                       span_count_zero,
  output logic [3:0]                 span_limit,
  output logic [11:0]                seed,

  input  logic                       apply_start,
  output logic [7:0][TAPS-1:0][11:0] coef_active,

  input  logic [1:0]                 queued,
  input  logic                       accumulating,
  input  logic                       interpolating,
  input  logic [1:0]                 sets_busy,

  input  logic                       count_left,
  input  logic                       count_rejected,
  input  logic                       count_incomplete,
  input  logic                       count_stray,
  input  logic [1:0]                 count_framing
);

  localparam int WORDS = (TAPS + 1) / 2;

  localparam logic [7:0] ADDR_SPAN = 8'h00;
  localparam logic [7:0] ADDR_SEED = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATE = 8'h03;
  localparam logic [7:0] ADDR_GROUPS = 8'h04;
  localparam logic [7:0] ADDR_ERRORS = 8'h05;

  logic        write;
  logic        read;
  logic        shadow_write;
  logic [10:0] span_count;
  logic [10:0] write_count;
  logic        apply;
  logic        copy;
  logic [15:0] groups_left;
  logic [15:0] groups_rejected;
  logic [7:0]  errors_incomplete;
  logic [7:0]  errors_stray;
  logic [7:0]  errors_framing;

  wire [7:0][TAPS-1:0][11:0] coef_shadow;

  assign write = cfg_sel && cfg_wr;
  assign read = cfg_sel && !cfg_wr;
  assign shadow_write = write && cfg_addr[7:5] == 3'b010;
  assign write_count = cfg_wdata[26:16];
  assign copy = apply_start && apply;

  // the checks on COUNT are kept in flops beside SPAN, so that a group start reads them directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_first <= '0;
      span_count <= '0;
      span_count_minus_1 <= '1;
      span_count_ok <= 1'b0;
      span_count_zero <= 1'b1;
      span_limit <= '0;
    end else if (write && cfg_addr == ADDR_SPAN) begin
      span_first <= cfg_wdata[10:0];
      span_count <= write_count;
      span_count_minus_1 <= write_count - 11'd1;
      span_count_ok <= write_count != '0 && write_count <= 11'd1920;
      span_count_zero <= write_count == '0;
      span_limit <= write_count >= 11'd8 ? 4'd8 : write_count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed <= '0;
    end else if (write && cfg_addr == ADDR_SEED) begin
      seed <= cfg_wdata[11:0];
    end
  end

  // a write of 1 in the cycle of a copy keeps APPLY set, so the next group copies again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else if (write && cfg_addr == ADDR_CONTROL && cfg_wdata[0]) begin
      apply <= 1'b1;
    end else if (copy) begin
      apply <= 1'b0;
    end
  end

  // shadow coefficients, one gate per register word
  for (genvar phase = 0; phase < 8; phase++) begin : g_phase
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic        load;
      logic        gated_clk;
      logic [11:0] even_tap;

      assign load = !rst_n || (shadow_write && cfg_addr[4:0] == 5'(4 * phase + word));

      prb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .scan_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          even_tap <= '0;
        end else begin
          even_tap <= cfg_wdata[11:0];
        end
      end

      assign coef_shadow[phase][2 * word] = even_tap;

      if (2 * word + 1 < TAPS) begin : g_odd
        logic [11:0] odd_tap;

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            odd_tap <= '0;
          end else begin
            odd_tap <= cfg_wdata[27:16];
          end
        end

        assign coef_shadow[phase][2 * word + 1] = odd_tap;
      end
    end
  end

  // active coefficients
  logic active_load;
  logic active_clk;

  assign active_load = !rst_n || copy;

  prb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .scan_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      coef_active <= '0;
    end else begin
      coef_active <= coef_shadow;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= '0;
      groups_rejected <= '0;
      errors_incomplete <= '0;
      errors_stray <= '0;
      errors_framing <= '0;
    end else begin
      groups_left <= groups_left + 16'(count_left);
      groups_rejected <= groups_rejected + 16'(count_rejected);
      errors_incomplete <= errors_incomplete + 8'(count_incomplete);
      errors_stray <= errors_stray + 8'(count_stray);
      errors_framing <= errors_framing + 8'(count_framing);
    end
  end

  // read data
  logic [31:0] coef_word;
  logic [31:0] read_word;
  logic [7:0][TAPS-1:0][11:0] coef_table;
  logic [TAPS-1:0][11:0] coef_row;
  wire  [3:0][31:0] row_words;

  assign coef_table = cfg_addr[5] ? coef_active : coef_shadow;
  assign coef_row = coef_table[cfg_addr[4:2]];

  for (genvar word = 0; word < 4; word++) begin : g_row_word
    if (2 * word + 1 < TAPS) begin : g_pair
      assign row_words[word] = {4'd0, coef_row[2 * word + 1], 4'd0, coef_row[2 * word]};
    end else if (2 * word < TAPS) begin : g_single
      assign row_words[word] = {20'd0, coef_row[2 * word]};
    end else begin : g_none
      assign row_words[word] = '0;
    end
  end

  assign coef_word = row_words[cfg_addr[1:0]];

  always_comb begin
    read_word = '0;
    case (cfg_addr)
      ADDR_SPAN:    read_word = {5'd0, span_count, 5'd0, span_first};
      ADDR_SEED:    read_word = {20'd0, seed};
      ADDR_CONTROL: read_word = {31'd0, apply};
      ADDR_STATE:   read_word = {26'd0, sets_busy[1], sets_busy[0], interpolating, accumulating, queued};
      ADDR_GROUPS:  read_word = {groups_rejected, groups_left};
      ADDR_ERRORS:  read_word = {8'd0, errors_framing, errors_stray, errors_incomplete};
      default:      read_word = cfg_addr[7:6] == 2'b01 ? coef_word : '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read ? read_word : '0;
    end
  end

endmodule
