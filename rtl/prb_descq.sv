module prb_descq (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  port_valid,
  input  logic [63:41]          port_data,
  output logic                  desc_ready,
  output logic                  desc_free,

  output logic                  head_valid,
  output logic [1:0]            head_entry,
  output logic                  head_ok,
  output logic [2:0]            head_max_offset,
  output logic [2:0]            head_spacing_minus_1,
  output logic [1:0]            head_repeat_code,
  output logic                  next_ok,
  output logic [2:0]            next_max_offset,

  input  logic                  group_start,
  input  logic                  group_accept,
  input  logic                  group_set,
  input  logic                  group_end,
  input  logic                  group_end_set,
  input  logic                  reject_end,
  input  logic [1:0]            reject_entry,
  input  logic [10:0]           group_first,
  input  logic [10:0]           group_count_minus_1,

  output logic [1:0]            set_free,
  output logic [1:0]            set_filling,
  output logic [1:0]            set_ready,
  output logic [1:0][1:0]       set_entry,
  input  logic                  read_start,
  input  logic                  read_start_set,
  input  logic                  read_done,
  input  logic                  read_done_set,
  input  logic                  group_left,

  output logic [2:0][7:0]       record_valid,
  output logic [2:0][7:0][2:0]  record_slot,
  output logic [2:0][7:0][2:0]  record_offset,
  output logic [2:0][7:0][11:0] record_power,
  output logic [2:0][7:0]       entry_slots,
  output logic [2:0][2:0]       entry_spacing_minus_1,
  output logic [2:0]            entry_tag,
  output logic [2:0][10:0]      entry_first,
  output logic [2:0][10:0]      entry_count_minus_1,

  output logic [1:0]            queued,
  output logic                  interpolating,
  output logic [1:0]            sets_busy,
  output logic                  count_incomplete,
  output logic                  count_stray
);

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_MODEM = 2'b10;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_FILL = 2'd1;
  localparam logic [1:0] SET_READY = 2'd2;
  localparam logic [1:0] SET_READ = 2'd3;

  // beat buffer behind the port register
  logic              ready_q;
  logic              ready_d;
  logic              port_beat;
  logic [1:0]        skid_count;
  logic [1:0][63:41] skid_data;
  logic              beat_present;
  logic [63:41]      beat;
  logic              take;
  logic              skid_push;
  logic              skid_pop;
  logic              skid_index;
  logic [1:0]        occupancy;
  logic              room;

  assign port_beat = port_valid && ready_d;
  assign beat_present = skid_count != 2'd0 || port_beat;
  assign beat = skid_count != 2'd0 ? skid_data[0] : port_data;
  assign skid_pop = take && skid_count != 2'd0;
  assign skid_push = port_beat && !(take && skid_count == 2'd0);
  assign skid_index = skid_count[1] || (skid_count[0] && !skid_pop);
  assign occupancy = skid_count + 2'(port_beat);

  // desc_ready is a flop, so it stays high only while a beat that arrives now has room even if
  // none leaves
  assign room = 3'(occupancy) + 3'(ready_q) <= 3'd1 + 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      ready_q <= 1'b0;
      ready_d <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      ready_q <= room;
      ready_d <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((skid_pop && skid_count == 2'd2) || (skid_push && !skid_index)) begin
      skid_data[0] <= skid_count[1] ? skid_data[1] : port_data;
    end
    if (skid_push && skid_index) begin
      skid_data[1] <= port_data;
    end
  end

  assign desc_ready = ready_q;

  // beat fields
  logic [1:0]  beat_kind;
  logic        beat_tag;
  logic [3:0]  beat_modems;
  logic [3:0]  beat_spacing;
  logic [1:0]  beat_repeat;
  logic [2:0]  beat_slot;
  logic [2:0]  beat_offset;
  logic [11:0] beat_power;

  assign beat_kind = beat[63:62];
  assign beat_tag = beat[51];
  assign beat_modems = beat[50:47];
  assign beat_spacing = beat[46:43];
  assign beat_repeat = beat[42:41];
  assign beat_slot = beat[61:59];
  assign beat_offset = beat[58:56];
  assign beat_power = beat[55:44];

  // descriptor assembly
  logic [2:0] entry_used;
  logic [1:0] free_entry;
  logic       entry_available;
  logic       open;
  logic [1:0] open_entry;
  logic [3:0] beats_left;
  logic [2:0] beat_index;
  logic       build_ok;
  logic [7:0] build_slots;
  logic [7:0] build_offsets;
  logic [2:0] build_max_offset;
  logic [3:0] build_spacing;
  logic [1:0] build_repeat;

  logic       header_take;
  logic       modem_take;
  logic       header_write;
  logic       modem_write;
  logic [1:0] target_entry;
  logic       header_ok;
  logic       header_complete;
  logic       duplicate;
  logic       offset_beyond;
  logic       modem_ok;
  logic [7:0] slots_now;
  logic [7:0] offsets_now;
  logic [2:0] max_offset_now;
  logic       modem_complete;

  assign entry_available = !(&entry_used);
  assign free_entry = !entry_used[0] ? 2'd0 : (!entry_used[1] ? 2'd1 : 2'd2);

  // a header waits only when no entry is free and none is open to reuse
  assign take = beat_present && !(beat_kind == KIND_HEADER && !open && !entry_available);
  assign header_take = take && beat_kind == KIND_HEADER;
  assign modem_take = take && beat_kind == KIND_MODEM;
  assign header_write = header_take;
  assign modem_write = modem_take && open;
  assign target_entry = open ? open_entry : free_entry;

  assign header_ok = beat_modems != 4'd0 && beat_modems <= 4'd8 && beat_spacing != 4'd0 && beat_spacing <= 4'd8 && beat_modems <= beat_spacing;
  assign header_complete = header_write && beat_modems == 4'd0;

  assign duplicate = build_slots[beat_slot] || build_offsets[beat_offset];
  assign offset_beyond = {1'b0, beat_offset} >= build_spacing;
  assign modem_ok = build_ok && !duplicate && !offset_beyond;
  assign slots_now = build_slots | (8'd1 << beat_slot);
  assign offsets_now = build_offsets | (8'd1 << beat_offset);
  assign max_offset_now = beat_offset > build_max_offset ? beat_offset : build_max_offset;
  assign modem_complete = modem_write && beats_left == 4'd1;

  assign count_incomplete = header_take && open;
  assign count_stray = modem_take && !open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (header_write) begin
      open <= !header_complete;
    end else if (modem_complete) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      open_entry <= target_entry;
      beats_left <= beat_modems;
      beat_index <= '0;
      build_ok <= header_ok;
      build_slots <= '0;
      build_offsets <= '0;
      build_max_offset <= '0;
      build_spacing <= beat_spacing;
      build_repeat <= beat_repeat;
    end else if (modem_write) begin
      beats_left <= beats_left - 4'd1;
      beat_index <= beat_index + 3'd1;
      build_ok <= modem_ok;
      build_slots <= slots_now;
      build_offsets <= offsets_now;
      build_max_offset <= max_offset_now;
    end
  end

  // complete descriptors in order
  typedef struct packed {
    logic [1:0] entry;
    logic       ok;
    logic [2:0] max_offset;
    logic [2:0] spacing_minus_1;
    logic [1:0] repeat_code;
  } queue_item_t;

  queue_item_t             complete_item;
  queue_item_t [2:0]       queue_items;
  logic [1:0]              queue_count;
  logic                    queue_push;
  logic [1:0]              queue_index;

  assign queue_push = header_complete || modem_complete;

  always_comb begin
    if (header_complete) begin
      complete_item.entry = target_entry;
      complete_item.ok = 1'b0;
      complete_item.max_offset = '0;
      complete_item.spacing_minus_1 = 3'(beat_spacing - 4'd1);
      complete_item.repeat_code = beat_repeat;
    end else begin
      complete_item.entry = open_entry;
      complete_item.ok = modem_ok;
      complete_item.max_offset = max_offset_now;
      complete_item.spacing_minus_1 = 3'(build_spacing - 4'd1);
      complete_item.repeat_code = build_repeat;
    end
  end

  assign queue_index = queue_count - 2'(group_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(group_start);
    end
  end

  for (genvar item = 0; item < 3; item++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_push && queue_index == 2'(item)) begin
        queue_items[item] <= complete_item;
      end else if (group_start && item < 2) begin
        queue_items[item] <= queue_items[item < 2 ? item + 1 : item];
      end
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_entry = queue_items[0].entry;
  assign head_ok = queue_items[0].ok;
  assign head_max_offset = queue_items[0].max_offset;
  assign head_spacing_minus_1 = queue_items[0].spacing_minus_1;
  assign head_repeat_code = queue_items[0].repeat_code;
  assign next_ok = queue_items[1].ok;
  assign next_max_offset = queue_items[1].max_offset;
  assign queued = queue_count;

  // entries
  logic       span_capture;
  logic [7:0] modems_valid;

  assign span_capture = group_start && group_accept;
  assign modems_valid = beat_modems >= 4'd8 ? 8'hff : 8'((9'd1 << beat_modems) - 9'd1);

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    logic header_load;
    logic header_clk;
    logic span_load;
    logic span_clk;

    assign header_load = header_write && target_entry == 2'(entry);
    assign span_load = span_capture && head_entry == 2'(entry);

    prb_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load),
      .scan_enable (scan_en),
      .gated_clk   (header_clk)
    );

    logic        tag;
    logic [2:0]  spacing_minus_1;
    logic [7:0]  modems;
    logic [10:0] first;
    logic [10:0] count_minus_1;

    always_ff @(posedge header_clk) begin
      tag <= beat_tag;
      spacing_minus_1 <= 3'(beat_spacing - 4'd1);
      modems <= modems_valid;
    end

    assign entry_tag[entry] = tag;
    assign entry_spacing_minus_1[entry] = spacing_minus_1;
    assign record_valid[entry] = modems;

    always_ff @(posedge clk) begin
      if (header_load) begin
        entry_slots[entry] <= '0;
      end else if (modem_write && open_entry == 2'(entry)) begin
        entry_slots[entry] <= slots_now;
      end
    end

    prb_clock_gate u_span_gate (
      .clk         (clk),
      .enable      (span_load),
      .scan_enable (scan_en),
      .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk) begin
      first <= group_first;
      count_minus_1 <= group_count_minus_1;
    end

    assign entry_first[entry] = first;
    assign entry_count_minus_1[entry] = count_minus_1;

    for (genvar record = 0; record < 8; record++) begin : g_record
      logic record_load;
      logic record_clk;

      assign record_load = modem_write && open_entry == 2'(entry) && beat_index == 3'(record);

      prb_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .scan_enable (scan_en),
        .gated_clk   (record_clk)
      );

      logic [2:0]  slot;
      logic [2:0]  offset;
      logic [11:0] power;

      always_ff @(posedge record_clk) begin
        slot <= beat_slot;
        offset <= beat_offset;
        power <= beat_power;
      end

      assign record_slot[entry][record] = slot;
      assign record_offset[entry][record] = offset;
      assign record_power[entry][record] = power;
    end
  end

  // estimate sets
  logic [1:0][1:0] set_state;

  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_state[set] <= SET_FREE;
      end else if (span_capture && group_set == 1'(set)) begin
        set_state[set] <= (group_end && group_end_set == 1'(set)) ? SET_READY : SET_FILL;
      end else if (group_end && group_end_set == 1'(set)) begin
        set_state[set] <= SET_READY;
      end else if (read_start && read_start_set == 1'(set)) begin
        set_state[set] <= SET_READ;
      end else if (read_done && read_done_set == 1'(set)) begin
        set_state[set] <= SET_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (span_capture && group_set == 1'(set)) begin
        set_entry[set] <= head_entry;
      end
    end

    assign set_free[set] = set_state[set] == SET_FREE;
    assign set_filling[set] = set_state[set] == SET_FILL;
    assign set_ready[set] = set_state[set] == SET_READY;
    assign sets_busy[set] = set_state[set] != SET_FREE;
  end

  // accepted groups in order, until their last point has left
  logic [2:0][1:0] order_entries;
  logic [1:0]      order_count;
  logic [1:0]      order_index;

  assign order_index = order_count - 2'(group_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end else begin
      order_count <= order_count + 2'(span_capture) - 2'(group_left);
    end
  end

  for (genvar item = 0; item < 3; item++) begin : g_order
    always_ff @(posedge clk) begin
      if (span_capture && order_index == 2'(item)) begin
        order_entries[item] <= head_entry;
      end else if (group_left && item < 2) begin
        order_entries[item] <= order_entries[item < 2 ? item + 1 : item];
      end
    end
  end

  // entry release
  logic [2:0] entry_alloc;
  logic [2:0] entry_release;

  assign entry_alloc = (header_write && !open) ? 3'(1 << free_entry) : 3'd0;
  assign entry_release = (reject_end ? 3'(1 << reject_entry) : 3'd0) | (group_left ? 3'(1 << order_entries[0]) : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= '0;
    end else begin
      entry_used <= (entry_used & ~entry_release) | entry_alloc;
    end
  end

  // one desc_free pulse per released entry
  logic [1:0] free_pending;
  logic [2:0] free_total;

  assign free_total = 3'(free_pending) + 3'(count_incomplete) + 3'(reject_end) + 3'(group_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      desc_free <= 1'b0;
    end else begin
      free_pending <= free_total == 3'd0 ? 2'd0 : 2'(free_total - 3'd1);
      desc_free <= free_total != 3'd0;
    end
  end

  // groups between the end of accumulation and their last point
  logic [1:0] interpolating_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interpolating_count <= '0;
    end else begin
      interpolating_count <= interpolating_count + 2'(group_end) - 2'(group_left);
    end
  end

  assign interpolating = interpolating_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_count == 2'd3 && !group_start)) else $error("prb_descq: queue overflow");
      assert (free_total <= 3'd3) else $error("prb_descq: desc_free pulses lost");
      assert (!(group_start && !head_valid)) else $error("prb_descq: group start with an empty queue");
      assert (!(span_capture && !set_free[group_set])) else $error("prb_descq: set allocated while busy");
    end
  end

endmodule
