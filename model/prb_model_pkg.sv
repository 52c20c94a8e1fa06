package prb_model_pkg;

  localparam int MAX_COUNT = 1920;
  localparam int MAX_MODEMS = 8;
  localparam int PHASES = 8;
  localparam int MAX_TAPS = 5;

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_MODEM = 2'b10;

  // channel register addresses
  localparam logic [7:0] REG_SPAN = 8'h00;
  localparam logic [7:0] REG_SEED = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_GROUPS = 8'h04;
  localparam logic [7:0] REG_ERRORS = 8'h05;
  localparam logic [7:0] REG_SHADOW = 8'h40;
  localparam logic [7:0] REG_ACTIVE = 8'h60;

  typedef int coef_table_t[PHASES][MAX_TAPS];

  // descriptor beats

  function automatic logic [63:0] header_beat(int channel, int tag, int modems, int spacing, int r_code);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = KIND_HEADER;
    beat[61:59] = 3'(channel);
    beat[58:51] = 8'(tag);
    beat[50:47] = 4'(modems);
    beat[46:43] = 4'(spacing);
    beat[42:41] = 2'(r_code);
    return beat;
  endfunction

  function automatic logic [63:0] modem_beat(int slot, int offset, int power);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = KIND_MODEM;
    beat[61:59] = 3'(slot);
    beat[58:56] = 3'(offset);
    beat[55:44] = 12'(power);
    return beat;
  endfunction

  function automatic int repetitions(int r_code);
    return 1 << r_code;
  endfunction

  // register words

  function automatic logic [31:0] span_word(int first, int count);
    return {5'd0, 11'(count), 5'd0, 11'(first)};
  endfunction

  // Taps at or beyond taps read as zero, as do the unused bits of each word.
  function automatic logic [31:0] coef_word(coef_table_t coefficients, int phase, int word, int taps);
    logic [31:0] value;
    int even;
    even = 2 * word;
    value = '0;
    if (even < taps) value[11:0] = 12'(coefficients[phase][even]);
    if (even + 1 < taps) value[27:16] = 12'(coefficients[phase][even + 1]);
    return value;
  endfunction

  // arithmetic

  function automatic logic [11:0] lfsr_step(logic [11:0] state);
    return {state[10:0], state[11] ^ state[5] ^ state[3] ^ state[0]};
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int scale(int component, bit negate, int power);
    int value;
    value = negate ? -component : component;
    return (value * power) >>> 10;
  endfunction

  function automatic int floor_div(int numerator, int divisor);
    if (numerator >= 0) return numerator / divisor;
    return -((-numerator + divisor - 1) / divisor);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  class prb_group;

    // descriptor
    int tag;
    int modems;
    int spacing;
    int r_code;
    int slot[$];
    int offset[$];
    int power[$];

    // Registers as captured at the group start. FIRST only places the group in the store,
    // so the points do not depend on it.
    int first;
    int count;
    int seed;
    int taps = 3;
    coef_table_t coef;

    // one entry per bin, symbol after symbol, in position order
    logic [27:0] bin_values[$];

    // accumulated store, by position
    int store_i[$];
    int store_q[$];

    function int symbols();
      return repetitions(r_code);
    endfunction

    function void add_modem(int slot_number, int start_offset, int power_setting);
      slot.push_back(slot_number);
      offset.push_back(start_offset);
      power.push_back(power_setting);
    endfunction

    function logic [63:0] beat(int index, int channel);
      if (index == 0) return header_beat(channel, tag, modems, spacing, r_code);
      return modem_beat(slot[index - 1], offset[index - 1], power[index - 1]);
    endfunction

    function bit accepted();
      if (modems < 1 || modems > MAX_MODEMS) return 0;
      if (spacing < 1 || spacing > 8) return 0;
      if (modems > spacing) return 0;
      if (count < 1 || count > MAX_COUNT) return 0;
      if (slot.size() != modems) return 0;
      for (int a = 0; a < modems; a++) begin
        if (offset[a] >= spacing || offset[a] >= count) return 0;
        for (int b = a + 1; b < modems; b++) begin
          if (slot[a] == slot[b] || offset[a] == offset[b]) return 0;
        end
      end
      return 1;
    endfunction

    function int modem_at(int position);
      for (int m = 0; m < modems; m++) begin
        if (offset[m] == position % spacing) return m;
      end
      return -1;
    endfunction

    function void accumulate();
      logic [11:0] state;
      int m;
      int value_i;
      int value_q;
      logic [27:0] bin;

      store_i.delete();
      store_q.delete();
      for (int p = 0; p < count; p++) begin
        store_i.push_back(0);
        store_q.push_back(0);
      end

      for (int r = 0; r < symbols(); r++) begin
        state = 12'(seed);
        for (int p = 0; p < count; p++) begin
          bin = bin_values[r * count + p];
          m = modem_at(p);
          if (m >= 0) begin
            value_i = scale(int'($signed(bin[27:14])), state[0], power[m]);
            value_q = scale(int'($signed(bin[13:0])), state[0], power[m]);
            if (r == 0) begin
              store_i[p] = value_i;
              store_q[p] = value_q;
            end else begin
              store_i[p] = saturate(longint'(store_i[p]) + value_i, 16);
              store_q[p] = saturate(longint'(store_q[p]) + value_q, 16);
            end
          end
          state = lfsr_step(state);
        end
      end
    endfunction

    function logic [31:0] point(int m, int n, bit first_point, bit last_point);
      int comb_length;
      int distance;
      int base;
      int phase;
      int half;
      int index;
      longint sum_i;
      longint sum_q;
      longint rounded_i;
      longint rounded_q;
      int out_i;
      int out_q;
      bit saturated;

      comb_length = (count - 1 - offset[m]) / spacing + 1;
      distance = n - offset[m];
      base = floor_div(distance, spacing);
      phase = distance - base * spacing;
      half = (taps - 1) / 2;

      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < taps; t++) begin
        index = offset[m] + spacing * clamp(base - half + t, 0, comb_length - 1);
        sum_i += longint'(coef[phase][t]) * store_i[index];
        sum_q += longint'(coef[phase][t]) * store_q[index];
      end

      rounded_i = (sum_i + (longint'(1) <<< 13)) >>> 14;
      rounded_q = (sum_q + (longint'(1) <<< 13)) >>> 14;
      out_i = saturate(rounded_i, 12);
      out_q = saturate(rounded_q, 12);
      saturated = (out_i != rounded_i) || (out_q != rounded_q);

      return {12'(out_i), 12'(out_q), 1'b1, first_point, last_point, 3'(slot[m]), 1'(tag), saturated};
    endfunction

    // expected points of an accepted group, modems in ascending slot order
    function void points(ref logic [31:0] words[$]);
      int order[$];
      int total;
      int emitted;

      words.delete();
      if (!accepted()) return;
      accumulate();

      for (int m = 0; m < modems; m++) order.push_back(m);
      order.sort() with (slot[item]);

      total = modems * count;
      emitted = 0;
      foreach (order[k]) begin
        for (int n = 0; n < count; n++) begin
          words.push_back(point(order[k], n, emitted == 0, emitted == total - 1));
          emitted++;
        end
      end
    endfunction

  endclass

endpackage
