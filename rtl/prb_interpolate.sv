module prb_interpolate #(
  parameter int TAPS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 set_filling,
  input  logic [1:0]                 set_ready,
  input  logic [1:0][1:0]            set_entry,
  output logic                       read_start,
  output logic                       read_start_set,
  output logic                       read_done,
  output logic                       read_done_set,

  input  logic [2:0][7:0]            entry_slots,
  input  logic [2:0][7:0]            record_valid,
  input  logic [2:0][7:0][2:0]       record_slot,
  input  logic [2:0][7:0][2:0]       record_offset,
  input  logic [2:0][2:0]            entry_spacing_minus_1,
  input  logic [2:0]                 entry_tag,
  input  logic [2:0][10:0]           entry_first,
  input  logic [2:0][10:0]           entry_count_minus_1,

  input  logic [2:0]                 flight_valid,
  input  logic [2:0]                 flight_set,
  input  logic [2:0][9:0]            flight_pair,

  output logic                       rd_req,
  output logic                       rd_set,
  output logic [10:0]                rd_index,
  input  logic                       rd_grant,
  input  logic                       rd_valid,
  input  logic [31:0]                rd_point,

  input  logic [7:0][TAPS-1:0][11:0] coef_active,
  output logic                       apply_start,

  output logic                       sum_valid,
  output logic [15:0]                sum_i,
  output logic [15:0]                sum_q,
  output logic                       sum_first,
  output logic                       sum_last,
  output logic [2:0]                 sum_slot,
  output logic                       sum_tag,
  input  logic                       advance
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int PRIMES = TAPS - 2 - HALF;
  localparam int DEPTH = 5;

  // marks that travel with each comb point read
  typedef struct packed {
    logic       comb_last;
    logic       group_first;
    logic       modem_final;
    logic [2:0] slot;
    logic [2:0] phase;
    logic [1:0] entry;
  } mark_t;

  typedef struct packed {
    logic [31:0] point;
    mark_t       mark;
  } item_t;

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_PICK,
    GEN_PLACE,
    GEN_ISSUE
  } gen_state_t;

  // read sequencer
  gen_state_t  gen_state;
  logic        read_set;
  logic        reading;
  logic [1:0]  gen_entry;
  logic [7:0]  gen_slots;
  logic [3:0]  gen_spacing;
  logic [4:0]  gen_spacing_twice;
  logic        gen_group_first;
  logic [2:0]  pick_slot;
  logic [2:0]  pick_offset;
  logic        pick_final;
  logic        gen_valid;
  logic [10:0] gen_index;
  logic [10:0] gen_room;
  mark_t       gen_mark;
  logic        load;
  logic [2:0]  reserved;

  logic [7:0]      lowest_slot;
  logic [2:0]      lowest_number;
  logic [7:0]      pick_match;
  logic [2:0]      pick_offset_now;
  logic [7:0]      picked_valid;
  logic [7:0][2:0] picked_slot;
  logic [7:0][2:0] picked_offset;
  logic [3:0]      idle_spacing;
  logic [10:0]     place_first;
  logic [10:0]     place_count_minus_1;
  logic [4:0]      place_reach;

  logic        req_valid;
  logic [10:0] req_index;
  logic        req_set;
  mark_t       req_mark;
  logic        granted;

  assign lowest_slot = gen_slots & (~gen_slots + 8'd1);
  assign picked_valid = record_valid[gen_entry];
  assign picked_slot = record_slot[gen_entry];
  assign picked_offset = record_offset[gen_entry];

  always_comb begin
    lowest_number = '0;
    pick_offset_now = '0;
    for (int slot = 0; slot < 8; slot++) begin
      lowest_number = lowest_number | (lowest_slot[slot] ? 3'(slot) : 3'd0);
    end
    for (int record = 0; record < 8; record++) begin
      pick_match[record] = picked_valid[record] && picked_slot[record] == lowest_number;
      pick_offset_now = pick_offset_now | (pick_match[record] ? picked_offset[record] : 3'd0);
    end
  end

  assign idle_spacing = {1'b0, entry_spacing_minus_1[set_entry[read_set]]} + 4'd1;
  assign place_first = entry_first[gen_entry];
  assign place_count_minus_1 = entry_count_minus_1[gen_entry];
  assign place_reach = 5'(pick_offset) + 5'(gen_spacing);

  assign granted = rd_req && rd_grant;
  assign load = gen_state == GEN_ISSUE && gen_valid && (!req_valid || granted) && reserved < 3'(DEPTH) && (reading || set_ready[read_set]);
  assign read_start = load && !reading;
  assign read_start_set = read_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_state <= GEN_IDLE;
      read_set <= 1'b0;
      reading <= 1'b0;
      gen_valid <= 1'b0;
    end else begin
      case (gen_state)
        GEN_IDLE: begin
          if (set_filling[read_set] || set_ready[read_set]) begin
            gen_state <= GEN_PICK;
          end
        end
        GEN_PICK: begin
          gen_state <= GEN_PLACE;
        end
        GEN_PLACE: begin
          gen_state <= GEN_ISSUE;
          gen_valid <= 1'b1;
        end
        default: begin
          if (load && gen_mark.comb_last && gen_mark.modem_final) begin
            gen_state <= GEN_IDLE;
            gen_valid <= 1'b0;
            read_set <= !read_set;
            reading <= 1'b0;
          end else if (load && gen_mark.comb_last) begin
            gen_state <= GEN_PICK;
            gen_valid <= 1'b0;
            reading <= 1'b1;
          end else if (load) begin
            reading <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (gen_state == GEN_IDLE) begin
      gen_entry <= set_entry[read_set];
      gen_slots <= entry_slots[set_entry[read_set]];
      gen_spacing <= idle_spacing;
      gen_spacing_twice <= {idle_spacing, 1'b0};
      gen_group_first <= 1'b1;
    end else if (gen_state == GEN_PICK) begin
      gen_slots <= gen_slots & ~lowest_slot;
      pick_slot <= lowest_number;
      pick_offset <= pick_offset_now;
      pick_final <= (gen_slots & ~lowest_slot) == 8'd0;
    end else if (gen_state == GEN_PLACE) begin
      gen_group_first <= 1'b0;
    end
  end

  // first comb point of a modem, then one step of the spacing per read
  always_ff @(posedge clk) begin
    if (gen_state == GEN_PLACE) begin
      gen_index <= place_first + 11'(pick_offset);
      gen_room <= place_count_minus_1 - 11'(pick_offset);
      gen_mark.comb_last <= place_count_minus_1 < 11'(place_reach);
      gen_mark.group_first <= gen_group_first;
      gen_mark.modem_final <= pick_final;
      gen_mark.slot <= pick_slot;
      gen_mark.phase <= pick_offset == 3'd0 ? 3'd0 : 3'(gen_spacing - 4'(pick_offset));
      gen_mark.entry <= gen_entry;
    end else if (load) begin
      gen_index <= gen_index + 11'(gen_spacing);
      gen_room <= gen_room - 11'(gen_spacing);
      gen_mark.comb_last <= gen_room < 11'(gen_spacing_twice);
      gen_mark.group_first <= 1'b0;
    end
  end

  // request register and the interlock with bins still in the input unit
  logic match_gen;
  logic match_req;
  logic next_valid;
  logic next_conflict;

  always_comb begin
    match_gen = 1'b0;
    match_req = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      match_gen = match_gen || (flight_valid[stage] && flight_set[stage] == read_set && flight_pair[stage] == gen_index[10:1]);
      match_req = match_req || (flight_valid[stage] && flight_set[stage] == req_set && flight_pair[stage] == req_index[10:1]);
    end
  end

  assign next_valid = load || (req_valid && !granted);
  assign next_conflict = load ? match_gen : match_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      req_valid <= next_valid;
      rd_req <= next_valid && !next_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_index <= gen_index;
      req_set <= read_set;
      req_mark <= gen_mark;
    end
  end

  assign rd_set = req_set;
  assign rd_index = req_index;

  // marks of the reads in flight, aligned with rd_valid
  logic [2:0]        return_valid;
  logic [2:0]        return_set;
  mark_t [2:0]       return_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    return_set <= {return_set[1:0], req_set};
    return_mark <= {return_mark[1:0], req_mark};
  end

  assign read_done = return_valid[2] && return_mark[2].comb_last && return_mark[2].modem_final;
  assign read_done_set = return_set[2];

  // comb point queue, with a bypass when empty
  item_t       queue [DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  item_t       incoming;
  item_t       head;
  logic        head_present;
  logic        pop;
  logic        queue_push;
  logic        queue_pop;

  assign incoming = {rd_point, return_mark[2]};
  assign head = queue_count != 3'd0 ? queue[queue_read] : incoming;
  assign head_present = queue_count != 3'd0 || rd_valid;
  assign queue_pop = pop && queue_count != 3'd0;
  assign queue_push = rd_valid && !(pop && queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      reserved <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      reserved <= reserved + 3'(load) - 3'(pop);
      if (queue_pop) begin
        queue_read <= queue_read == 3'(DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
      end
      if (queue_push) begin
        queue_write <= queue_write == 3'(DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= incoming;
    end
  end

  // output sequencer and tap window
  typedef enum logic [1:0] {
    OUT_NEXT,
    OUT_PRIME,
    OUT_EMIT
  } out_state_t;

  out_state_t             out_state;
  logic [TAPS-1:0][31:0]  window;
  logic                   comb_done;
  logic [10:0]            out_left;
  logic [2:0]             out_phase;
  logic [2:0]             out_spacing_minus_1;
  logic [2:0]             out_slot;
  logic                   out_tag;
  logic                   out_final;
  logic                   out_first;
  logic                   need_point;
  logic                   step;
  logic                   fill;
  logic                   shift;
  logic                   emit;

  always_comb begin
    case (out_state)
      OUT_NEXT:  need_point = 1'b1;
      OUT_PRIME: need_point = !comb_done;
      default:   need_point = out_phase == 3'd0 && !comb_done;
    endcase
  end

  assign step = advance && (!need_point || head_present);
  assign pop = step && need_point;
  assign fill = step && out_state == OUT_NEXT;
  assign shift = step && (out_state == OUT_PRIME || (out_state == OUT_EMIT && out_phase == 3'd0));

  // the priming shift also emits position 0 when that position needs no shift of its own
  assign emit = step && (out_state == OUT_EMIT || (out_state == OUT_PRIME && out_phase != 3'd0));
  assign apply_start = fill && head.mark.group_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_NEXT;
    end else if (fill && PRIMES > 0) begin
      out_state <= OUT_PRIME;
    end else if (fill) begin
      out_state <= OUT_EMIT;
    end else if (emit && out_left == 11'd0) begin
      out_state <= OUT_NEXT;
    end else if (step && out_state == OUT_PRIME) begin
      out_state <= OUT_EMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      comb_done <= head.mark.comb_last;
      out_left <= entry_count_minus_1[head.mark.entry];
      out_phase <= head.mark.phase;
      out_spacing_minus_1 <= entry_spacing_minus_1[head.mark.entry];
      out_slot <= head.mark.slot;
      out_tag <= entry_tag[head.mark.entry];
      out_final <= head.mark.modem_final;
      out_first <= head.mark.group_first;
    end else begin
      if (shift && !comb_done) begin
        comb_done <= head.mark.comb_last;
      end
      if (emit) begin
        out_left <= out_left - 11'd1;
        out_phase <= out_phase == out_spacing_minus_1 ? 3'd0 : out_phase + 3'd1;
        out_first <= 1'b0;
      end
    end
  end

  // past the last comb point the window repeats it, which clamps the index
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_window
    always_ff @(posedge clk) begin
      if (fill) begin
        window[tap] <= head.point;
      end else if (shift && tap < TAPS - 1) begin
        window[tap] <= window[tap < TAPS - 1 ? tap + 1 : tap];
      end else if (shift && !comb_done) begin
        window[tap] <= head.point;
      end
    end
  end

  // stage 1: coefficient row
  logic                  e_valid;
  logic                  e_first;
  logic                  e_last;
  logic [2:0]            e_slot;
  logic                  e_tag;
  logic [TAPS-1:0][11:0] e_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (advance) begin
      e_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e_first <= out_first;
      e_last <= out_final && out_left == 11'd0;
      e_slot <= out_slot;
      e_tag <= out_tag;
      e_coef <= coef_active[out_phase];
    end
  end

  // stage 2: partial products by coefficient nibble, the top nibble signed
  logic                            p_valid;
  logic                            p_first;
  logic                            p_last;
  logic [2:0]                      p_slot;
  logic                            p_tag;
  logic [TAPS-1:0][1:0][2:0][19:0] p_part;
  logic [TAPS-1:0][1:0][2:0][19:0] part_now;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_part
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [15:0] sample;

      assign sample = window[tap][16 * lane + 15 -: 16];
      assign part_now[tap][lane][0] = sample * $signed({1'b0, e_coef[tap][3:0]});
      assign part_now[tap][lane][1] = sample * $signed({1'b0, e_coef[tap][7:4]});
      assign part_now[tap][lane][2] = sample * $signed(e_coef[tap][11:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (advance) begin
      p_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p_first <= e_first;
      p_last <= e_last;
      p_slot <= e_slot;
      p_tag <= e_tag;
      p_part <= part_now;
    end
  end

  // stage 3: products
  logic                       m_valid;
  logic                       m_first;
  logic                       m_last;
  logic [2:0]                 m_slot;
  logic                       m_tag;
  logic [TAPS-1:0][1:0][27:0] m_product;
  logic [TAPS-1:0][1:0][27:0] product_now;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign product_now[tap][lane] = (28'($signed(p_part[tap][lane][2])) <<< 8) + (28'($signed(p_part[tap][lane][1])) <<< 4) + 28'($signed(p_part[tap][lane][0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_first <= p_first;
      m_last <= p_last;
      m_slot <= p_slot;
      m_tag <= p_tag;
      m_product <= product_now;
    end
  end

  // stage 4: sum over the taps, rounded by adding half and keeping the bits from 14 up
  logic signed [1:0][29:0] total_now;

  for (genvar lane = 0; lane < 2; lane++) begin : g_total
    logic [TAPS-1:0][27:0] lane_products;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign lane_products[tap] = m_product[tap][lane];
    end

    always_comb begin
      total_now[lane] = 30'sd8192;
      for (int tap = 0; tap < TAPS; tap++) begin
        total_now[lane] = total_now[lane] + 30'($signed(lane_products[tap]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_first <= m_first;
      sum_last <= m_last;
      sum_slot <= m_slot;
      sum_tag <= m_tag;
      sum_i <= total_now[1][29:14];
      sum_q <= total_now[0][29:14];
    end
  end

  logic request_held;

  always_ff @(posedge clk) begin
    request_held <= rst_n && rd_req && !rd_grant;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (return_valid[2] == rd_valid) else $error("prb_interpolate: read data out of step with its request");
      assert (!request_held || rd_req) else $error("prb_interpolate: request withdrawn before its grant");
      assert (reserved <= 3'(DEPTH)) else $error("prb_interpolate: comb queue overrun");
    end
  end

  initial begin
    assert (TAPS >= 3 && TAPS <= 5) else $error("prb_interpolate: TAPS must be 3 to 5");
  end

endmodule
