import prb_model_pkg::*;

typedef struct {
  logic rst_n;
  logic bin_valid;
  logic bin_first;
  logic bin_last;
  logic [27:0] bin_data;
  logic point_ready;
  logic desc_valid;
  logic [63:0] desc_data;
  logic cfg_sel;
  logic cfg_wr;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
} channel_inputs_t;

typedef struct {
  logic bin_ready;
  logic point_valid;
  logic [31:0] point_data;
  logic desc_ready;
  logic desc_free;
  logic [31:0] cfg_rdata;
} channel_outputs_t;

class prb_channel_bench;

  localparam int TAPS = 3;
  localparam int QUEUE_ENTRIES = 3;
  localparam int DESC_MARGIN = 8;
  localparam int MAX_REPORTED = 12;
  localparam int STALL_LIMIT = 40000;
  localparam int DESC_WAIT_LIMIT = 16;

  localparam int GROUP_CYCLES_LIMIT = 16000;
  localparam int LATENCY_CYCLES_LIMIT = 17;
  localparam int SYMBOL_CYCLES_LIMIT = 1920;

  localparam logic [31:0] MASK_ALL = 32'hFFFF_FFFF;
  localparam logic [31:0] MASK_TAGS = 32'h0000_00FE;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTS, READY_TOGGLE} ready_mode_t;

  typedef struct {
    bit idle;
    bit first;
    bit last;
    logic [27:0] data;
    int group;
    int desc_serial;
    longint not_before;
    int points_before;
    bit release_entry;
    bit framing;
    bit group_end;
    bit symbol_start;
    bit symbol_end;
  } bin_item_t;

  typedef struct {
    bit idle;
    logic [63:0] beat;
    longint not_before;
    bit without_space;
  } desc_item_t;

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    int id;
  } cfg_item_t;

  typedef struct {
    logic [31:0] word;
    logic [31:0] mask;
    int group;
  } point_item_t;

  typedef struct {
    int gap_low;
    int gap_high;
    int symbol_gap_low;
    int symbol_gap_high;
    int last_symbol_points;
  } stream_options_t;

  // The module applies drive to the inputs with nonblocking assignments after each tick, and fills
  // seen from the outputs before it.
  channel_inputs_t drive = '{default: '0};
  channel_outputs_t seen;
  event rising;
  longint cycle = 0;

  // results

  string test_name = "workload";
  bit trace = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  longint watchdog_cycles = 200000;

  function void fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("test %s: %0d cycles, %0d points, %0d errors", test_name, cycle, points_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // random numbers

  int unsigned random_state = 32'h2545_F491;

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function void reseed(int seed);
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
  endfunction

  // bench state

  bin_item_t bin_queue[$];
  bin_item_t bin_current;
  bit bin_busy = 1'b0;
  bit bin_fired = 1'b0;

  desc_item_t desc_queue[$];
  desc_item_t desc_current;
  bit desc_busy = 1'b0;
  bit desc_fired = 1'b0;
  int desc_wait = 0;

  cfg_item_t cfg_queue[$];
  int cfg_next_id = 0;
  longint cfg_issue_cycle[int];
  logic [31:0] cfg_result[int];
  int read_due_id[longint];

  point_item_t expected[$];
  logic [31:0] held_point = '0;
  bit point_held = 1'b0;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_run = 0;
  int burst_low_max = 40;
  int burst_high_max = 8;

  int reset_hold = 0;
  longint reset_release_cycle = -1;
  cfg_item_t release_access;
  bit release_access_pending = 1'b0;
  bit [1:0] reset_sampled = 2'b11;
  bit hold_descriptors = 1'b0;
  bit checking = 1'b0;

  // expected counters and events since the last reset
  int free_expected = 0;
  int free_seen = 0;
  int space = QUEUE_ENTRIES;
  int open_remaining = 0;
  int completed_descriptors = 0;
  int groups_done = 0;
  int groups_rejected = 0;
  int incomplete_count = 0;
  int stray_count = 0;
  int framing_count = 0;
  bit framing_unknown = 1'b0;

  // monotonic bookkeeping
  int desc_beats_queued = 0;
  int desc_beats_accepted = 0;
  longint desc_beat_cycle[int];
  int group_bins[int];
  int points_seen = 0;
  int points_queued = 0;
  int saturated_expected = 0;
  longint last_progress = 0;
  longint last_bin_cycle[int];
  longint first_bin_cycle[int];
  longint first_point_cycle[int];
  longint last_point_cycle[int];
  longint symbol_first_cycle = 0;
  int symbol_cycles_max = 0;
  int symbol_cycles_min = 1 << 30;
  int group_serial = 0;
  int header_channel = 0;

  // register contents as the bench has written them
  int span_first = 0;
  int span_count = 0;
  int seed_value = 0;
  coef_table_t shadow_table;
  coef_table_t active_table;
  bit apply_pending = 1'b0;
  longint register_settle = 0;

  // reset bookkeeping

  function void clear_expectations();
    points_queued -= expected.size();
    expected.delete();
    free_expected = 0;
    free_seen = 0;
    space = QUEUE_ENTRIES;
    open_remaining = 0;
    completed_descriptors = 0;
    groups_done = 0;
    groups_rejected = 0;
    incomplete_count = 0;
    stray_count = 0;
    framing_count = 0;
    framing_unknown = 1'b0;
    span_first = 0;
    span_count = 0;
    seed_value = 0;
    apply_pending = 1'b0;
    point_held = 1'b0;
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < MAX_TAPS; t++) begin
        shadow_table[p][t] = 0;
        active_table[p][t] = 0;
      end
    end
  endfunction

  // drivers, one step per falling edge

  function bit bin_gate_open(bin_item_t item);
    if (item.idle) return 1'b1;
    if (cycle < item.not_before) return 1'b0;
    if (item.points_before >= 0 && points_seen < item.points_before) return 1'b0;
    if (item.desc_serial > 0) begin
      if (desc_beats_accepted < item.desc_serial) return 1'b0;
      if (cycle < desc_beat_cycle[item.desc_serial] + DESC_MARGIN) return 1'b0;
    end
    return 1'b1;
  endfunction

  function void drive_bins();
    if (bin_fired || (bin_busy && bin_current.idle)) bin_busy = 1'b0;
    bin_fired = 1'b0;
    if (!bin_busy && bin_queue.size() > 0 && bin_gate_open(bin_queue[0])) begin
      bin_current = bin_queue.pop_front();
      bin_busy = 1'b1;
    end
    drive.bin_valid = bin_busy && !bin_current.idle;
    drive.bin_first = drive.bin_valid && bin_current.first;
    drive.bin_last = drive.bin_valid && bin_current.last;
    drive.bin_data = drive.bin_valid ? bin_current.data : '0;
  endfunction

  function bit is_header(logic [63:0] beat);
    return beat[63:62] == KIND_HEADER;
  endfunction

  function void drive_descriptors();
    if (desc_fired || (desc_busy && desc_current.idle)) desc_busy = 1'b0;
    desc_fired = 1'b0;
    if (!desc_busy && desc_queue.size() > 0 && !hold_descriptors) begin
      if (desc_queue[0].idle) begin
        desc_current = desc_queue.pop_front();
        desc_busy = 1'b1;
      end else if (cycle >= desc_queue[0].not_before && (!is_header(desc_queue[0].beat) || space > 0 || desc_queue[0].without_space)) begin
        desc_current = desc_queue.pop_front();
        desc_busy = 1'b1;
      end
    end
    drive.desc_valid = desc_busy && !desc_current.idle;
    drive.desc_data = drive.desc_valid ? desc_current.beat : '0;
  endfunction

  function void drive_point_ready();
    case (ready_mode)
      READY_HIGH: drive.point_ready = 1'b1;
      READY_LOW: drive.point_ready = 1'b0;
      READY_RANDOM: drive.point_ready = chance(ready_percent);
      READY_TOGGLE: drive.point_ready = !drive.point_ready;
      READY_BURSTS: begin
        if (ready_run <= 0) begin
          drive.point_ready = !drive.point_ready;
          ready_run = drive.point_ready ? pick(1, burst_high_max) : pick(1, burst_low_max);
        end
        ready_run--;
      end
      default: drive.point_ready = 1'b1;
    endcase
  endfunction

  function void issue_cfg(cfg_item_t item);
    drive.cfg_sel = 1'b1;
    drive.cfg_wr = item.write;
    drive.cfg_addr = item.addr;
    drive.cfg_wdata = item.write ? item.data : '0;
    cfg_issue_cycle[item.id] = cycle;
    if (trace) $display("%0d cfg %0s %02h %08h", cycle, item.write ? "write" : "read", item.addr, item.data);
    if (!item.write) read_due_id[cycle + 2] = item.id;
  endfunction

  function void drive_cfg();
    drive.cfg_sel = 1'b0;
    drive.cfg_wr = 1'b0;
    drive.cfg_addr = '0;
    drive.cfg_wdata = '0;
    if (reset_hold > 0) return;
    if (release_access_pending && cycle == reset_release_cycle) begin
      release_access_pending = 1'b0;
      issue_cfg(release_access);
    end else if (cfg_queue.size() > 0 && reset_sampled[0] && cycle != reset_release_cycle) begin
      issue_cfg(cfg_queue.pop_front());
    end
  endfunction

  function void drive_reset();
    if (reset_hold > 0) begin
      drive.rst_n = 1'b0;
      reset_hold--;
      if (reset_hold == 0) reset_release_cycle = cycle + 1;
      if (trace) $display("%0d rst_n low", cycle);
    end else begin
      drive.rst_n = 1'b1;
    end
  endfunction

  // monitors

  function void observe_bins(bit strict, bit lost);
    if (!(drive.bin_valid && seen.bin_ready)) return;
    bin_fired = 1'b1;
    last_progress = cycle;
    if (trace) $display("%0d bin %0b%0b %07h", cycle, drive.bin_first, drive.bin_last, drive.bin_data);
    if (strict) fail("a bin was accepted during reset");
    if (lost) return;
    if (bin_current.group >= 0) begin
      if (!group_bins.exists(bin_current.group)) begin
        group_bins[bin_current.group] = 0;
        first_bin_cycle[bin_current.group] = cycle;
      end
      group_bins[bin_current.group]++;
    end
    if (bin_current.symbol_start) symbol_first_cycle = cycle;
    if (bin_current.symbol_end) begin
      if (int'(cycle - symbol_first_cycle) + 1 > symbol_cycles_max) symbol_cycles_max = int'(cycle - symbol_first_cycle) + 1;
      if (int'(cycle - symbol_first_cycle) + 1 < symbol_cycles_min) symbol_cycles_min = int'(cycle - symbol_first_cycle) + 1;
    end
    if (bin_current.framing) framing_count++;
    if (bin_current.group_end) last_bin_cycle[bin_current.group] = cycle;
    if (bin_current.release_entry) begin
      free_expected++;
      groups_rejected++;
    end
  endfunction

  function void observe_descriptors(bit strict, bit lost);
    logic [63:0] beat;
    if (drive.desc_valid && !seen.desc_ready && !strict && reset_sampled[0] && space > 0 && !desc_current.without_space) begin
      desc_wait++;
      if (desc_wait == DESC_WAIT_LIMIT + 1) fail($sformatf("desc_ready held low for over %0d cycles with space in the queue", DESC_WAIT_LIMIT));
    end else begin
      desc_wait = 0;
    end
    if (!(drive.desc_valid && seen.desc_ready)) return;
    desc_fired = 1'b1;
    last_progress = cycle;
    if (trace) $display("%0d descriptor %016h", cycle, drive.desc_data);
    if (strict) fail("a descriptor beat was accepted during reset");
    desc_beats_accepted++;
    desc_beat_cycle[desc_beats_accepted] = cycle;
    if (lost) return;
    beat = desc_current.beat;
    if (is_header(beat)) begin
      if (open_remaining > 0) begin
        incomplete_count++;
        free_expected++;
      end
      if (space <= 0 && !desc_current.without_space) fail("bench: a header was sent with no queue space");
      space--;
      open_remaining = int'(beat[50:47]);
      if (open_remaining == 0) completed_descriptors++;
    end else if (open_remaining > 0) begin
      open_remaining--;
      if (open_remaining == 0) completed_descriptors++;
    end else begin
      stray_count++;
    end
  endfunction

  function void observe_points(bit strict, bit lost);
    point_item_t item;
    if (strict && seen.point_valid) fail("point_valid is high during reset");
    if (lost || strict) begin
      point_held = 1'b0;
      return;
    end
    if (point_held && (!seen.point_valid || seen.point_data !== held_point)) fail($sformatf("point changed before its transfer: held %08h, now valid %0b data %08h", held_point, seen.point_valid, seen.point_data));
    point_held = seen.point_valid && !drive.point_ready;
    held_point = seen.point_data;
    if (!(seen.point_valid && drive.point_ready)) return;
    last_progress = cycle;
    if (trace) $display("%0d point %08h", cycle, seen.point_data);
    points_seen++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected point %08h", seen.point_data));
      return;
    end
    item = expected.pop_front();
    if (((seen.point_data ^ item.word) & item.mask) != 0) fail($sformatf("group %0d point %0d: expected %08h (mask %08h), seen %08h", item.group, points_seen - 1, item.word, item.mask, seen.point_data));
    if (item.word[6]) first_point_cycle[item.group] = cycle;
    if (item.word[5]) begin
      last_point_cycle[item.group] = cycle;
      groups_done++;
      free_expected++;
    end
  endfunction

  function void observe_free(bit strict, bit lost);
    if (strict && seen.desc_free) fail("desc_free pulsed during reset");
    if (lost || strict || !seen.desc_free) return;
    free_seen++;
    space++;
    if (free_seen > free_expected) fail("desc_free pulsed with no released entry");
    if (space > QUEUE_ENTRIES) fail("more desc_free pulses than queue entries in use");
  endfunction

  function void observe_cfg(bit strict);
    if (read_due_id.exists(cycle)) begin
      cfg_result[read_due_id[cycle]] = seen.cfg_rdata;
      read_due_id.delete(cycle);
    end else if (!strict && seen.cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata is %08h in a cycle without read data", seen.cfg_rdata));
    end
  endfunction

  function void tick();
    bit strict;
    bit lost;

    cycle++;
    reset_sampled = {reset_sampled[0], drive.rst_n};
    strict = reset_sampled == 2'b00;
    lost = !reset_sampled[0];
    if (strict) checking = 1'b1;

    drive_reset();
    drive_bins();
    drive_descriptors();
    drive_point_ready();
    drive_cfg();

    if (checking) begin
      if (strict && (seen.bin_ready !== 1'b0 || seen.desc_ready !== 1'b0)) fail("bin_ready or desc_ready is high during reset");
      observe_bins(strict, lost);
      observe_descriptors(strict, lost);
      observe_points(strict, lost);
      observe_free(strict, lost);
      observe_cfg(strict || lost);
    end

    if (!drive.rst_n) clear_expectations();

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      finish_run();
    end
    if (errors > 40) finish_run();
  endfunction

  // test primitives, all called on a rising edge

  task step(int cycles = 1);
    repeat (cycles) @(rising);
  endtask

  function void cfg_access(bit write, logic [7:0] addr, logic [31:0] data, output int id);
    cfg_item_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.id = cfg_next_id++;
    id = item.id;
    cfg_queue.push_back(item);
  endfunction

  task cfg_write(logic [7:0] addr, logic [31:0] data);
    int id;
    cfg_access(1'b1, addr, data, id);
    while (!cfg_issue_cycle.exists(id)) step();
    if (cfg_issue_cycle[id] + 2 > register_settle) register_settle = cfg_issue_cycle[id] + 2;
  endtask

  task cfg_read(logic [7:0] addr, output logic [31:0] data);
    int id;
    cfg_access(1'b0, addr, '0, id);
    while (!cfg_result.exists(id)) step();
    data = cfg_result[id];
    cfg_result.delete(id);
  endtask

  task cfg_expect(logic [7:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if (((data ^ value) & mask) != 0) fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
  endtask

  // Reads of a block of addresses are issued back to back and checked as they return.
  task cfg_expect_block(logic [7:0] base, int words, logic [31:0] values[$], string what);
    int ids[$];
    int id;
    for (int w = 0; w < words; w++) begin
      cfg_access(1'b0, 8'(int'(base) + w), '0, id);
      ids.push_back(id);
    end
    foreach (ids[w]) begin
      while (!cfg_result.exists(ids[w])) step();
      if (cfg_result[ids[w]] !== values[w]) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, 8'(int'(base) + w), cfg_result[ids[w]], values[w]));
      cfg_result.delete(ids[w]);
    end
  endtask

  task wait_bins_idle();
    while (bin_queue.size() > 0 || bin_busy) step();
  endtask

  task wait_descriptors_idle();
    while (desc_queue.size() > 0 || desc_busy) step();
  endtask

  task wait_points_done();
    while (expected.size() > 0) step();
  endtask

  task wait_quiet(int settle = 40);
    wait_descriptors_idle();
    wait_bins_idle();
    wait_points_done();
    step(settle);
  endtask

  task pulse_reset(int cycles);
    reset_hold = cycles;
    while (reset_hold > 0) step();
    step(2);
  endtask

  // registers

  task program_span(int first, int count);
    wait_bins_idle();
    cfg_write(REG_SPAN, span_word(first, count));
    span_first = first;
    span_count = count;
  endtask

  task program_seed(int seed);
    wait_bins_idle();
    cfg_write(REG_SEED, 32'(seed));
    seed_value = seed;
  endtask

  // The unused words and bits are written with ones, so that a read-back also shows that they are ignored.
  task program_shadow(coef_table_t coefficients);
    logic [31:0] word;
    for (int p = 0; p < PHASES; p++) begin
      for (int w = 0; w < 4; w++) begin
        word = coef_word(coefficients, p, w, TAPS) | 32'hF000_F000;
        if (2 * w >= TAPS) word = 32'hFFFF_FFFF;
        cfg_write(8'(int'(REG_SHADOW) + 4 * p + w), word);
      end
    end
    shadow_table = coefficients;
  endtask

  task set_apply();
    cfg_write(REG_CONTROL, 32'd1);
    apply_pending = 1'b1;
  endtask

  task expect_table(logic [7:0] base, coef_table_t coefficients, string what);
    logic [31:0] values[$];
    for (int p = 0; p < PHASES; p++) begin
      for (int w = 0; w < 4; w++) values.push_back(coef_word(coefficients, p, w, TAPS));
    end
    cfg_expect_block(base, 32, values, what);
  endtask

  function void take_active_table(prb_group g);
    if (apply_pending) begin
      active_table = shadow_table;
      apply_pending = 1'b0;
    end
    g.coef = active_table;
  endfunction

  // coefficient tables

  // Lagrange interpolation over the window, with unity gain at 1024, so that a 16-bit estimate
  // leaves as 12 bits.
  function coef_table_t kernel_table(int spacing);
    coef_table_t coefficients;
    real u;
    real weight;
    int half;
    half = (TAPS - 1) / 2;
    for (int p = 0; p < PHASES; p++) begin
      u = (p < spacing) ? real'(p) / real'(spacing) : 0.0;
      for (int t = 0; t < MAX_TAPS; t++) begin
        weight = 1.0;
        for (int k = 0; k < TAPS; k++) begin
          if (k != t) weight = weight * (u - real'(k - half)) / real'(t - k);
        end
        coefficients[p][t] = (t < TAPS) ? int'(weight * 1024.0) : 0;
      end
    end
    return coefficients;
  endfunction

  function coef_table_t random_table(int low, int high);
    coef_table_t coefficients;
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < MAX_TAPS; t++) coefficients[p][t] = (t < TAPS) ? pick(low, high) : 0;
    end
    return coefficients;
  endfunction

  task program_table(coef_table_t coefficients);
    program_shadow(coefficients);
    set_apply();
  endtask

  // groups

  function prb_group new_group(int modems, int spacing, int r_code);
    prb_group g = new();
    g.tag = pick(0, 255);
    g.modems = modems;
    g.spacing = spacing;
    g.r_code = r_code;
    g.first = span_first;
    g.count = span_count;
    g.seed = seed_value;
    g.taps = TAPS;
    return g;
  endfunction

  function void shuffle(ref int values[$]);
    int other;
    int swap;
    for (int k = values.size() - 1; k > 0; k--) begin
      other = pick(0, k);
      swap = values[k];
      values[k] = values[other];
      values[other] = swap;
    end
  endfunction

  // Slots in random order and distinct offsets below S and COUNT.
  function void random_modems(prb_group g, int power_low, int power_high);
    int slots[$];
    int offsets[$];
    int limit;
    limit = (g.spacing < g.count) ? g.spacing : g.count;
    if (limit > 8) limit = 8;
    if (limit < 1) limit = 1;
    for (int s = 0; s < 8; s++) slots.push_back(s);
    for (int o = 0; o < limit; o++) offsets.push_back(o);
    shuffle(slots);
    shuffle(offsets);
    for (int m = 0; m < g.modems; m++) g.add_modem(slots[m], offsets[m % offsets.size()], pick(power_low, power_high));
  endfunction

  function logic [27:0] random_bin(int amplitude);
    return {14'(pick(-amplitude, amplitude - 1)), 14'(pick(-amplitude, amplitude - 1))};
  endfunction

  function void fill_bins(prb_group g, int amplitude);
    int total;
    g.bin_values.delete();
    total = g.symbols() * (g.count > 0 ? g.count : 1);
    for (int b = 0; b < total; b++) g.bin_values.push_back(random_bin(amplitude));
  endfunction

  function stream_options_t burst_options();
    stream_options_t options;
    options.gap_low = 0;
    options.gap_high = 0;
    options.symbol_gap_low = 0;
    options.symbol_gap_high = 0;
    options.last_symbol_points = -1;
    return options;
  endfunction

  function stream_options_t gap_options(int gap_high, int symbol_gap_high);
    stream_options_t options;
    options = burst_options();
    options.gap_high = gap_high;
    options.symbol_gap_high = symbol_gap_high;
    return options;
  endfunction

  function bin_item_t idle_item();
    bin_item_t item;
    item = '{default: 0};
    item.idle = 1'b1;
    item.group = -1;
    item.points_before = -1;
    return item;
  endfunction

  function bin_item_t bin_item(bit first, bit last, logic [27:0] data, int group);
    bin_item_t item;
    item = '{default: 0};
    item.first = first;
    item.last = last;
    item.data = data;
    item.group = group;
    item.points_before = -1;
    item.not_before = register_settle;
    return item;
  endfunction

  function void push_idle(int cycles);
    repeat (cycles) bin_queue.push_back(idle_item());
  endfunction

  function int queue_beat(logic [63:0] beat, longint not_before = 0, bit without_space = 1'b0);
    desc_item_t item;
    item.idle = 1'b0;
    item.beat = beat;
    item.not_before = not_before;
    item.without_space = without_space;
    desc_queue.push_back(item);
    desc_beats_queued++;
    return desc_beats_queued;
  endfunction

  // The partition takes every header it is given, whatever channel the header names.
  function int queue_descriptor(prb_group g);
    int serial;
    serial = queue_beat(g.beat(0, header_channel));
    for (int m = 0; m < g.slot.size(); m++) serial = queue_beat(g.beat(m + 1, header_channel));
    return serial;
  endfunction

  function void expect_points(prb_group g, int group, bit defined);
    logic [31:0] words[$];
    point_item_t item;
    g.points(words);
    foreach (words[k]) begin
      if (words[k][0]) saturated_expected++;
      item.word = words[k];
      item.mask = defined ? MASK_ALL : MASK_TAGS;
      item.group = group;
      expected.push_back(item);
    end
    points_queued += words.size();
  endfunction

  // Bins of the group's R symbols, each symbol COUNT bins long. The first bin waits for the descriptor.
  function void queue_symbols(prb_group g, stream_options_t options, int desc_serial, int group, bit rejected);
    bin_item_t item;
    int length;
    int symbols;
    length = g.count > 0 ? g.count : 1;
    symbols = g.symbols();
    for (int r = 0; r < symbols; r++) begin
      if (r > 0) push_idle(pick(options.symbol_gap_low, options.symbol_gap_high));
      for (int p = 0; p < length; p++) begin
        if (p > 0) push_idle(pick(options.gap_low, options.gap_high));
        item = bin_item(p == 0, p == length - 1, g.bin_values[r * length + p], group);
        item.symbol_start = p == 0;
        item.symbol_end = p == length - 1;
        if (r == 0 && p == 0) item.desc_serial = desc_serial;
        if (r == symbols - 1 && p == 0) item.points_before = options.last_symbol_points;
        if (r == symbols - 1 && p == length - 1) begin
          item.group_end = 1'b1;
          item.release_entry = rejected;
        end
        bin_queue.push_back(item);
      end
    end
  endfunction

  // Queues a group's descriptor and bins at the current registers. The bins follow the descriptor.
  function void queue_group(prb_group g, stream_options_t options, output int group);
    int serial;
    group = group_serial++;
    serial = queue_descriptor(g);
    queue_symbols(g, options, serial, group, !g.accepted());
  endfunction

  // Must be called in group order, once any APPLY for the group has been written.
  function void expect_group(prb_group g, int group);
    if (!g.accepted()) return;
    take_active_table(g);
    expect_points(g, group, 1'b1);
  endfunction

  function void send_group(prb_group g, stream_options_t options, output int group);
    queue_group(g, options, group);
    expect_group(g, group);
  endfunction

  function prb_group prepare_group(int modems, int spacing, int r_code);
    prb_group g;
    g = new_group(modems, spacing, r_code);
    random_modems(g, 0, 4095);
    fill_bins(g, 8192);
    return g;
  endfunction

  function void send_random_group(int modems, int spacing, int r_code, stream_options_t options, output int group);
    send_group(prepare_group(modems, spacing, r_code), options, group);
  endfunction

  // checks at a quiet point

  task check_counters(string what);
    logic [31:0] errors_mask;
    errors_mask = framing_unknown ? 32'h0000_FFFF : 32'h00FF_FFFF;
    if (free_seen != free_expected) fail($sformatf("%s: %0d desc_free pulses, expected %0d", what, free_seen, free_expected));
    cfg_expect(REG_GROUPS, {16'(groups_rejected), 16'(groups_done)}, MASK_ALL, {what, ", GROUPS"});
    cfg_expect(REG_ERRORS, {8'd0, 8'(framing_count), 8'(stray_count), 8'(incomplete_count)}, errors_mask, {what, ", ERRORS"});
    cfg_expect(REG_STATE, 32'(completed_descriptors - groups_done - groups_rejected), MASK_ALL, {what, ", STATE"});
  endtask

  task check_reset_values(string what);
    logic [31:0] zeros[$];
    for (int w = 0; w < 64; w++) zeros.push_back('0);
    cfg_expect_block(8'h00, 5, zeros, what);
    cfg_expect(REG_ERRORS, '0, framing_unknown ? 32'h0000_FFFF : MASK_ALL, what);
    cfg_expect_block(8'h06, 2, zeros, what);
    cfg_expect_block(8'h40, 64, zeros, what);
  endtask

  task check_quiet(string what);
    wait_quiet();
    check_counters(what);
  endtask

  // scenarios

  task test_workload();
    int group;
    int previous_points;
    int r_codes[3] = '{0, 1, 2};
    int latency_max;
    int group_max;
    stream_options_t options;
    prb_group g;

    watchdog_cycles = 70000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(8));
    program_span(64, 1920);
    program_seed(12'hA5C);

    previous_points = 0;
    foreach (r_codes[k]) begin
      g = new_group(8, 8, r_codes[k]);
      random_modems(g, 1024, 4095);
      fill_bins(g, 8192);
      options = burst_options();
      options.symbol_gap_low = 16;
      options.symbol_gap_high = 64;
      options.last_symbol_points = previous_points;
      send_group(g, options, group);
      previous_points = points_queued;
    end
    check_quiet("workload");

    latency_max = 0;
    group_max = 0;
    for (int k = 0; k < group_serial; k++) begin
      if (!last_point_cycle.exists(k) || !first_point_cycle.exists(k) || !last_bin_cycle.exists(k)) begin
        fail($sformatf("workload group %0d did not complete", k));
        continue;
      end
      if (int'(first_point_cycle[k] - last_bin_cycle[k]) > latency_max) latency_max = int'(first_point_cycle[k] - last_bin_cycle[k]);
      if (int'(last_point_cycle[k] - last_bin_cycle[k]) > group_max) group_max = int'(last_point_cycle[k] - last_bin_cycle[k]);
    end
    $display("FIGURE group_cycles %0d", group_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    if (group_max > GROUP_CYCLES_LIMIT) fail($sformatf("group_cycles %0d is over %0d", group_max, GROUP_CYCLES_LIMIT));
    if (latency_max > LATENCY_CYCLES_LIMIT) fail($sformatf("latency_cycles %0d is over %0d", latency_max, LATENCY_CYCLES_LIMIT));
    if (symbol_cycles_max > SYMBOL_CYCLES_LIMIT || symbol_cycles_min != SYMBOL_CYCLES_LIMIT) fail($sformatf("symbol_cycles %0d to %0d, expected %0d", symbol_cycles_min, symbol_cycles_max, SYMBOL_CYCLES_LIMIT));
  endtask

  // spans of 1 to 9 bins, each group alone with the output ready
  task test_latency();
    int group;
    int latency;
    int latency_max;
    prb_group g;

    watchdog_cycles = 20000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(8));
    program_seed(12'h3A7);

    latency_max = 0;
    for (int count = 1; count <= 9; count++) begin
      program_span(0, count);
      g = new_group((count < 8) ? count : 8, 8, 0);
      random_modems(g, 1024, 4095);
      fill_bins(g, 8192);
      send_group(g, burst_options(), group);
      wait_quiet();
      latency = int'(first_point_cycle[group] - last_bin_cycle[group]);
      $display("%0d-bin span: first point %0d cycles after the last bin", count, latency);
      if (latency > latency_max) latency_max = latency;
    end
    check_counters("latency");
    if (latency_max > LATENCY_CYCLES_LIMIT) fail($sformatf("latency_cycles %0d is over %0d for spans of 9 bins or fewer", latency_max, LATENCY_CYCLES_LIMIT));
  endtask

  task test_backpressure();
    int group;
    int spacing;
    int spans[2][2] = '{'{300, 240}, '{1990, 96}};

    watchdog_cycles = 60000;
    program_table(kernel_table(8));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    foreach (spans[b]) begin
      program_span(spans[b][0], spans[b][1]);
      program_seed(pick(1, 4095));
      for (int k = 0; k < 9; k++) begin
        spacing = pick(1, 8);
        send_random_group(pick(1, spacing), spacing, pick(0, 1), burst_options(), group);
      end
      wait_bins_idle();
      ready_mode = READY_BURSTS;
      burst_low_max = 12;
      burst_high_max = 12;
    end
    check_quiet("backpressure");
  endtask

  task test_random();
    int group;
    int spacing;
    int modems;
    int count;
    int previous_accepted;
    int size_class;
    stream_options_t options;
    prb_group g;

    watchdog_cycles = cycle + 150000;
    previous_accepted = -1;
    program_table(random_table(-600, 1400));
    for (int k = 0; k < 40; k++) begin
      size_class = pick(0, 99);
      count = size_class < 55 ? pick(1, 48) : size_class < 92 ? pick(49, 320) : pick(321, 1920);
      if (k == 0 || chance(70)) program_span(pick(0, 2047), count);
      if (k == 0 || chance(50)) program_seed(pick(0, 4095));
      spacing = pick(1, 8);
      modems = pick(1, (spacing < span_count) ? spacing : span_count);
      if (span_count * modems > 1200) modems = 1;
      g = new_group(modems, spacing, pick(0, 3));
      random_modems(g, 0, 4095);
      if (chance(8) && g.modems > 1) g.offset[1] = g.offset[0];
      fill_bins(g, chance(30) ? 8192 : pick(16, 2048));

      // A new table waits for the previous group's interpolation to start, so that the group that copies it is known.
      if (g.accepted() && chance(25)) begin
        if (previous_accepted >= 0) begin
          while (!first_point_cycle.exists(previous_accepted) && expected.size() > 0) step();
        end
        program_table(chance(50) ? kernel_table(spacing) : random_table(-2048, 2047));
      end

      case (pick(0, 4))
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = pick(20, 90);
        end
        2: ready_mode = READY_TOGGLE;
        default: begin
          ready_mode = READY_BURSTS;
          burst_low_max = pick(1, 30);
          burst_high_max = pick(1, 30);
        end
      endcase

      options = chance(40) ? burst_options() : gap_options(pick(0, 3), pick(0, 20));
      header_channel = pick(0, 7);
      send_group(g, options, group);
      if (g.accepted()) previous_accepted = group;
    end
    ready_mode = READY_HIGH;
    check_quiet("random");
  endtask

  task test_forwarding();
    int group;
    int spacing;
    int count;
    stream_options_t options;

    watchdog_cycles = 60000;
    program_table(kernel_table(4));
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int first_low = 0; first_low < 8; first_low++) begin
      for (count = 1; count <= 8; count++) begin
        program_span(8 * pick(0, 255) + first_low, count);
        if (chance(30)) program_seed(pick(0, 4095));
        spacing = pick(1, 8);
        options = gap_options(4, 4);
        send_random_group(pick(1, (spacing < count) ? spacing : count), spacing, pick(1, 3), options, group);
      end
    end

    // the same spans again at R = 8, with the output always ready
    ready_mode = READY_HIGH;
    for (int first_low = 0; first_low < 8; first_low++) begin
      for (count = 1; count <= 8; count++) begin
        program_span(8 * pick(0, 255) + first_low, count);
        spacing = pick(1, 8);
        send_random_group(pick(1, (spacing < count) ? spacing : count), spacing, 3, gap_options(4, 4), group);
      end
    end

    // every gap length held for a whole group
    for (int gap = 0; gap <= 4; gap++) begin
      program_span(8 * pick(0, 255) + pick(0, 7), pick(5, 8));
      options = burst_options();
      options.gap_low = gap;
      options.gap_high = gap;
      options.symbol_gap_low = gap;
      options.symbol_gap_high = gap;
      send_random_group(1, 1, 3, options, group);
    end
    check_quiet("forwarding");
  endtask

  task test_banks();
    int group;
    int again;
    int spacing;
    prb_group g;
    stream_options_t options;
    int counts[4] = '{3, 11, 35, 203};

    watchdog_cycles = 120000;
    program_table(kernel_table(2));
    program_seed(12'h5A3);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int first_low = 0; first_low < 8; first_low++) begin
      for (int count_low = 0; count_low < 8; count_low++) begin
        program_span(8 * pick(0, 255) + first_low, 8 * pick(2, 6) + count_low);
        spacing = pick(1, 2);
        send_random_group(spacing, spacing, 1, burst_options(), group);
      end
    end

    // interpolation starting on a set whose last writes are still in flight, each group alone
    ready_mode = READY_HIGH;
    for (int first_low = 0; first_low < 8; first_low++) begin
      for (int count_low = 0; count_low < 8; count_low++) begin
        program_span(8 * pick(0, 255) + first_low, 8 + count_low + 8 * pick(0, 1));
        spacing = pick(1, 3);
        g = prepare_group(1, spacing, 0);
        options = burst_options();
        options.last_symbol_points = points_queued;
        send_group(g, options, group);
      end
    end

    // Each group is sent twice, each time alone, so that it runs once on either set. Its points
    // must leave at the same cycles after its last bin both times.
    wait_quiet();
    for (int first_low = 0; first_low < 8; first_low++) begin
      for (int count = 10; count <= 13; count++) begin
        program_span(8 * pick(0, 255) + first_low, count);
        for (spacing = 1; spacing <= 8; spacing++) begin
          g = new_group(spacing, spacing, 0);
          for (int m = 0; m < spacing; m++) g.add_modem(m, m, pick(0, 4095));
          fill_bins(g, 8192);
          send_group(g, burst_options(), group);
          wait_quiet();
          send_group(g, burst_options(), again);
          wait_quiet();
          if (first_point_cycle[again] - last_bin_cycle[again] != first_point_cycle[group] - last_bin_cycle[group]
              || last_point_cycle[again] - last_bin_cycle[again] != last_point_cycle[group] - last_bin_cycle[group])
            fail($sformatf("span %0d+%0d, S = %0d: first and last point %0d and %0d cycles after the last bin, then %0d and %0d on the repeat",
                           span_first, count, spacing, first_point_cycle[group] - last_bin_cycle[group], last_point_cycle[group] - last_bin_cycle[group],
                           first_point_cycle[again] - last_bin_cycle[again], last_point_cycle[again] - last_bin_cycle[again]));
        end
      end
    end

    program_span(64, 1915);
    send_random_group(1, 1, 1, burst_options(), group);

    foreach (counts[k]) begin
      program_span(8 * pick(0, 255) + pick(0, 7), counts[k]);
      send_random_group(1, 1, pick(1, 3), burst_options(), group);
      send_random_group(2, 3, pick(2, 3), burst_options(), group);
    end
    check_quiet("banks");
  endtask

  function void reject_group(int modems, int spacing, int r_code, int slots[$], int offsets[$], string what);
    int group;
    prb_group g;
    g = new_group(modems, spacing, r_code);
    foreach (slots[m]) g.add_modem(slots[m], offsets[m], pick(0, 4095));
    fill_bins(g, 8192);
    if (g.accepted()) fail({"bench: the rejection case is accepted by the model: ", what});
    send_group(g, gap_options(1, 8), group);
  endfunction

  task test_descriptors();
    int group;
    int first_group;
    int second_group;
    int first_serial;
    int second_serial;
    int serial;
    int none[$];
    prb_group g;
    prb_group first_waiting;
    prb_group second_waiting;
    prb_group waiting[4];
    int waiting_serials[4];
    int waiting_groups[4];

    watchdog_cycles = 60000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(4));
    program_span(100, 40);
    program_seed(12'h3C1);

    // stray modem beat with no open descriptor
    serial = queue_beat(modem_beat(2, 1, 100));
    check_quiet("stray beat");

    // incomplete descriptors, each replaced by the next header
    serial = queue_beat(header_beat(0, 7, 3, 4, 0));
    serial = queue_beat(modem_beat(0, 0, 100));
    send_random_group(2, 4, 1, gap_options(1, 4), group);
    g = prepare_group(8, 8, 0);
    for (int b = 0; b < 8; b++) serial = queue_beat(g.beat(b, 0));
    send_random_group(3, 8, 0, gap_options(0, 4), group);
    check_quiet("incomplete descriptors");

    // a stray beat right after a complete descriptor
    g = prepare_group(2, 2, 0);
    group = group_serial++;
    serial = queue_descriptor(g);
    void'(queue_beat(modem_beat(5, 1, 200)));
    expect_group(g, group);
    queue_symbols(g, burst_options(), serial, group, 1'b0);
    check_quiet("stray beat after a complete descriptor");

    // two complete descriptors waiting, then an open one, which the next header discards
    first_waiting = prepare_group(1, 1, 0);
    second_waiting = prepare_group(2, 2, 2);
    first_group = group_serial++;
    first_serial = queue_descriptor(first_waiting);
    second_group = group_serial++;
    second_serial = queue_descriptor(second_waiting);
    wait_descriptors_idle();
    step(8);
    cfg_expect(REG_STATE, 32'd2, MASK_ALL, "two descriptors queued");
    void'(queue_beat(header_beat(0, 1, 4, 4, 0)));
    wait_descriptors_idle();
    step(8);
    cfg_expect(REG_STATE, 32'd2, MASK_ALL, "two descriptors queued and one open");
    expect_group(first_waiting, first_group);
    queue_symbols(first_waiting, burst_options(), first_serial, first_group, 1'b0);
    expect_group(second_waiting, second_group);
    queue_symbols(second_waiting, gap_options(1, 3), second_serial, second_group, 1'b0);
    send_random_group(1, 2, 0, burst_options(), group);
    check_quiet("descriptors waiting");

    // a header sent with no queue space holds the link until an entry is released
    for (int k = 0; k < 4; k++) begin
      waiting[k] = prepare_group(k + 1, 4, 0);
      waiting_groups[k] = group_serial++;
      if (k < 3) waiting_serials[k] = queue_descriptor(waiting[k]);
    end
    wait_descriptors_idle();
    for (int b = 0; b <= waiting[3].modems; b++) waiting_serials[3] = queue_beat(waiting[3].beat(b, 0), 0, 1'b1);
    step(60);
    if (desc_beats_accepted >= waiting_serials[3]) fail("a descriptor was taken in full with no queue space");
    for (int k = 0; k < 4; k++) begin
      expect_group(waiting[k], waiting_groups[k]);
      queue_symbols(waiting[k], burst_options(), waiting_serials[k], waiting_groups[k], 1'b0);
    end
    check_quiet("header with no queue space");

    // rejected fields, with accepted groups in between
    reject_group(0, 4, 2, none, none, "M = 0");
    send_random_group(2, 4, 1, burst_options(), group);
    reject_group(9, 8, 0, '{0, 1, 2, 3, 4, 5, 6, 7, 0}, '{0, 1, 2, 3, 4, 5, 6, 7, 0}, "M > 8");
    reject_group(1, 0, 1, '{3}, '{0}, "S = 0");
    reject_group(1, 9, 0, '{3}, '{0}, "S > 8");
    send_random_group(1, 1, 0, burst_options(), group);
    reject_group(3, 2, 0, '{0, 1, 2}, '{0, 1, 0}, "M > S");
    reject_group(2, 4, 3, '{3, 3}, '{0, 1}, "duplicate slot");
    reject_group(2, 4, 0, '{1, 2}, '{2, 2}, "duplicate offset");
    reject_group(2, 4, 1, '{1, 2}, '{0, 5}, "offset at or above S");
    send_random_group(4, 4, 2, gap_options(2, 6), group);
    program_span(40, 3);
    reject_group(2, 8, 0, '{1, 2}, '{1, 4}, "offset at or above COUNT");
    reject_group(1, 8, 1, '{6}, '{3}, "offset at or above COUNT");
    send_random_group(3, 8, 0, burst_options(), group);
    check_quiet("rejected descriptors");

    // counters past their low bits, the 8-bit ones past a wrap
    for (int k = 0; k < 300; k++) void'(queue_beat(modem_beat(k % 8, k % 8, k)));
    for (int k = 0; k < 299; k++) void'(queue_beat(header_beat(k % 8, k, 1, 1, k % 4)));
    send_random_group(3, 3, 0, burst_options(), group);
    program_span(1500, 1);
    for (int k = 0; k < 300; k++) begin
      reject_group(0, 1, 0, none, none, "M = 0");
      send_random_group(1, 1, 0, burst_options(), group);
    end
    check_quiet("counters");

    // Symbols can't be framed against a COUNT out of range, so framing errors are not judged from here on.
    framing_unknown = 1'b1;
    program_span(7, 0);
    reject_group(1, 1, 1, '{0}, '{0}, "COUNT = 0");
    program_span(7, 1921);
    reject_group(1, 1, 0, '{0}, '{0}, "COUNT > 1920");
    program_span(7, 33);
    send_random_group(3, 3, 1, burst_options(), group);
    check_quiet("counts out of range");
  endtask

  task test_registers();
    int group;
    int serial;
    longint boundary;
    bin_item_t last;
    logic [31:0] values[$];
    logic [31:0] state;
    coef_table_t ones_table;
    coef_table_t coefficients;
    prb_group g;
    stream_options_t options;

    watchdog_cycles = 40000;
    ready_mode = READY_HIGH;

    // reset values and unused addresses
    for (int a = 0; a < 256; a++) values.push_back('0);
    cfg_expect_block(8'h00, 256, values, "reset value");

    // ones written everywhere, read-only registers and unused bits ignored
    for (int p = 0; p < PHASES; p++) begin
      for (int t = 0; t < MAX_TAPS; t++) ones_table[p][t] = (t < TAPS) ? -1 : 0;
    end
    for (int a = 0; a < 256; a++) cfg_write(8'(a), 32'hFFFF_FFFF);
    values.delete();
    for (int a = 0; a < 256; a++) begin
      if (a == 0) values.push_back(32'h07FF_07FF);
      else if (a == 1) values.push_back(32'h0000_0FFF);
      else if (a == 2) values.push_back(32'h0000_0001);
      else if (a >= 'h40 && a < 'h60) values.push_back(coef_word(ones_table, (a - 'h40) / 4, a % 4, TAPS));
      else values.push_back('0);
    end
    cfg_expect_block(8'h00, 256, values, "after writing ones");
    shadow_table = ones_table;
    apply_pending = 1'b1;

    // the first group copies the table of ones
    program_span(10, 24);
    program_seed(12'h001);
    send_random_group(1, 1, 0, burst_options(), group);
    wait_quiet();
    cfg_expect(REG_CONTROL, 32'd0, MASK_ALL, "APPLY after the copy");
    expect_table(REG_ACTIVE, ones_table, "active coefficients of ones");

    // SPAN and SEED rewritten while a group accumulates apply to the next group
    program_span(1200, 64);
    program_seed(12'hB71);
    send_random_group(2, 3, 3, gap_options(2, 30), group);
    while (!group_bins.exists(group)) step();
    cfg_write(REG_SPAN, span_word(500, 48));
    span_first = 500;
    span_count = 48;
    cfg_write(REG_SEED, 32'h0000_0E2D);
    seed_value = 12'hE2D;
    cfg_expect(REG_SPAN, span_word(500, 48), MASK_ALL, "SPAN read back");
    cfg_expect(REG_SEED, 32'h0000_0E2D, MASK_ALL, "SEED read back");
    cfg_read(REG_STATE, state);
    if (!state[2] || state[3] || (state[5:4] != 2'b01 && state[5:4] != 2'b10)) fail($sformatf("STATE %08h while one group accumulates", state));

    // the shadow table is rewritten and APPLY set while the next group accumulates
    g = prepare_group(3, 4, 1);
    options = burst_options();
    options.symbol_gap_low = 200;
    options.symbol_gap_high = 200;
    queue_group(g, options, group);
    while (!first_point_cycle.exists(group - 1)) step();
    while (!group_bins.exists(group)) step();
    coefficients = random_table(-2048, 2047);
    program_shadow(coefficients);
    set_apply();
    if (last_bin_cycle.exists(group)) fail("bench: the group ended before APPLY was set");
    cfg_expect(REG_CONTROL, 32'd1, MASK_ALL, "APPLY before the copy");
    expect_table(REG_ACTIVE, ones_table, "active coefficients before the copy");
    expect_group(g, group);
    while (!first_point_cycle.exists(group)) step();
    cfg_expect(REG_CONTROL, 32'd0, MASK_ALL, "APPLY after the copy");
    expect_table(REG_ACTIVE, coefficients, "active coefficients after the copy");
    expect_table(REG_SHADOW, coefficients, "shadow coefficients");
    wait_quiet();

    // a shadow table written without APPLY is not copied
    program_shadow(kernel_table(3));
    send_random_group(2, 3, 0, burst_options(), group);
    wait_quiet();
    expect_table(REG_ACTIVE, coefficients, "active coefficients without APPLY");
    set_apply();
    step(20);
    cfg_expect(REG_CONTROL, 32'd1, MASK_ALL, "APPLY with no group");
    send_random_group(3, 3, 1, gap_options(1, 3), group);
    wait_quiet();
    expect_table(REG_ACTIVE, kernel_table(3), "active coefficients after APPLY");

    // SPAN and SEED written two cycles before the first bin, APPLY two cycles before the last
    g = new_group(2, 4, 1);
    g.first = 77;
    g.count = 52;
    g.seed = 12'h6B3;
    random_modems(g, 0, 4095);
    fill_bins(g, 8192);
    group = group_serial++;
    serial = queue_descriptor(g);
    wait_descriptors_idle();
    step(DESC_MARGIN + 2);
    cfg_write(REG_SPAN, span_word(77, 52));
    span_first = 77;
    span_count = 52;
    cfg_write(REG_SEED, 32'h0000_06B3);
    seed_value = 12'h6B3;
    boundary = register_settle;
    queue_symbols(g, burst_options(), 0, group, 1'b0);
    last = bin_queue.pop_back();
    wait_bins_idle();
    coefficients = kernel_table(4);
    program_shadow(coefficients);
    set_apply();
    expect_group(g, group);
    last.not_before = register_settle;
    bin_queue.push_back(last);
    wait_quiet();
    expect_table(REG_ACTIVE, coefficients, "active table after APPLY two cycles before the last bin");
    if (first_bin_cycle[group] != boundary) fail($sformatf("the first bin was accepted in cycle %0d, not two cycles after the SEED write (%0d)", first_bin_cycle[group], boundary));

    // state while a group is held at the output
    ready_mode = READY_LOW;
    program_span(0, 200);
    send_random_group(4, 4, 0, burst_options(), group);
    wait_bins_idle();
    step(60);
    cfg_read(REG_STATE, state);
    if (!state[3] || state[2] || state[5:4] == 2'b00) fail($sformatf("STATE %08h while a group is held at the output", state));
    ready_mode = READY_HIGH;
    check_quiet("registers");

    // SPAN and SEED written after the first bin of a group that waits for its estimate set
    held_bin_three_groups();
    for (int delay = 1; delay <= 6; delay++) held_bin_write(delay, 1'b0);
    for (int delay = 1; delay <= 6; delay++) held_bin_write(delay, 1'b1);
    check_counters("registers written after a held first bin");
  endtask

  // A group whose set is busy may have its first bin accepted at the bin port, and the bin then
  // waits in the partition until the set is free. SPAN and SEED are captured when the first bin
  // is accepted, and a write presented in cycle c takes effect from cycle c + 2, so a write
  // presented one or more cycles after that transfer applies from the next group (interface
  // specification, Partition ports and Channel registers).

  // Waits for the transfer of the group's first bin with point_ready low, so that the sets stay
  // busy, and presents a write of the register the given number of cycles after it.
  task write_after_first_bin(int group, int delay, logic [7:0] addr, logic [31:0] data);
    int id;
    longint start;
    longint accepted;
    start = cycle;
    while (!first_bin_cycle.exists(group) && cycle - start < 400) step();
    if (!first_bin_cycle.exists(group)) begin
      $display("note: the first bin of group %0d was not accepted while both sets were busy, so no bin is held", group);
      ready_mode = READY_HIGH;
      while (!first_bin_cycle.exists(group)) step();
    end
    accepted = first_bin_cycle[group];
    while (cycle < accepted + delay - 1) step();
    cfg_access(1'b1, addr, data, id);
    while (!cfg_issue_cycle.exists(id)) step();
    if (cfg_issue_cycle[id] + 2 > register_settle) register_settle = cfg_issue_cycle[id] + 2;
    if (cfg_issue_cycle[id] != accepted + delay)
      fail($sformatf("bench: register %02h written %0d cycles after the first bin of group %0d, not %0d", addr, cfg_issue_cycle[id] - accepted, group, delay));
  endtask

  // Three groups of one-bin symbols back to back, two symbols on one set and four on the other,
  // then a group of one bin that needs the first set again, with SPAN rewritten in the cycle
  // after its bin was accepted.
  task held_bin_three_groups();
    int groups[3];
    int group;
    int serial;
    int spacings[3] = '{2, 3, 4};
    int r_codes[3] = '{1, 2, 0};
    prb_group g[3];
    prb_group next;

    ready_mode = READY_HIGH;
    program_table(kernel_table(4));
    program_span(1379, 1);
    program_seed(12'h2A4);
    for (int k = 0; k < 3; k++) begin
      g[k] = new_group(1, spacings[k], r_codes[k]);
      g[k].tag = 9 + k;
      g[k].add_modem(pick(0, 7), 0, pick(2048, 4095));
      fill_bins(g[k], 8192);
      groups[k] = group_serial++;
      serial = queue_descriptor(g[k]);
    end
    wait_descriptors_idle();
    ready_mode = READY_LOW;
    for (int k = 0; k < 3; k++) begin
      expect_group(g[k], groups[k]);
      queue_symbols(g[k], burst_options(), k == 0 ? serial : 0, groups[k], 1'b0);
    end
    write_after_first_bin(groups[2], 1, REG_SPAN, span_word(604, 31));
    span_first = 604;
    span_count = 31;
    step(40);
    ready_mode = READY_HIGH;

    // the new SPAN applies to the next group
    next = prepare_group(2, 4, 0);
    send_group(next, burst_options(), group);
    check_quiet("SPAN written in the cycle after a held first bin");
  endtask

  // One set is held by a group of 40 points with point_ready low and the other by the next group,
  // so the one-bin group behind them waits. Its bin is fixed, so that a SEED with the other low
  // bit negates its point.
  task held_bin_write(int delay, bit seed_write);
    int holding[2];
    int held;
    int serial;
    int group;
    string what;
    prb_group g[2];
    prb_group single;
    prb_group next;

    what = $sformatf("%s written %0d cycles after a held first bin", seed_write ? "SEED" : "SPAN", delay);
    ready_mode = READY_HIGH;
    program_span(8 * pick(0, 255) + pick(0, 7), 40);
    program_seed(12'h2A4);
    ready_mode = READY_LOW;
    for (int k = 0; k < 2; k++) begin
      g[k] = prepare_group(1, 1, 0);
      holding[k] = group_serial++;
      serial = queue_descriptor(g[k]);
      expect_group(g[k], holding[k]);
    end
    for (int k = 0; k < 2; k++) queue_symbols(g[k], burst_options(), k == 0 ? serial : 0, holding[k], 1'b0);

    // the held group's SPAN, written once the second group has started
    while (!first_bin_cycle.exists(holding[1])) step();
    cfg_write(REG_SPAN, span_word(1379, 1));
    span_first = 1379;
    span_count = 1;
    single = new_group(1, 4, 0);
    single.add_modem(pick(0, 7), 0, 4095);
    single.bin_values.push_back({14'sd4000, -14'sd3000});
    held = group_serial++;
    serial = queue_descriptor(single);
    expect_group(single, held);
    queue_symbols(single, burst_options(), serial, held, 1'b0);

    if (seed_write) begin
      write_after_first_bin(held, delay, REG_SEED, 32'h0000_06B5);
      seed_value = 12'h6B5;
    end else begin
      write_after_first_bin(held, delay, REG_SPAN, span_word(604, 31));
      span_first = 604;
      span_count = 31;
    end
    step(24);
    ready_mode = READY_HIGH;

    // the new value applies to the next group
    if (seed_write) begin
      next = new_group(1, 4, 0);
      next.add_modem(pick(0, 7), 0, 4095);
      next.bin_values.push_back({14'sd4000, -14'sd3000});
    end else begin
      next = prepare_group(3, 4, 0);
    end
    send_group(next, burst_options(), group);
    check_quiet(what);
  endtask

  task test_stalls();
    int group;
    int spacing;

    watchdog_cycles = 60000;
    program_table(kernel_table(6));
    program_span(777, 250);
    program_seed(12'hFFF);

    // held low from the interpolation start, with the next group accumulated behind
    ready_mode = READY_LOW;
    send_random_group(4, 6, 0, burst_options(), group);
    send_random_group(6, 6, 1, burst_options(), group);
    wait_bins_idle();
    step(600);

    // irregular stretches with the next groups accumulating behind
    ready_mode = READY_BURSTS;
    program_span(1500, 90);
    burst_low_max = 50;
    burst_high_max = 6;
    for (int k = 0; k < 6; k++) begin
      spacing = pick(2, 8);
      send_random_group(pick(1, spacing), spacing, pick(0, 2), gap_options(pick(0, 2), 10), group);
    end
    wait_bins_idle();
    ready_mode = READY_TOGGLE;
    send_random_group(3, 6, 0, burst_options(), group);
    wait_bins_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    send_random_group(2, 6, 0, burst_options(), group);
    wait_bins_idle();
    ready_mode = READY_BURSTS;
    burst_low_max = 300;
    burst_high_max = 40;
    send_random_group(5, 6, 0, burst_options(), group);
    send_random_group(6, 6, 0, burst_options(), group);
    check_quiet("stalls");
  endtask

  task restart_traffic(string what);
    int group;
    check_reset_values({what, ", reset value"});
    hold_descriptors = 1'b0;
    program_table(kernel_table(4));
    program_seed(12'h2B9);
    program_span(1000, 60);
    send_random_group(3, 4, 1, gap_options(1, 5), group);
    send_random_group(4, 4, 0, burst_options(), group);
    check_quiet(what);
  endtask

  task test_reset();
    int group;
    int serial;
    prb_group g;

    watchdog_cycles = 40000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(4));
    program_span(300, 150);
    program_seed(12'h777);
    send_random_group(2, 4, 0, burst_options(), group);
    check_quiet("before the resets");

    // mid-symbol, with bins offered all through the reset and a read in its first cycle after
    send_random_group(3, 4, 1, gap_options(0, 4), group);
    while (!group_bins.exists(group) || group_bins[group] < 200) step();
    release_access.write = 1'b0;
    release_access.addr = REG_GROUPS;
    release_access.data = '0;
    release_access.id = cfg_next_id++;
    release_access_pending = 1'b1;
    pulse_reset(6);
    while (!cfg_result.exists(release_access.id)) step();
    if (cfg_result[release_access.id] !== '0) fail($sformatf("GROUPS read in the first cycle after reset: %08h", cfg_result[release_access.id]));
    foreach (bin_queue[k]) bin_queue[k].release_entry = 1'b0;
    wait_bins_idle();
    step(40);
    restart_traffic("reset in mid-symbol");

    // mid-interpolation, with a header and a SPAN write in the first cycle after reset
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    program_span(20, 400);
    send_random_group(4, 4, 0, burst_options(), group);
    while (!first_point_cycle.exists(group) || points_seen < points_queued - 1000) step();
    release_access.write = 1'b1;
    release_access.addr = REG_SPAN;
    release_access.data = span_word(1800, 90);
    release_access.id = cfg_next_id++;
    release_access_pending = 1'b1;
    reset_release_cycle = -1;
    g = prepare_group(3, 3, 1);
    fork
      pulse_reset(4);
      begin
        while (reset_release_cycle < 0) step();
        group = group_serial++;
        serial = queue_descriptor(g);
        desc_queue[0].not_before = reset_release_cycle;
      end
    join
    span_first = 1800;
    span_count = 90;
    g.first = 1800;
    g.count = 90;
    fill_bins(g, 8192);
    if (cfg_issue_cycle[release_access.id] + 2 > register_settle) register_settle = cfg_issue_cycle[release_access.id] + 2;
    ready_mode = READY_HIGH;
    program_seed(12'h4D1);
    g.seed = seed_value;
    program_table(kernel_table(3));
    expect_group(g, group);
    queue_symbols(g, gap_options(1, 3), serial, group, 1'b0);
    check_quiet("header in the first cycle after reset");
    cfg_expect(REG_SPAN, span_word(1800, 90), MASK_ALL, "SPAN written in the first cycle after reset");
    pulse_reset(3);
    restart_traffic("reset in mid-interpolation");

    // mid-descriptor, the remaining modem beats are then stray
    g = prepare_group(8, 8, 0);
    for (int b = 0; b <= 3; b++) void'(queue_beat(g.beat(b, 0)));
    wait_descriptors_idle();
    hold_descriptors = 1'b1;
    for (int b = 4; b <= 8; b++) void'(queue_beat(g.beat(b, 0)));
    pulse_reset(5);
    restart_traffic("reset in mid-descriptor");
  endtask

  task test_edges();
    int group;
    coef_table_t coefficients;
    prb_group g;

    watchdog_cycles = 60000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(4));
    program_seed(12'hFFF);

    // spans that wrap past subcarrier 2047, and the shortest and longest spans
    program_span(2040, 100);
    send_random_group(3, 4, 1, gap_options(1, 4), group);
    program_span(2047, 1);
    send_random_group(1, 1, 3, gap_options(2, 3), group);
    send_random_group(1, 8, 2, burst_options(), group);
    program_span(0, 1);
    send_random_group(1, 5, 1, burst_options(), group);
    for (int k = 0; k < 6; k++) send_random_group(1, pick(1, 8), 0, gap_options(0, 0), group);
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      send_random_group(1, 1, 0, burst_options(), group);
      wait_quiet(pick(0, 3));
    end
    program_seed(0);
    program_span(3, 70);
    send_random_group(2, 3, 1, gap_options(0, 2), group);
    program_span(1000, 1920);
    program_seed(12'h001);
    send_random_group(1, 8, 0, burst_options(), group);
    program_span(128, 1920);
    send_random_group(1, 1, 0, burst_options(), group);

    // accumulator saturation at full scale over eight symbols
    program_span(300, 64);
    g = new_group(2, 2, 3);
    g.add_modem(4, 0, 4095);
    g.add_modem(1, 1, 4095);
    fill_bins(g, 8192);
    for (int p = 0; p < 64; p++) begin
      for (int r = 0; r < 8; r++) begin
        if (p % 3 == 0) g.bin_values[r * 64 + p] = {14'h1FFF, 14'h2000};
        else if (p % 3 == 1) g.bin_values[r * 64 + p] = {14'h2000, 14'h1FFF};
        else g.bin_values[r * 64 + p] = g.bin_values[p];
      end
    end
    send_group(g, burst_options(), group);

    // power zero and full scale
    g = new_group(2, 4, 0);
    g.add_modem(0, 3, 0);
    g.add_modem(7, 2, 4095);
    fill_bins(g, 8192);
    send_group(g, gap_options(1, 1), group);
    check_quiet("span edges");

    // output saturation from a table at full scale
    coefficients = random_table(1500, 2047);
    for (int p = 0; p < PHASES; p += 2) begin
      for (int t = 0; t < TAPS; t++) coefficients[p][t] = -2048;
    end
    saturated_expected = 0;
    program_table(coefficients);
    program_span(900, 80);
    g = new_group(2, 2, 1);
    g.add_modem(2, 1, 4095);
    g.add_modem(3, 0, 2000);
    fill_bins(g, 8192);
    send_group(g, burst_options(), group);
    g = new_group(1, 1, 0);
    g.add_modem(5, 0, 4095);
    fill_bins(g, 300);
    send_group(g, burst_options(), group);
    if (saturated_expected == 0) fail("bench: no saturated point in the saturation groups");
    check_quiet("output saturation");
  endtask

  function void queue_framed_symbol(int group, int length, int restart_at, bit framing, int desc_serial, bit group_end);
    bin_item_t item;
    for (int p = 0; p < length; p++) begin
      if (p > 0) push_idle(pick(0, 1));
      item = bin_item(p == 0 || p == restart_at, p == length - 1, random_bin(8192), group);
      item.framing = framing && ((restart_at >= 0) ? p == restart_at : p == length - 1);
      if (p == 0) item.desc_serial = desc_serial;
      item.group_end = group_end && p == length - 1;
      bin_queue.push_back(item);
    end
  endfunction

  // A group whose symbols have framing errors. Its points are checked in their tags only.
  function void send_framed_group(int modems, int spacing, int lengths[$], int restarts[$], bit framing[$]);
    int group;
    int serial;
    prb_group g;
    g = prepare_group(modems, spacing, $clog2(lengths.size()));
    group = group_serial++;
    serial = queue_descriptor(g);
    take_active_table(g);
    expect_points(g, group, 1'b0);
    foreach (lengths[s]) queue_framed_symbol(group, lengths[s], restarts[s], framing[s], (s == 0) ? serial : 0, s == lengths.size() - 1);
  endfunction

  task test_framing();
    int group;
    int serial;
    int held;
    int single_group;
    logic [31:0] state;
    prb_group g;
    prb_group single;
    prb_group waiting;
    bin_item_t item;

    watchdog_cycles = 40000;
    ready_mode = READY_HIGH;
    program_table(kernel_table(4));
    program_span(500, 40);
    program_seed(12'h9E4);

    // bin_last early, bin_last late, bin_first inside a symbol
    send_framed_group(2, 4, '{40, 30}, '{-1, -1}, '{1'b0, 1'b1});
    send_random_group(2, 4, 1, gap_options(1, 3), group);
    send_framed_group(3, 4, '{45}, '{-1}, '{1'b1});
    send_framed_group(1, 4, '{40, 50}, '{-1, 10}, '{1'b0, 1'b1});
    send_random_group(4, 4, 0, burst_options(), group);
    check_quiet("framing errors");

    // enough framing errors to wrap the counter, one per symbol
    program_span(640, 1);
    for (int k = 0; k < 33; k++) send_framed_group(1, 1, '{2, 2, 2, 2, 2, 2, 2, 2}, '{1, 1, 1, 1, 1, 1, 1, 1}, '{1, 1, 1, 1, 1, 1, 1, 1});
    send_random_group(1, 1, 2, burst_options(), group);
    check_quiet("framing counter");
    program_span(500, 40);

    // bins with no descriptor, and bins outside symbols, are dropped
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 40; p++) bin_queue.push_back(bin_item(p == 0, p == 39, random_bin(8192), -1));
    end
    for (int p = 0; p < 7; p++) bin_queue.push_back(bin_item(1'b0, 1'b0, random_bin(8192), -1));
    check_quiet("bins without a descriptor");
    g = prepare_group(3, 5, 2);
    group = group_serial++;
    serial = queue_descriptor(g);
    expect_group(g, group);
    for (int p = 0; p < 5; p++) begin
      item = bin_item(1'b0, 1'b0, random_bin(8192), -1);
      if (p == 0) item.desc_serial = serial;
      bin_queue.push_back(item);
    end
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 40; p++) begin
        item = bin_item(p == 0, p == 39, g.bin_values[r * 40 + p], group);
        item.group_end = r == 3 && p == 39;
        bin_queue.push_back(item);
      end
      for (int p = 0; p < 3; p++) bin_queue.push_back(bin_item(1'b0, p == 1, random_bin(8192), -1));
    end
    check_quiet("bins between symbols");

    // a third group waits while both sets are busy, behind bins from outside any symbol
    ready_mode = READY_LOW;
    program_span(100, 300);
    send_random_group(4, 4, 0, burst_options(), group);
    send_random_group(1, 1, 0, burst_options(), group);
    for (int p = 0; p < 3; p++) bin_queue.push_back(bin_item(1'b0, 1'b0, random_bin(8192), group_serial));
    send_random_group(2, 2, 0, burst_options(), group);
    while (!group_bins.exists(group - 1) || group_bins[group - 1] < 300) step();
    step(300);
    held = group_bins.exists(group) ? group_bins[group] : 0;
    if (held > 1) fail($sformatf("%0d bins accepted while both sets are busy", held));
    cfg_read(REG_STATE, state);
    if (state[5:4] != 2'b11 || !state[3]) fail($sformatf("STATE %08h while both sets are busy", state));
    ready_mode = READY_HIGH;
    check_quiet("both sets busy");

    // a third group waits behind a group of one one-bin symbol, which starts and ends in one cycle
    ready_mode = READY_LOW;
    send_random_group(4, 4, 0, burst_options(), group);
    program_span(1900, 1);
    single = prepare_group(1, 1, 0);
    waiting = prepare_group(1, 1, 2);
    single_group = group_serial++;
    serial = queue_descriptor(single);
    group = group_serial++;
    serial = queue_descriptor(waiting);
    expect_group(single, single_group);
    expect_group(waiting, group);

    // Both groups' bins wait for the second descriptor, so that they follow one another with no gap.
    queue_symbols(single, burst_options(), serial, single_group, 1'b0);
    queue_symbols(waiting, burst_options(), serial, group, 1'b0);
    while (!group_bins.exists(single_group)) step();
    step(100);
    held = group_bins.exists(group) ? group_bins[group] : 0;
    if (held > 1) fail($sformatf("%0d bins accepted after a one-bin group while both sets are busy", held));
    cfg_read(REG_STATE, state);
    if (state[5:4] != 2'b11 || !state[3]) fail($sformatf("STATE %08h while both sets are busy behind a one-bin group", state));
    ready_mode = READY_HIGH;
    check_quiet("both sets busy behind a one-bin group");

    // two groups on both sets and none behind them, so that no group waits for a set
    ready_after_two_groups(1);
    ready_after_two_groups(2);
  endtask

  // Two groups of one symbol of the given length, on set A and set B, with no descriptor behind
  // them, and then bins without flags in every cycle. No group waits for a free estimate set, so
  // bin_ready is high at every edge and every bin is accepted and dropped (interface
  // specification, Bins and symbols).
  task ready_after_two_groups(int length);
    int groups[2];
    int serial;
    int low[$];
    prb_group g[2];

    ready_mode = READY_HIGH;
    program_span(0, length);
    for (int k = 0; k < 2; k++) begin
      g[k] = new_group(1, 1, 0);
      g[k].add_modem(pick(0, 7), 0, pick(0, 4095));
      fill_bins(g[k], 8192);
      groups[k] = group_serial++;
      serial = queue_descriptor(g[k]);
      expect_group(g[k], groups[k]);
    end
    for (int k = 0; k < 2; k++) queue_symbols(g[k], burst_options(), k == 0 ? serial : 0, groups[k], 1'b0);
    for (int p = 0; p < 32; p++) bin_queue.push_back(bin_item(1'b0, 1'b0, random_bin(8192), -1));

    // from the edge that takes the first group's first bin to the 24th edge after the second
    // group's last bin
    while (!first_bin_cycle.exists(groups[0])) step();
    for (int e = 1; e <= 2 * length + 23; e++) begin
      step();
      if (!seen.bin_ready) low.push_back(e);
    end
    if (low.size() > 0)
      fail($sformatf("bin_ready low at %0d of %0d edges after two groups of %0d-bin symbols with no group behind them, first at edge %0d after the first group's first bin",
                     low.size(), 2 * length + 23, length, low[0]));
    check_quiet($sformatf("bin_ready after two groups of %0d-bin symbols", length));
  endtask

  // main

  task run();
    int seed;
    int seeds;
    bit known;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    reseed(seed);
    clear_expectations();

    reset_hold = 12;
    while (reset_hold > 0) step();
    step(4);

    known = 1'b1;
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "random": begin
        // The seeds share one run to keep the bench within twelve runs. Each further seed restarts
        // from a core reset with the same stimulus as a run of its own.
        for (int s = 0; s < seeds; s++) begin
          if (s > 0) begin
            reseed(seed + s);
            ready_run = 0;
            pulse_reset(12);
            step(2);
          end
          test_random();
        end
      end
      "forwarding": test_forwarding();
      "banks": test_banks();
      "descriptors": test_descriptors();
      "registers": test_registers();
      "stalls": test_stalls();
      "reset": test_reset();
      "edges": test_edges();
      "framing": test_framing();
      "latency": test_latency();
      default: known = 1'b0;
    endcase
    if (!known) fail({"unknown test ", test_name});
    if (expected.size() != 0) fail($sformatf("%0d expected points never arrived", expected.size()));
    if (points_seen != points_queued) fail($sformatf("%0d points seen, %0d expected", points_seen, points_queued));
    finish_run();
  endtask

endclass

module prb_channel_tb;

  logic clk = 1'b0;
  real period_ns = 0.9765625;
  prb_channel_bench bench;

  logic rst_n = 1'b0;
  logic bin_valid = 1'b0;
  logic bin_first = 1'b0;
  logic bin_last = 1'b0;
  logic [27:0] bin_data = '0;
  logic point_ready = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic cfg_sel = 1'b0;
  logic cfg_wr = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  logic bin_ready;
  logic point_valid;
  logic [31:0] point_data;
  logic desc_ready;
  logic desc_free;
  logic [31:0] cfg_rdata;
  logic [11:0] scan_out;

  prb_channel dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_data(bin_data),
    .bin_ready(bin_ready),
    .point_valid(point_valid),
    .point_data(point_data),
    .point_ready(point_ready),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .desc_free(desc_free),
    .cfg_sel(cfg_sel),
    .cfg_wr(cfg_wr),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (bench != null) -> bench.rising;
  end

  // Inputs change on the falling edge, so that every transfer is decided before the rising edge that makes it.
  always @(negedge clk) begin
    if (bench != null) begin
      bench.seen.bin_ready = bin_ready;
      bench.seen.point_valid = point_valid;
      bench.seen.point_data = point_data;
      bench.seen.desc_ready = desc_ready;
      bench.seen.desc_free = desc_free;
      bench.seen.cfg_rdata = cfg_rdata;
      bench.tick();
      rst_n <= bench.drive.rst_n;
      bin_valid <= bench.drive.bin_valid;
      bin_first <= bench.drive.bin_first;
      bin_last <= bench.drive.bin_last;
      bin_data <= bench.drive.bin_data;
      point_ready <= bench.drive.point_ready;
      desc_valid <= bench.drive.desc_valid;
      desc_data <= bench.drive.desc_data;
      cfg_sel <= bench.drive.cfg_sel;
      cfg_wr <= bench.drive.cfg_wr;
      cfg_addr <= bench.drive.cfg_addr;
      cfg_wdata <= bench.drive.cfg_wdata;
    end
  end

  initial begin
    bench = new();
    bench.run();
  end

endmodule
