module prb_input (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  port_valid,
  input  logic                  port_first,
  input  logic                  port_last,
  input  logic [27:0]           port_data,
  output logic                  bin_ready,

  input  logic [10:0]           span_first,
  input  logic [10:0]           span_count_minus_1,
  input  logic                  span_count_ok,
  input  logic                  span_count_zero,
  input  logic [3:0]            span_limit,
  input  logic [11:0]           seed,

  input  logic                  head_valid,
  input  logic [1:0]            head_entry,
  input  logic                  head_ok,
  input  logic [2:0]            head_max_offset,
  input  logic [2:0]            head_spacing_minus_1,
  input  logic [1:0]            head_repeat_code,
  input  logic [1:0]            set_free,
  input  logic [1:0]            queued,
  input  logic                  next_ok,
  input  logic [2:0]            next_max_offset,

  output logic                  group_start,
  output logic                  group_accept,
  output logic [10:0]           group_first,
  output logic [10:0]           group_count_minus_1,
  output logic                  group_set,
  output logic                  group_end,
  output logic                  group_end_set,
  output logic                  reject_end,
  output logic [1:0]            reject_entry,

  input  logic [2:0][7:0]       record_valid,
  input  logic [2:0][7:0][2:0]  record_offset,
  input  logic [2:0][7:0][11:0] record_power,

  output logic                  acc_valid,
  output logic                  acc_set,
  output logic [10:0]           acc_index,
  output logic                  acc_replace,
  output logic [15:0]           acc_i,
  output logic [15:0]           acc_q,

  output logic [2:0]            flight_valid,
  output logic [2:0]            flight_set,
  output logic [2:0][9:0]       flight_pair,

  output logic                  accumulating,
  output logic                  count_rejected,
  output logic [1:0]            count_framing
);

  // bin buffer behind the port register
  logic             ready_q;
  logic             ready_d;
  logic             port_bin;
  logic [29:0]      port_word;
  logic [1:0]       skid_count;
  logic [1:0][29:0] skid_words;
  logic [39:0]      port_span;
  logic [1:0][39:0] skid_spans;
  logic             bin_present;
  logic [29:0]      bin_word;
  logic [39:0]      bin_span;
  logic             bin_first;
  logic             bin_last;
  logic [27:0]      bin_data;
  logic             take;
  logic             skid_push;
  logic             skid_pop;
  logic             skid_index;
  logic [1:0]       occupancy;

  assign port_bin = port_valid && ready_d;
  assign port_word = {port_first, port_last, port_data};
  assign bin_present = skid_count != 2'd0 || port_bin;
  assign bin_word = skid_count != 2'd0 ? skid_words[0] : port_word;
  assign bin_first = bin_word[29];
  assign bin_last = bin_word[28];
  assign bin_data = bin_word[27:0];
  assign skid_pop = take && skid_count != 2'd0;
  assign skid_push = port_bin && !(take && skid_count == 2'd0);
  assign skid_index = skid_count[1] || (skid_count[0] && !skid_pop);
  assign occupancy = skid_count + 2'(port_bin);

  // bin_ready is a flop, so it stays high only while a bin that arrives now has room even if none
  // leaves. It also falls as soon as the next group would wait for a set, which lets at most one
  // bin in behind the previous group.
  logic room;
  logic group_closing;
  logic first_would_wait;

  assign room = 3'(occupancy) + 3'(ready_q) <= 3'd1 + 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      ready_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      ready_q <= room && !first_would_wait;
      ready_d <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((skid_pop && skid_count == 2'd2) || (skid_push && !skid_index)) begin
      skid_words[0] <= skid_count[1] ? skid_words[1] : port_word;
    end
    if (skid_push && skid_index) begin
      skid_words[1] <= port_word;
    end
  end

  // SPAN and SEED as they stood when each waiting bin left the port register
  // A group's first bin can wait here for its set while the registers are
  // rewritten for the next group, so the bin keeps the values it came with.
  assign port_span = {span_first, span_count_minus_1, span_count_ok, span_count_zero, span_limit, seed};
  assign bin_span = skid_count != 2'd0 ? skid_spans[0] : port_span;

  always_ff @(posedge clk) begin
    if ((skid_pop && skid_count == 2'd2) || (skid_push && !skid_index)) begin
      skid_spans[0] <= skid_count[1] ? skid_spans[1] : port_span;
    end
    if (skid_push && skid_index) begin
      skid_spans[1] <= port_span;
    end
  end

  logic [10:0] bin_span_first;
  logic [10:0] bin_span_count_minus_1;
  logic        bin_span_count_ok;
  logic        bin_span_count_zero;
  logic [3:0]  bin_span_limit;
  logic [11:0] bin_seed;

  assign {bin_span_first, bin_span_count_minus_1, bin_span_count_ok, bin_span_count_zero, bin_span_limit, bin_seed} = bin_span;

  assign bin_ready = ready_q;

  // group and symbol framing
  logic        in_group;
  logic        in_symbol;
  logic        first_symbol;
  logic        alloc_set;
  logic [2:0]  symbols_left;
  logic        active_rejected;
  logic        active_set;
  logic [1:0]  active_entry;
  logic [10:0] active_first;
  logic [10:0] active_count_minus_1;
  logic        active_count_zero;
  logic [11:0] active_seed;
  logic [2:0]  active_spacing_minus_1;

  logic        head_accept;
  logic        starting;
  logic        symbol_bin;
  logic        symbol_end;
  logic        group_done;
  logic [2:0]  symbols_now;
  logic        accept_now;
  logic        set_now;
  logic [1:0]  entry_now;
  logic        replace_now;

  assign head_accept = head_ok && bin_span_count_ok && {1'b0, head_max_offset} < bin_span_limit;
  assign starting = !in_group && head_valid && bin_first;
  assign group_closing = in_group ? (take && symbol_bin && group_done) : !(take && starting);

  // A group of one bin starts and ends in one cycle, before the next descriptor reaches the head
  // of the queue. Ready then falls if a next group is queued, would be accepted with the present
  // SPAN, and finds its set busy.
  logic next_accept;
  logic single_bin_wait;

  assign next_accept = queued >= 2'd2 && next_ok && span_count_ok && {1'b0, next_max_offset} < span_limit;
  assign single_bin_wait = take && starting && group_done && next_accept && !set_free[alloc_set ^ head_accept];
  assign first_would_wait = (group_closing && head_valid && head_accept && !set_free[alloc_set]) || single_bin_wait;

  // the first bin of an accepted group waits here for its set
  assign take = bin_present && !(starting && head_accept && !set_free[alloc_set]);

  assign symbol_bin = in_group ? (in_symbol || bin_first) : starting;
  assign symbol_end = symbol_bin && bin_last;
  assign symbols_now = in_group ? symbols_left : 3'((4'd1 << head_repeat_code) - 4'd1);
  assign group_done = symbol_end && symbols_now == 3'd0;
  assign accept_now = in_group ? !active_rejected : head_accept;
  assign set_now = in_group ? active_set : alloc_set;
  assign entry_now = in_group ? active_entry : head_entry;
  assign replace_now = in_group ? first_symbol : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_group <= 1'b0;
      in_symbol <= 1'b0;
      alloc_set <= 1'b0;
    end else if (take && symbol_bin) begin
      in_group <= !group_done;
      in_symbol <= !bin_last;
      alloc_set <= alloc_set ^ (starting && head_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (take && symbol_bin) begin
      symbols_left <= symbol_end ? symbols_now - 3'd1 : symbols_now;
      first_symbol <= replace_now && !bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && starting) begin
      active_rejected <= !head_accept;
      active_set <= alloc_set;
      active_entry <= head_entry;
      active_first <= bin_span_first;
      active_count_minus_1 <= bin_span_count_minus_1;
      active_count_zero <= bin_span_count_zero;
      active_seed <= bin_seed;
      active_spacing_minus_1 <= head_spacing_minus_1;
    end
  end

  assign group_start = take && starting;
  assign group_accept = head_accept;
  assign group_first = bin_span_first;
  assign group_count_minus_1 = bin_span_count_minus_1;
  assign group_set = alloc_set;
  assign group_end = take && group_done && accept_now;
  assign group_end_set = set_now;
  assign accumulating = in_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_end <= 1'b0;
      count_rejected <= 1'b0;
    end else begin
      reject_end <= take && group_done && !accept_now;
      count_rejected <= take && starting && !head_accept;
    end
  end

  always_ff @(posedge clk) begin
    reject_entry <= entry_now;
  end

  // position, subcarrier, comb residue and pattern
  logic [10:0] base_first;
  logic [10:0] base_count_minus_1;
  logic        base_count_zero;
  logic [11:0] base_seed;
  logic [2:0]  spacing_minus_1_now;
  logic [10:0] next_index;
  logic [10:0] next_left;
  logic        next_past;
  logic [2:0]  next_residue;
  logic [11:0] next_pattern;
  logic [10:0] bin_index;
  logic [10:0] bin_left;
  logic        bin_past;
  logic [2:0]  bin_residue;
  logic [11:0] bin_pattern;

  assign base_first = in_group ? active_first : bin_span_first;
  assign base_count_minus_1 = in_group ? active_count_minus_1 : bin_span_count_minus_1;
  assign base_count_zero = in_group ? active_count_zero : bin_span_count_zero;
  assign base_seed = in_group ? active_seed : bin_seed;
  assign spacing_minus_1_now = in_group ? active_spacing_minus_1 : head_spacing_minus_1;

  assign bin_index = bin_first ? base_first : next_index;
  assign bin_left = bin_first ? base_count_minus_1 : next_left;
  assign bin_past = bin_first ? base_count_zero : next_past;
  assign bin_residue = bin_first ? 3'd0 : next_residue;
  assign bin_pattern = bin_first ? base_seed : next_pattern;

  always_ff @(posedge clk) begin
    if (take && symbol_bin) begin
      next_index <= bin_index + 11'd1;
      next_left <= bin_left - 11'd1;
      next_past <= bin_past || bin_left == 11'd0;
      next_residue <= bin_residue == spacing_minus_1_now ? 3'd0 : bin_residue + 3'd1;
      next_pattern <= {bin_pattern[10:0], bin_pattern[11] ^ bin_pattern[5] ^ bin_pattern[3] ^ bin_pattern[0]};
    end
  end

  // stage 1: modem assignment and pattern sign
  logic        s1_valid;
  logic        s1_accept;
  logic        s1_set;
  logic [1:0]  s1_entry;
  logic        s1_replace;
  logic [10:0] s1_index;
  logic [10:0] s1_left;
  logic        s1_past;
  logic [2:0]  s1_residue;
  logic        s1_negate;
  logic        s1_last;
  logic [27:0] s1_data;
  logic        s1_restart_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_restart_error <= 1'b0;
    end else begin
      s1_valid <= take && symbol_bin;
      s1_restart_error <= take && in_group && in_symbol && bin_first;
    end
  end

  always_ff @(posedge clk) begin
    s1_accept <= accept_now;
    s1_set <= set_now;
    s1_entry <= entry_now;
    s1_replace <= replace_now;
    s1_index <= bin_index;
    s1_left <= bin_left;
    s1_past <= bin_past;
    s1_residue <= bin_residue;
    s1_negate <= bin_pattern[0];
    s1_last <= bin_last;
    s1_data <= bin_data;
  end

  logic [7:0]       owner_valid;
  logic [7:0][2:0]  owner_offset;
  logic [7:0][11:0] owner_power;
  logic [7:0]       owner_match;
  logic [11:0]      s1_power;
  logic [14:0]      s1_value_i;
  logic [14:0]      s1_value_q;

  assign owner_valid = record_valid[s1_entry];
  assign owner_offset = record_offset[s1_entry];
  assign owner_power = record_power[s1_entry];

  always_comb begin
    s1_power = '0;
    for (int record = 0; record < 8; record++) begin
      owner_match[record] = owner_valid[record] && owner_offset[record] == s1_residue;
      s1_power = s1_power | (owner_match[record] ? owner_power[record] : 12'd0);
    end
  end

  assign s1_value_i = s1_negate ? -{s1_data[27], s1_data[27:14]} : {s1_data[27], s1_data[27:14]};
  assign s1_value_q = s1_negate ? -{s1_data[13], s1_data[13:0]} : {s1_data[13], s1_data[13:0]};

  // stage 2: partial products
  logic        s2_store;
  logic        s2_set;
  logic [10:0] s2_index;
  logic        s2_replace;
  logic [14:0] s2_value_i;
  logic [14:0] s2_value_q;
  logic [11:0] s2_power;
  logic        s2_end_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_store <= 1'b0;
      s2_end_error <= 1'b0;
    end else begin
      s2_store <= s1_valid && s1_accept && !s1_past && |owner_match;
      s2_end_error <= s1_valid && s1_last && (s1_past || s1_left != 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_index <= s1_index;
    s2_replace <= s1_replace;
    s2_value_i <= s1_value_i;
    s2_value_q <= s1_value_q;
    s2_power <= s1_power;
  end

  assign count_framing = 2'(s1_restart_error) + 2'(s2_end_error);

  // the 12-bit power is split into three nibbles, each product is at most 19 bits
  logic signed [2:0][18:0] s2_part_i;
  logic signed [2:0][18:0] s2_part_q;

  for (genvar part = 0; part < 3; part++) begin : g_part
    assign s2_part_i[part] = 19'($signed(s2_value_i) * $signed({1'b0, s2_power[4 * part + 3 -: 4]}));
    assign s2_part_q[part] = 19'($signed(s2_value_q) * $signed({1'b0, s2_power[4 * part + 3 -: 4]}));
  end

  // stage 3: product and shift
  logic             s3_store;
  logic             s3_set;
  logic [10:0]      s3_index;
  logic             s3_replace;
  logic [2:0][18:0] s3_part_i;
  logic [2:0][18:0] s3_part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_store <= 1'b0;
    end else begin
      s3_store <= s2_store;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_index <= s2_index;
    s3_replace <= s2_replace;
    s3_part_i <= s2_part_i;
    s3_part_q <= s2_part_q;
  end

  logic signed [26:0] s3_product_i;
  logic signed [26:0] s3_product_q;

  assign s3_product_i = (27'($signed(s3_part_i[2])) <<< 8) + (27'($signed(s3_part_i[1])) <<< 4) + 27'($signed(s3_part_i[0]));
  assign s3_product_q = (27'($signed(s3_part_q[2])) <<< 8) + (27'($signed(s3_part_q[1])) <<< 4) + 27'($signed(s3_part_q[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= s3_store;
    end
  end

  always_ff @(posedge clk) begin
    acc_set <= s3_set;
    acc_index <= s3_index;
    acc_replace <= s3_replace;
    acc_i <= s3_product_i[25:10];
    acc_q <= s3_product_q[25:10];
  end

  // bins that will sit in stages 2, 3 and the accumulator port next cycle
  assign flight_valid = {s3_store, s2_store, s1_valid && s1_accept};
  assign flight_set = {s3_set, s2_set, s1_set};
  assign flight_pair = {s3_index[10:1], s2_index[10:1], s1_index[10:1]};

endmodule
