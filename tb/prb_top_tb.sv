module prb_top_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import prb_model_pkg::*;

  localparam int CHANNELS = 8;
  localparam int TAPS = 3;
  localparam int CREDITS = 3;
  localparam int MAX_GROUPS = 1024;
  localparam logic [31:0] ID_VALUE = 32'h5052_4201;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SCRATCH = 12'h002;
  localparam logic [11:0] ADDR_DROPPED = 12'h003;

  // limits of the interface, in clk cycles
  localparam int GROUP_CYCLES_LIMIT = 16000;
  localparam int LATENCY_LIMIT = 22;
  localparam int SYMBOL_LIMIT = 1920;
  localparam int DESC_STALL_LIMIT = 16;
  localparam int DESC_MARGIN = 16;
  localparam int RESULT_ENTRY = 2;

  // Bins accepted after a group's last bin while the next group waits for its set, on columns 0
  // and 1 and on columns 2 and 3. The partition takes one and the top's bin slices hold the rest.
  localparam int WAIT_BINS_NEAR = 5;
  localparam int WAIT_BINS_FAR = 6;

  // these bound only how long the bench waits for a state to settle before it judges it
  // (clk cycles, reg_clk cycles for the timeout). The interface gives no figure for them.
  localparam int RESET_SETTLE = 64;
  localparam int RELEASE_SETTLE = 32;
  localparam int READY_SETTLE = 16;
  localparam int REG_TIMEOUT = 200;

  // The partitions leave reset at the fifth clk edge after rst_n rises and sample it high at
  // the sixth, so no bin_ready may be high at any of the first six edges.
  localparam int PARTITION_RELEASE = 6;

  localparam longint NEVER = 64'h7fff_ffff_ffff;

  // descriptor faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_SLOT = 1;
  localparam int FAULT_OFFSET = 2;
  localparam int FAULT_OFFSET_VALUE = 3;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] bin_valid = '0;
  logic [7:0] bin_first = '0;
  logic [7:0] bin_last = '0;
  logic [223:0] bin_data = '0;
  logic [7:0] bin_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_ready = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_ready;
  logic [7:0] desc_space;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  prb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_data(bin_data),
    .bin_ready(bin_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .desc_space(desc_space),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real clk_half_ns = 0.48828125;

  // reg_clk runs slightly slow of 10 ns and starts off phase, so its edges drift across clk
  real reg_half_ns = 5.00023;
  real reg_phase_ns = 3.217;

  initial begin
    real period_ns;
    period_ns = 0.9765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(reg_phase_ns);
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  // random numbers

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // errors

  int error_count = 0;
  int printed_count = 0;
  int check_hits[string];
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    printed_count++;
    if (printed_count <= 60) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  // for checks made in every cycle: the first few are printed, every one is counted
  function automatic void fail_often(string check, string message);
    if (!check_hits.exists(check)) check_hits[check] = 0;
    check_hits[check]++;
    if (check_hits[check] <= 3) fail(message);
    else error_count++;
    if (check_hits[check] == 3) $display("%0.3f ns (further %s errors counted, not printed)", $realtime, check);
  endfunction

  // scoreboard state

  typedef struct {
    logic first;
    logic last;
    logic [27:0] data;
    int gap;
    int group;
    bit group_start;
    bit group_end;
    bit symbol_start;
    bit symbol_end;
  } bin_beat_t;

  typedef struct {
    logic [63:0] beat;
    int group;
    bit last;
  } desc_beat_t;

  typedef struct {
    int channel;
    int tag;
    int modems;
    int spacing;
    int r_code;
    int beats;
    int fault;
    int fault_index;
    int fault_value;
    int symbol_length;
    int bin_gap;
    bit steady;
    int symbol_gap;
    int junk;
    int overlap;
    int margin;
    longint start_cycle;
    int framing;
    bit loud;
    bit raw;
    bit measure;
  } group_plan_t;

  longint cycle = 0;
  bit judge = 1'b0;
  bit idle_noise = 1'b1;
  longint release_cycle = 0;
  real reset_ns = 0.0;
  bit results_quiet = 1'b1;

  // groups
  int group_count = 0;
  int group_submitted = 0;
  group_plan_t plan_queue[$];
  int group_channel[MAX_GROUPS];
  bit group_accepted[MAX_GROUPS];
  bit group_void[MAX_GROUPS];
  bit group_desc_done[MAX_GROUPS];
  longint group_desc_cycle[MAX_GROUPS];
  int group_margin[MAX_GROUPS];
  int group_overlap[MAX_GROUPS];
  longint group_start_cycle[MAX_GROUPS];
  longint group_prior[MAX_GROUPS];
  bit group_measure[MAX_GROUPS];
  bit group_undefined[MAX_GROUPS];
  int group_points_total[MAX_GROUPS];
  int group_points_seen[MAX_GROUPS];
  longint group_first_bin[MAX_GROUPS];
  int group_bins[MAX_GROUPS];
  longint group_last_bin[MAX_GROUPS];
  longint group_first_point[MAX_GROUPS];
  longint group_last_point[MAX_GROUPS];
  int group_previous[MAX_GROUPS];
  int group_span[MAX_GROUPS];
  bit group_ready_held[MAX_GROUPS];

  // bin drivers
  bin_beat_t bin_queue[CHANNELS][$];
  bin_beat_t bin_current[CHANNELS];
  bit bin_busy[CHANNELS];
  bit bin_live[CHANNELS];
  int bin_idle[CHANNELS];
  longint symbol_offer[CHANNELS];
  int symbol_worst = 0;
  longint bin_stalls = 0;
  real first_bin_ns = -1.0;
  real last_point_ns = 0.0;

  // descriptor scheduler
  desc_beat_t desc_queue[CHANNELS][$];
  desc_beat_t desc_raw[$];
  desc_beat_t desc_current;
  bit desc_busy = 1'b0;
  int desc_lock = -1;
  int desc_remaining = 0;
  int desc_next_channel = 0;
  int desc_gap_max = 0;
  int desc_idle = 0;
  int desc_stall = 0;
  bit link_stall_expected = 1'b0;

  // router and queue-space model
  bit router_synced = 1'b0;
  int router_channel = 0;
  int dropped_beats = 0;
  int headers[CHANNELS];
  int release_max[CHANNELS];
  int release_min[CHANNELS];
  int open_beats[CHANNELS];
  int errors_incomplete[CHANNELS];
  int errors_stray[CHANNELS];
  int errors_framing[CHANNELS];
  longint release_due[$];
  int release_channel[$];

  // result side
  logic [31:0] expect_point[CHANNELS][$];
  int expect_group[CHANNELS][$];
  longint points_pushed[CHANNELS];
  longint points_popped[CHANNELS];
  longint points_checked = 0;
  longint result_stalls = 0;
  int sets_held[CHANNELS];
  longint busy_until[CHANNELS];
  int groups_done[CHANNELS];
  int groups_rejected[CHANNELS];
  int last_group[CHANNELS];
  int ready_percent = 100;
  int ready_burst = 0;
  longint ready_low_cycle = 0;
  bit hold_valid = 1'b0;
  logic [255:0] hold_data = '0;

  // channel register mirror
  int mirror_first[CHANNELS];
  int mirror_count[CHANNELS];
  int mirror_seed[CHANNELS];
  coef_table_t mirror_shadow[CHANNELS];
  coef_table_t mirror_active[CHANNELS];
  bit mirror_apply[CHANNELS];
  logic [31:0] mirror_scratch = '0;

  function automatic void clear_channel_state();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      headers[ch] = 0;
      release_max[ch] = 0;
      release_min[ch] = 0;
      open_beats[ch] = 0;
      errors_incomplete[ch] = 0;
      errors_stray[ch] = 0;
      errors_framing[ch] = 0;
      expect_point[ch].delete();
      expect_group[ch].delete();
      points_pushed[ch] = 0;
      points_popped[ch] = 0;
      sets_held[ch] = 0;
      busy_until[ch] = 0;
      groups_done[ch] = 0;
      groups_rejected[ch] = 0;
      last_group[ch] = -1;
      mirror_first[ch] = 0;
      mirror_count[ch] = 0;
      mirror_seed[ch] = 0;
      mirror_apply[ch] = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int t = 0; t < MAX_TAPS; t++) begin
          mirror_shadow[ch][phase][t] = 0;
          mirror_active[ch][phase][t] = 0;
        end
      end
    end
    release_due.delete();
    release_channel.delete();
    router_synced = 1'b0;
    router_channel = 0;
    dropped_beats = 0;
    mirror_scratch = '0;
  endfunction

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bin_busy[ch] = 1'b0;
      bin_live[ch] = 1'b0;
      bin_idle[ch] = 0;
      symbol_offer[ch] = 0;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_void[g] = 1'b0;
      group_desc_done[g] = 1'b0;
      group_points_seen[g] = 0;
      group_first_bin[g] = 0;
      group_bins[g] = 0;
      group_last_bin[g] = 0;
    end
    clear_channel_state();
  end

  function automatic void schedule_release(int ch, longint due);
    release_due.push_back(due);
    release_channel.push_back(ch);
  endfunction

  // core reset bookkeeping

  // groups whose descriptor has been sent keep their bins, which the block must accept and
  // drop. Everything not yet sent is withdrawn, as a scheduler does after a reset.
  always @(negedge rst_n) begin
    reset_ns = $realtime;
    results_quiet = 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++) bin_live[ch] = 1'b0;
    for (int g = 0; g < group_count; g++) group_void[g] = 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bin_beat_t kept[$];
      foreach (bin_queue[ch][k]) begin
        if (bin_queue[ch][k].group < 0 || group_desc_done[bin_queue[ch][k].group]) kept.push_back(bin_queue[ch][k]);
      end
      bin_queue[ch] = kept;
      if (ch != desc_lock) desc_queue[ch].delete();
      else while (desc_queue[ch].size() > desc_remaining) void'(desc_queue[ch].pop_back());
    end
    clear_channel_state();
    hold_valid = 1'b0;
  end

  always @(posedge rst_n) release_cycle = cycle + 1;

  function automatic bit core_settled();
    return rst_n && cycle >= release_cycle + RESET_SETTLE;
  endfunction

  // groups: descriptor, symbols and expected points

  function automatic group_plan_t plan_group(int ch, int modems, int spacing, int r_code);
    group_plan_t plan;
    plan.channel = ch;
    plan.tag = -1;
    plan.modems = modems;
    plan.spacing = spacing;
    plan.r_code = r_code;
    plan.beats = -1;
    plan.fault = FAULT_NONE;
    plan.fault_index = 1;
    plan.fault_value = 0;
    plan.symbol_length = 0;
    plan.bin_gap = 0;
    plan.steady = 1'b0;
    plan.symbol_gap = 0;
    plan.junk = 0;
    plan.overlap = -1;
    plan.margin = DESC_MARGIN;
    plan.start_cycle = 0;
    plan.framing = 0;
    plan.loud = 1'b0;
    plan.raw = 1'b0;
    plan.measure = 1'b0;
    return plan;
  endfunction

  // the group is built by the clocked process at the next edge, from the register mirror
  // as it stands then. The number returned is the group it will become.
  function automatic int submit(group_plan_t plan);
    plan_queue.push_back(plan);
    group_submitted++;
    return group_submitted - 1;
  endfunction

  function automatic logic [27:0] loud_bin();
    logic [13:0] values[4];
    values = '{14'h1fff, 14'h2000, 14'h1ff0, 14'h2001};
    return {values[rand_range(0, 3)], values[rand_range(0, 3)]};
  endfunction

  function automatic void build_group(group_plan_t plan);
    int g;
    int ch;
    int length;
    int symbols;
    int symbol_bins;
    int beats;
    int limit;
    int tag;
    int slots[$];
    int offsets[$];
    int powers[$];
    bit accepted;
    logic [31:0] words[$];
    prb_group model;
    bin_beat_t item;
    desc_beat_t beat;

    g = group_count;
    group_count++;
    ch = plan.channel;
    model = new();

    // modem slots, offsets and powers
    beats = plan.beats >= 0 ? plan.beats : plan.modems;
    tag = plan.tag >= 0 ? plan.tag : rand_range(0, 255);
    for (int k = 0; k < 8; k++) slots.push_back(k);
    slots.shuffle();
    limit = plan.spacing;
    if (mirror_count[ch] > 0 && mirror_count[ch] < limit) limit = mirror_count[ch];
    for (int k = 0; k < limit; k++) offsets.push_back(k);
    offsets.shuffle();
    for (int m = 0; m < 16; m++) begin
      if (m >= 8) slots.push_back(slots[m - 8]);
      if (m >= offsets.size()) offsets.push_back(m % 8);
      powers.push_back(plan.loud ? 4095 - m : rand_range(0, 4095));
    end
    if (plan.fault == FAULT_SLOT) slots[plan.fault_index] = slots[0];
    if (plan.fault == FAULT_OFFSET) offsets[plan.fault_index] = offsets[0];
    if (plan.fault == FAULT_OFFSET_VALUE) offsets[plan.fault_index] = plan.fault_value;

    model.tag = tag;
    model.modems = plan.modems;
    model.spacing = plan.spacing;
    model.r_code = plan.r_code;
    for (int m = 0; m < beats; m++) model.add_modem(slots[m], offsets[m], powers[m]);
    model.first = mirror_first[ch];
    model.count = mirror_count[ch];
    model.seed = mirror_seed[ch];
    model.taps = TAPS;
    accepted = model.accepted();
    if (accepted && mirror_apply[ch]) begin
      mirror_active[ch] = mirror_shadow[ch];
      mirror_apply[ch] = 1'b0;
    end
    model.coef = mirror_active[ch];

    group_channel[g] = ch;
    group_accepted[g] = accepted;
    group_void[g] = 1'b0;
    group_desc_done[g] = 1'b0;
    group_desc_cycle[g] = 0;
    group_margin[g] = plan.margin;
    group_overlap[g] = plan.overlap;
    group_start_cycle[g] = plan.start_cycle;
    group_prior[g] = points_pushed[ch];
    group_measure[g] = plan.measure;
    group_undefined[g] = accepted && plan.framing != 0;
    if (group_undefined[g]) errors_framing[ch]++;
    group_points_seen[g] = 0;
    group_first_bin[g] = 0;
    group_bins[g] = 0;
    group_last_bin[g] = 0;
    group_first_point[g] = 0;
    group_last_point[g] = 0;
    group_previous[g] = accepted ? last_group[ch] : -1;
    if (accepted) last_group[ch] = g;
    group_span[g] = mirror_count[ch];
    group_ready_held[g] = 1'b0;

    // symbols
    length = plan.symbol_length > 0 ? plan.symbol_length : mirror_count[ch];
    symbols = repetitions(plan.r_code);
    for (int r = 0; r < symbols; r++) begin
      for (int j = 0; j < plan.junk; j++) begin
        item.first = 1'b0;
        item.last = 1'b0;
        item.data = 28'(rand32());
        item.gap = rand_range(0, 2);
        item.group = -1;
        item.group_start = 1'b0;
        item.group_end = 1'b0;
        item.symbol_start = 1'b0;
        item.symbol_end = 1'b0;
        bin_queue[ch].push_back(item);
      end

      // framing fault in the first symbol: long, short, or restarted at position 5
      symbol_bins = length;
      if (r == 0 && plan.framing == 1) symbol_bins = length + 3;
      if (r == 0 && plan.framing == 2) symbol_bins = length - 1;
      if (r == 0 && plan.framing == 3) symbol_bins = length + 5;
      for (int p = 0; p < symbol_bins; p++) begin
        item.first = p == 0 || (r == 0 && plan.framing == 3 && p == 5);
        item.last = p == symbol_bins - 1;
        item.data = plan.loud ? loud_bin() : 28'(rand32());
        item.gap = p == 0 ? (r == 0 ? 0 : plan.symbol_gap)
                          : (plan.steady || plan.bin_gap == 0 ? plan.bin_gap : rand_range(0, plan.bin_gap));
        item.group = g;
        item.group_start = r == 0 && p == 0;
        item.group_end = r == symbols - 1 && p == symbol_bins - 1;
        item.symbol_start = p == 0;
        item.symbol_end = p == symbol_bins - 1;
        bin_queue[ch].push_back(item);
        if (p < length) model.bin_values.push_back(item.data);
      end
      while (model.bin_values.size() < (r + 1) * length) model.bin_values.push_back(28'(rand32()));
    end

    // expected points
    if (accepted) begin
      model.points(words);
      foreach (words[k]) begin
        expect_point[ch].push_back(words[k]);
        expect_group[ch].push_back(g);
      end
      points_pushed[ch] += words.size();
    end
    group_points_total[g] = words.size();

    // descriptor
    for (int k = 0; k <= beats; k++) begin
      beat.beat = k == 0 ? header_beat(ch, tag, plan.modems, plan.spacing, plan.r_code)
                         : modem_beat(slots[k - 1], offsets[k - 1], powers[k - 1]);
      beat.group = g;
      beat.last = k == beats;
      if (plan.raw) desc_raw.push_back(beat);
      else desc_queue[ch].push_back(beat);
    end
  endfunction

  function automatic void queue_raw_beat(logic [63:0] value);
    desc_beat_t beat;
    beat.beat = value;
    beat.group = -1;
    beat.last = 1'b0;
    desc_raw.push_back(beat);
  endfunction

  function automatic bin_beat_t lone_bin();
    bin_beat_t item;
    item.first = 1'b1;
    item.last = 1'b1;
    item.data = 28'(rand32());
    item.gap = 0;
    item.group = -1;
    item.group_start = 1'b0;
    item.group_end = 1'b0;
    item.symbol_start = 1'b0;
    item.symbol_end = 1'b0;
    return item;
  endfunction

  // descriptor beats

  function automatic void desc_accepted(desc_beat_t item);
    logic [1:0] kind;
    int ch;
    kind = item.beat[63:62];
    if (kind == KIND_HEADER) begin
      ch = int'(item.beat[61:59]);
      router_synced = 1'b1;
      router_channel = ch;
      results_quiet = 1'b0;
      headers[ch]++;
      if (open_beats[ch] > 0) begin
        errors_incomplete[ch]++;
        release_max[ch]++;
        schedule_release(ch, cycle + RELEASE_SETTLE);
      end
      open_beats[ch] = int'(item.beat[50:47]);
    end else if (kind == KIND_MODEM) begin
      if (!router_synced) dropped_beats++;
      else if (open_beats[router_channel] > 0) open_beats[router_channel]--;
      else errors_stray[router_channel]++;
    end else begin
      dropped_beats++;
    end
    if (item.group >= 0 && item.last) begin
      group_desc_done[item.group] = 1'b1;
      group_desc_cycle[item.group] = cycle;
    end
  endfunction

  // a header goes out only while its channel's desc_space is high and no header for that
  // channel was taken at this same edge, which desc_space does not show yet.
  function automatic void desc_drive(bit header_taken[CHANNELS]);
    if (!desc_busy && desc_idle >= desc_gap_max) begin
      if (desc_lock >= 0 && desc_remaining > 0) begin
        desc_current = desc_queue[desc_lock].pop_front();
        desc_remaining--;
        desc_busy = 1'b1;
      end else if (desc_raw.size() > 0) begin
        desc_lock = -1;
        desc_current = desc_raw.pop_front();
        desc_busy = 1'b1;
      end else begin
        desc_lock = -1;
        for (int step = 0; step < CHANNELS; step++) begin
          int ch;
          ch = (desc_next_channel + step) % CHANNELS;
          if (!desc_busy && desc_queue[ch].size() > 0 && desc_space[ch] && !header_taken[ch]) begin
            desc_current = desc_queue[ch].pop_front();
            desc_lock = ch;
            desc_remaining = int'(desc_current.beat[50:47]);
            desc_busy = 1'b1;
            desc_next_channel = (ch + 1) % CHANNELS;
          end
        end
      end
      if (desc_busy) desc_idle = 0;
    end
    if (!desc_busy) desc_idle++;
    desc_valid <= desc_busy;
    desc_data <= desc_busy ? desc_current.beat : (idle_noise ? {rand32(), rand32()} : 64'd0);
  endfunction

  // bins

  function automatic bit bin_gate_open(int ch, bin_beat_t item);
    int g;
    if (!item.group_start) return 1'b1;
    g = item.group;
    if (group_void[g]) return 1'b1;
    if (!group_desc_done[g]) return 1'b0;
    if (cycle < group_desc_cycle[g] + group_margin[g]) return 1'b0;
    if (cycle < group_start_cycle[g]) return 1'b0;
    if (group_overlap[g] >= 0 && group_prior[g] - points_popped[ch] > group_overlap[g]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void bin_accepted(int ch, bin_beat_t item);
    int g;
    int symbol_cycles;
    g = item.group;
    if (g < 0 || group_void[g]) return;
    if (item.symbol_end && group_measure[g]) begin
      symbol_cycles = int'(cycle - symbol_offer[ch] + 1);
      if (symbol_cycles > symbol_worst) symbol_worst = symbol_cycles;
    end
    if (item.group_start && group_accepted[g]) sets_held[ch]++;
    if (item.group_start) group_first_bin[g] = cycle;
    group_bins[g]++;
    if (first_bin_ns < 0.0) first_bin_ns = $realtime;
    if (item.group_end) begin
      group_last_bin[g] = cycle;
      release_max[ch]++;
      if (!group_accepted[g]) begin
        groups_rejected[ch]++;
        schedule_release(ch, cycle + RELEASE_SETTLE);
      end
    end
  endfunction

  function automatic int wait_bins_limit(int ch);
    return ch % 4 < 2 ? WAIT_BINS_NEAR : WAIT_BINS_FAR;
  endfunction

  // bins of a group that waits for its set, each accepted after the previous group's last bin
  function automatic void check_wait_bins(int ch, int g, string what);
    $display("%s: %0d bins accepted on channel %0d while the next group waits for its set, at most %0d", what,
             group_bins[g], ch, wait_bins_limit(ch));
    if (group_bins[g] > wait_bins_limit(ch))
      fail($sformatf("%s: channel %0d accepted %0d bins after the previous group's last bin while the next group waits for its set, over %0d",
                     what, ch, group_bins[g], wait_bins_limit(ch)));
  endfunction

  function automatic void bin_drive(int ch);
    if (!bin_busy[ch] && bin_queue[ch].size() > 0) begin
      if (bin_idle[ch] >= bin_queue[ch][0].gap && bin_gate_open(ch, bin_queue[ch][0])) begin
        bin_current[ch] = bin_queue[ch].pop_front();
        bin_busy[ch] = 1'b1;
        bin_idle[ch] = 0;
        if (bin_current[ch].symbol_start) symbol_offer[ch] = cycle + 1;
      end
    end
    if (!bin_busy[ch] && bin_idle[ch] < 1000000) bin_idle[ch]++;
    bin_valid[ch] <= bin_busy[ch];
    if (bin_busy[ch]) begin
      bin_first[ch] <= bin_current[ch].first;
      bin_last[ch] <= bin_current[ch].last;
      bin_data[28 * ch +: 28] <= bin_current[ch].data;
    end else if (idle_noise) begin
      bin_first[ch] <= rand32() % 2 == 1;
      bin_last[ch] <= rand32() % 2 == 1;
      bin_data[28 * ch +: 28] <= 28'(rand32());
    end else begin
      bin_first[ch] <= 1'b0;
      bin_last[ch] <= 1'b0;
      bin_data[28 * ch +: 28] <= '0;
    end
  endfunction

  // result lanes

  function automatic string point_text(logic [31:0] word);
    return $sformatf("%08h (i %0d q %0d first %0b last %0b slot %0d tag %0b sat %0b)", word,
                     $signed(word[31:20]), $signed(word[19:8]), word[6], word[5], word[4:2], word[1], word[0]);
  endfunction

  function automatic void point_seen(int ch, logic [31:0] word);
    logic [31:0] expected;
    int g;
    if (!word[7]) fail($sformatf("lane %0d holds %08h without the present bit", ch, word));
    if (expect_point[ch].size() == 0) begin
      fail($sformatf("lane %0d: unexpected point %s", ch, point_text(word)));
      return;
    end
    expected = expect_point[ch].pop_front();
    g = expect_group[ch].pop_front();
    points_popped[ch]++;
    points_checked++;
    last_point_ns = $realtime;

    // a group with a framing error has undefined estimates, so only its tags are compared
    if (group_undefined[g] ? word[7:1] !== expected[7:1] : word !== expected) begin
      fail($sformatf("lane %0d group %0d point %0d: expected %s, seen %s", ch, g, group_points_seen[g],
                     point_text(expected), point_text(word)));
    end
    if (group_points_seen[g] == 0) begin
      group_first_point[g] = cycle;
      group_ready_held[g] = ready_low_cycle < group_last_bin[g];
    end
    group_points_seen[g]++;
    if (group_points_seen[g] == group_points_total[g]) begin
      group_last_point[g] = cycle;
      sets_held[ch]--;
      groups_done[ch]++;
      schedule_release(ch, cycle + RELEASE_SETTLE);
    end
  endfunction

  // checks, transfers, then new drive values

  always @(posedge clk) begin
    bit header_taken[CHANNELS];
    bit any_point;
    bit in_reset;

    cycle = cycle + 1;
    in_reset = !rst_n;
    for (int ch = 0; ch < CHANNELS; ch++) header_taken[ch] = 1'b0;

    while (plan_queue.size() > 0) build_group(plan_queue.pop_front());

    while (release_due.size() > 0 && release_due[0] <= cycle) begin
      release_min[release_channel[0]]++;
      void'(release_due.pop_front());
      void'(release_channel.pop_front());
    end

    // ports held off during reset
    // res_valid is judged from two cycles after the fall of rst_n until the next header, as no
    // point can come before it. Pulses that end between two edges are judged the same way.
    if (judge && in_reset) begin
      if (bin_ready != '0) fail_often("bin_ready in reset", $sformatf("bin_ready %02h while rst_n is low", bin_ready));
      if (desc_ready) fail_often("desc_ready in reset", "desc_ready high while rst_n is low");
      if (desc_space != '0) fail_often("desc_space in reset", $sformatf("desc_space %02h while rst_n is low", desc_space));
    end
    if (judge && results_quiet && res_valid && $realtime > reset_ns + RESULT_ENTRY * 2.0 * clk_half_ns)
      fail_often("res_valid in reset", $sformatf("res_valid high %0.3f ns after rst_n fell", $realtime - reset_ns));

    // queue space against the credit count
    if (judge && !in_reset) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (CREDITS - headers[ch] + release_max[ch] <= 0 && desc_space[ch])
          fail_often("desc_space high", $sformatf("desc_space[%0d] high with no free entry (%0d headers)", ch, headers[ch]));
        if (core_settled() && CREDITS - headers[ch] + release_min[ch] > 0 && !desc_space[ch])
          fail_often("desc_space low", $sformatf("desc_space[%0d] low with %0d free entries", ch, CREDITS - headers[ch] + release_min[ch]));
      end
    end

    // bin ports held until their partition is out of reset
    if (judge && rst_n && cycle - release_cycle < PARTITION_RELEASE && bin_ready != '0)
      fail_often("bin_ready before release", $sformatf("bin_ready %02h at edge %0d after rst_n rose", bin_ready,
                 cycle - release_cycle + 1));

    // readiness of the bin ports
    // once bin_ready has risen after a reset, the partition behind it is out of reset and takes
    // a bin in every cycle unless a group waits for a set
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (sets_held[ch] >= 2) busy_until[ch] = cycle + READY_SETTLE;
      if (bin_valid[ch] && !bin_ready[ch]) bin_stalls++;
      if (judge && rst_n && (core_settled() || bin_live[ch]) && bin_valid[ch] && !bin_ready[ch] && cycle > busy_until[ch])
        fail_often("bin_ready low", $sformatf("bin_ready[%0d] low while an estimate set is free", ch));
      if (rst_n && bin_ready[ch]) bin_live[ch] = 1'b1;
    end

    // descriptor link
    // a transfer in the cycles before the reset reaches the logic behind the port is lost
    if (desc_valid && desc_ready) begin
      if (!in_reset) desc_accepted(desc_current);
      if (desc_current.beat[63:62] == KIND_HEADER) header_taken[int'(desc_current.beat[61:59])] = 1'b1;
      desc_busy = 1'b0;
      desc_stall = 0;
    end else if (judge && desc_valid && core_settled()) begin
      desc_stall++;
      if (desc_stall == DESC_STALL_LIMIT + 1 && !link_stall_expected) fail($sformatf("desc_ready low for over %0d cycles", DESC_STALL_LIMIT));
    end else begin
      desc_stall = 0;
    end
    desc_drive(header_taken);

    // bin ports
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (bin_valid[ch] && bin_ready[ch]) begin
        if (!in_reset) bin_accepted(ch, bin_current[ch]);
        bin_busy[ch] = 1'b0;
      end
      bin_drive(ch);
    end

    // result port
    if (judge && !in_reset) begin
      if (hold_valid && (!res_valid || res_data !== hold_data)) fail_often("result held", "result word changed before it was taken");
      if (res_valid && !res_ready) result_stalls++;
      if (res_valid && res_ready) begin
        any_point = 1'b0;
        for (int ch = 0; ch < CHANNELS; ch++) begin
          if (res_data[32 * ch +: 32] != '0) begin
            any_point = 1'b1;
            point_seen(ch, res_data[32 * ch +: 32]);
          end
        end
        if (!any_point) fail_often("res_valid empty", "res_valid high with every lane zero");
      end
    end
    if (!res_ready) ready_low_cycle = cycle;
    hold_valid = !in_reset && !results_quiet && res_valid && !res_ready;
    hold_data = res_data;

    if (ready_burst > 0) ready_burst--;
    else if (ready_percent < 100 && chance(3)) ready_burst = rand_range(4, 40);
    res_ready <= ready_burst > 0 ? 1'b0 : (ready_percent >= 100 || chance(ready_percent));
  end

  // waits, served by one process

  int wait_kind = 0;
  int wait_limit = 0;
  string wait_what = "";
  bit wait_busy = 1'b0;
  event wait_start;
  event wait_end;

  function automatic bit links_idle();
    if (desc_busy || desc_raw.size() > 0 || plan_queue.size() > 0) return 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (bin_busy[ch] || bin_queue[ch].size() > 0 || desc_queue[ch].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit results_done();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (expect_point[ch].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    longint start;
    forever begin
      if (!wait_busy) @(wait_start);
      start = cycle;
      while (!links_idle() || (wait_kind == 1 && !results_done())) begin
        @(posedge clk);
        if (cycle - start > wait_limit) begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            if (expect_point[ch].size() > 0 || bin_queue[ch].size() > 0 || desc_queue[ch].size() > 0)
              $display("  channel %0d: %0d points missing, %0d bins and %0d descriptor beats unsent", ch,
                       expect_point[ch].size(), bin_queue[ch].size(), desc_queue[ch].size());
          end
          fatal($sformatf("%s: not finished after %0d cycles", wait_what, wait_limit));
        end
      end
      if (wait_kind == 1) repeat (RELEASE_SETTLE + 8) @(posedge clk);
      wait_busy = 1'b0;
      ->wait_end;
    end
  end

  task automatic wait_for(int kind, int limit, string what);
    wait_kind = kind;
    wait_limit = limit;
    wait_what = what;
    wait_busy = 1'b1;
    ->wait_start;
    while (wait_busy) @(wait_end);
  endtask

  // bins and descriptors all sent
  task automatic wait_links(int limit, string what);
    wait_for(0, limit, what);
  endtask

  // and every expected point seen
  task automatic wait_quiet(int limit, string what);
    wait_for(1, limit, what);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_clocks(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // register host

  // the host drives and samples at the falling edge of reg_clk, half a cycle away from the
  // edge at which the port samples, because a process resumed at the active edge can race
  // the design's own sampling. It serves a queue of requests, and compares read data when
  // the request carries an expected value.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit aligned;
    bit check;
  } reg_request_t;

  reg_request_t reg_requests[$];
  string reg_messages[$];
  int reg_issued = 0;
  int reg_completed = 0;
  logic [31:0] reg_results[int];
  bit reg_abandoned[int];
  bit host_write = 1'b0;
  int host_hold = 0;
  event reg_kick;
  event reg_done;

  initial begin
    reg_request_t request;
    string message;
    logic [31:0] result;
    int waited;
    bit abandoned;
    forever begin
      if (reg_requests.size() == 0) @(reg_kick);
      request = reg_requests.pop_front();
      message = reg_messages.pop_front();
      abandoned = 1'b0;
      result = '0;
      if (request.aligned) @(negedge reg_clk);
      if (!reg_rst_n) @(posedge reg_rst_n);
      host_write = request.write;
      reg_req = 1'b1;
      reg_wr = request.write;
      reg_addr = request.addr;
      reg_wdata = request.write ? request.data : rand32();

      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (reg_ack) break;
        waited++;
        if (waited > REG_TIMEOUT) fatal($sformatf("no reg_ack for the access to %03h", request.addr));
      end
      if (!abandoned) result = reg_rdata;

      // a host may keep reg_req up after reg_ack, with the answer held
      for (int k = 0; k < host_hold && !abandoned; k++) begin
        @(negedge reg_clk);
        if (!reg_rst_n) abandoned = 1'b1;
        else if (reg_rdata !== result) fail($sformatf("reg_rdata changed from %08h to %08h while reg_req is high", result, reg_rdata));
      end
      reg_req = 1'b0;
      reg_wr = rand32() % 2 == 1;
      reg_addr = 12'(rand32());
      reg_wdata = rand32();

      waited = 0;
      while (!abandoned) begin
        @(negedge reg_clk);
        if (!reg_rst_n) abandoned = 1'b1;
        else if (!reg_ack) break;
        waited++;
        if (waited > REG_TIMEOUT) fatal($sformatf("reg_ack stays high after the access to %03h", request.addr));
      end
      if (!reg_rst_n) @(posedge reg_rst_n);

      if (request.check && abandoned) fail($sformatf("%s: access to %03h abandoned", message, request.addr));
      else if (request.check && result !== request.data)
        fail($sformatf("%s: read %03h gave %08h, expected %08h", message, request.addr, result, request.data));
      reg_results[reg_completed] = result;
      reg_abandoned[reg_completed] = abandoned;
      reg_completed++;
      ->reg_done;
    end
  end

  task automatic reg_issue(reg_request_t request, string message, output logic [31:0] rdata, output bit abandoned);
    int ticket;
    ticket = reg_issued;
    reg_issued++;
    reg_requests.push_back(request);
    reg_messages.push_back(message);
    ->reg_kick;
    while (reg_completed <= ticket) @(reg_done);
    rdata = reg_results[ticket];
    abandoned = reg_abandoned[ticket];
    reg_results.delete(ticket);
    reg_abandoned.delete(ticket);
  endtask

  function automatic reg_request_t reg_request(bit write, logic [11:0] addr, logic [31:0] data, bit aligned, bit check);
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.aligned = aligned;
    request.check = check;
    return request;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit abandoned, input bit aligned = 1'b1);
    reg_issue(reg_request(write, addr, wdata, aligned, 1'b0), "", rdata, abandoned);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit abandoned;
    reg_issue(reg_request(1'b1, addr, data, 1'b1, 1'b0), "", unused, abandoned);
    if (abandoned) fail($sformatf("write to %03h abandoned", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit abandoned;
    reg_issue(reg_request(1'b0, addr, '0, 1'b1, 1'b0), "", data, abandoned);
    if (abandoned) fail($sformatf("read of %03h abandoned", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] unused;
    bit abandoned;
    reg_issue(reg_request(1'b0, addr, expected, 1'b1, 1'b1), what, unused, abandoned);
  endtask

  // register port protocol, sampled at the edge at which the port samples
  int reg_reset_edges = 0;
  bit reg_ack_seen = 1'b0;
  bit reg_req_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (judge) begin
      if (!reg_rst_n) begin
        reg_reset_edges++;
        if (reg_reset_edges > 2 && (reg_ack || reg_rdata != '0)) fail_often("reg port in reset", "register port active while reg_rst_n is low");
      end else begin
        if (!reg_ack && reg_rdata != '0) fail_often("reg_rdata idle", $sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
        if (reg_ack && host_write && reg_rdata != '0) fail_often("reg_rdata write", $sformatf("reg_rdata %08h after a write", reg_rdata));
        if (reg_reset_edges == 0 && reg_ack && !reg_ack_seen && !reg_req_seen) fail_often("reg_ack rise", "reg_ack rose without reg_req");
        if (reg_reset_edges == 0 && !reg_ack && reg_ack_seen && reg_req_seen) fail_often("reg_ack fall", "reg_ack fell while reg_req is high");
        reg_reset_edges = 0;
      end
    end
    reg_ack_seen = reg_rst_n && reg_ack;
    reg_req_seen = reg_req;
  end

  // register addresses

  function automatic logic [11:0] channel_addr(int ch, logic [7:0] offset);
    return 12'(32'h100 * (ch + 1) + 32'(offset));
  endfunction

  function automatic logic [7:0] coef_addr(logic [7:0] base, int phase, int word);
    return base + 8'(4 * phase + word);
  endfunction

  // channel setup

  // bits of a coefficient word that hold a tap
  function automatic logic [31:0] coef_mask(int word);
    coef_table_t ones;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < MAX_TAPS; t++) ones[phase][t] = -1;
    end
    return coef_word(ones, 0, word, TAPS);
  endfunction

  function automatic coef_table_t random_table();
    coef_table_t coefficients;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < MAX_TAPS; t++) coefficients[phase][t] = t < TAPS ? rand_range(-2048, 2047) : 0;
    end
    return coefficients;
  endfunction

  task automatic write_span(int ch, int first, int count);
    reg_write(channel_addr(ch, REG_SPAN), span_word(first, count));
    mirror_first[ch] = first;
    mirror_count[ch] = count;
  endtask

  task automatic write_seed(int ch, int seed);
    reg_write(channel_addr(ch, REG_SEED), 32'(seed));
    mirror_seed[ch] = seed;
  endtask

  task automatic write_shadow(int ch, coef_table_t coefficients, int phases);
    for (int index = 0; index < phases * 2; index++) begin
      reg_write(channel_addr(ch, coef_addr(REG_SHADOW, index / 2, index % 2)), coef_word(coefficients, index / 2, index % 2, TAPS));
    end
    for (int phase = 0; phase < phases; phase++) begin
      for (int t = 0; t < TAPS; t++) mirror_shadow[ch][phase][t] = coefficients[phase][t];
    end
  endtask

  task automatic write_apply(int ch);
    reg_write(channel_addr(ch, REG_CONTROL), 32'h1);
    mirror_apply[ch] = 1'b1;
  endtask

  task automatic setup_channel(int ch, int first, int count, int phases);
    write_span(ch, first, count);
    write_seed(ch, rand_range(1, 4095));
    write_shadow(ch, random_table(), phases);
    write_apply(ch);
  endtask

  // channel counters after traffic
  task automatic check_all_counters(string what);
    logic [31:0] expected;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_expect(channel_addr(ch, REG_STATE), 32'h0, $sformatf("%s: STATE of channel %0d", what, ch));
      reg_expect(channel_addr(ch, REG_GROUPS), {16'(groups_rejected[ch]), 16'(groups_done[ch])},
                 $sformatf("%s: GROUPS of channel %0d", what, ch));
      expected = {8'd0, 8'(errors_framing[ch]), 8'(errors_stray[ch]), 8'(errors_incomplete[ch])};
      reg_expect(channel_addr(ch, REG_ERRORS), expected, $sformatf("%s: ERRORS of channel %0d", what, ch));
    end
    reg_expect(ADDR_DROPPED, 32'(dropped_beats & 16'hffff), {what, ": DROPPED"});
  endtask

  // resets

  task automatic core_reset_pulse(int width);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int width);
    @(negedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b0;
    repeat (width) @(negedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    clocks(RESET_SETTLE);
    reg_clocks(6);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clocks(12);
    judge = 1'b1;
    reset_ns = $realtime;
    clocks(20);
    @(negedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    clocks(RESET_SETTLE);
    if (bin_ready != 8'hff) fail($sformatf("bin_ready %02h after reset", bin_ready));
    if (desc_space != 8'hff) fail($sformatf("desc_space %02h after reset", desc_space));
    if (!desc_ready) fail("desc_ready low after reset");
    if (res_valid) fail("res_valid high after reset");
  endtask

  // workload

  task automatic test_workload();
    group_plan_t plan;
    int groups[$];
    int group_worst;
    int latency_worst;
    longint start;

    idle_noise = 1'b0;
    ready_percent = 100;
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, (ch * 211 + 40) % 2048, MAX_COUNT, PHASES);

    start = cycle + 300;
    for (int k = 0; k < 3; k++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        plan = plan_group(ch, 8, 8, k == 1 ? 1 : 0);
        plan.symbol_gap = 48;
        plan.measure = 1'b1;
        if (k == 0) plan.start_cycle = start;
        else plan.overlap = 1000;
        groups.push_back(submit(plan));
      end
    end
    wait_quiet(120000, "workload");

    group_worst = 0;
    latency_worst = 0;
    foreach (groups[k]) begin
      int g;
      int previous;
      g = groups[k];
      previous = group_previous[g];
      if (previous >= 0 && group_last_point[previous] >= group_last_bin[g])
        fail($sformatf("workload spacing: group %0d ended after the last bin of group %0d", previous, g));
      if (group_last_point[g] - group_last_bin[g] > group_worst) group_worst = int'(group_last_point[g] - group_last_bin[g]);
      if (group_first_point[g] - group_last_bin[g] > latency_worst) latency_worst = int'(group_first_point[g] - group_last_bin[g]);
    end
    $display("FIGURE group_cycles %0d", group_worst);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE symbol_cycles %0d", symbol_worst);

    // the traffic window, for the power analysis
    $display("FIGURE traffic_from_ns %0d", longint'(first_bin_ns));
    $display("FIGURE traffic_to_ns %0d", longint'(last_point_ns) + 1);
    if (group_worst > GROUP_CYCLES_LIMIT) fail($sformatf("group_cycles %0d over %0d", group_worst, GROUP_CYCLES_LIMIT));
    if (latency_worst > LATENCY_LIMIT) fail($sformatf("latency_cycles %0d over %0d", latency_worst, LATENCY_LIMIT));
    if (symbol_worst > SYMBOL_LIMIT) fail($sformatf("symbol_cycles %0d over %0d", symbol_worst, SYMBOL_LIMIT));
    check_all_counters("workload");
  endtask

  // back-to-back groups under back-pressure

  task automatic test_stress();
    group_plan_t plan;
    int spacing;

    ready_percent = 55;
    desc_gap_max = 1;
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, rand_range(0, 2047), rand_range(16, 160), PHASES);
    for (int k = 0; k < 5; k++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        spacing = rand_range(1, 8);
        plan = plan_group(ch, rand_range(1, spacing), spacing, rand_range(0, 2));
        plan.bin_gap = ch % 4 == 3 ? 2 : 0;
        plan.symbol_gap = ch % 2 == 1 ? rand_range(0, 3) : 0;
        plan.junk = ch == 5 ? rand_range(0, 3) : 0;
        void'(submit(plan));
      end
    end
    wait_quiet(80000, "stress");
    ready_percent = 100;
    check_all_counters("stress");
  endtask

  // register port

  task automatic test_registers();
    logic [31:0] patterns[4];
    logic [11:0] unmapped[$];
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    bit abandoned;
    coef_table_t coefficients;
    group_plan_t plan;

    start_up();

    // global registers
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h1234_5678};
    foreach (patterns[k]) begin
      reg_write(ADDR_SCRATCH, patterns[k]);
      reg_expect(ADDR_SCRATCH, patterns[k], "SCRATCH");
    end
    mirror_scratch = patterns[3];
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after reset");
    reg_write(ADDR_DROPPED, 32'hffff_ffff);
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED after a write");
    queue_raw_beat({2'b00, 62'h1});
    queue_raw_beat({2'b11, 62'h2});
    queue_raw_beat({2'b10, 62'h0});
    wait_links(200, "dropped beats");
    clocks(8);
    reg_expect(ADDR_DROPPED, 32'd3, "DROPPED after three beats");

    // span and seed, reserved bits set
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_write(channel_addr(ch, REG_SPAN), 32'hf800_f800 | span_word(ch * 255 + 3, 1920 - ch * 7));
      reg_write(channel_addr(ch, REG_SEED), 32'hffff_f000 | 32'(ch * 517 + 1));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_expect(channel_addr(ch, REG_SPAN), span_word(ch * 255 + 3, 1920 - ch * 7), $sformatf("SPAN of channel %0d", ch));
      reg_expect(channel_addr(ch, REG_SEED), 32'(ch * 517 + 1), $sformatf("SEED of channel %0d", ch));
      reg_expect(channel_addr(ch, REG_CONTROL), 32'h0, $sformatf("CONTROL of channel %0d", ch));
      reg_expect(channel_addr(ch, REG_STATE), 32'h0, $sformatf("STATE of channel %0d", ch));
      reg_expect(channel_addr(ch, REG_GROUPS), 32'h0, $sformatf("GROUPS of channel %0d", ch));
      reg_expect(channel_addr(ch, REG_ERRORS), 32'h0, $sformatf("ERRORS of channel %0d", ch));
    end

    // read-only channel registers
    for (int ch = 1; ch < CHANNELS; ch += 3) begin
      reg_write(channel_addr(ch, REG_STATE), 32'hffff_ffff);
      reg_write(channel_addr(ch, REG_GROUPS), 32'hffff_ffff);
      reg_write(channel_addr(ch, REG_ERRORS), 32'hffff_ffff);
      reg_write(channel_addr(ch, coef_addr(REG_ACTIVE, 3, 1)), 32'hffff_ffff);
      reg_expect(channel_addr(ch, REG_STATE), 32'h0, "STATE after a write");
      reg_expect(channel_addr(ch, REG_GROUPS), 32'h0, "GROUPS after a write");
      reg_expect(channel_addr(ch, REG_ERRORS), 32'h0, "ERRORS after a write");
      reg_expect(channel_addr(ch, coef_addr(REG_ACTIVE, 3, 1)), 32'h0, "active coefficients after a write");
    end

    // shadow words and unused bits
    begin
      logic [31:0] written[32];
      for (int k = 0; k < 32; k++) begin
        written[k] = rand32();
        reg_write(channel_addr(5, REG_SHADOW + 8'(k)), written[k]);
      end
      for (int k = 0; k < 32; k++) begin
        reg_expect(channel_addr(5, REG_SHADOW + 8'(k)), written[k] & coef_mask(k % 4),
                   $sformatf("shadow word %02h of channel 5", k));
      end
    end
    coefficients = random_table();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int word = 0; word < 4; word++) begin
        reg_write(channel_addr(0, coef_addr(REG_SHADOW, phase, word)), coef_word(coefficients, phase, word, TAPS) | ~coef_mask(word));
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int word = 0; word < 4; word++) begin
        reg_expect(channel_addr(0, coef_addr(REG_SHADOW, phase, word)), coef_word(coefficients, phase, word, TAPS),
                   $sformatf("shadow phase %0d word %0d", phase, word));
        reg_expect(channel_addr(0, coef_addr(REG_ACTIVE, phase, word)), 32'h0,
                   $sformatf("active phase %0d word %0d before APPLY", phase, word));
      end
    end
    for (int t = 0; t < TAPS; t++) begin
      for (int phase = 0; phase < PHASES; phase++) mirror_shadow[0][phase][t] = coefficients[phase][t];
    end

    // unmapped addresses
    unmapped = '{12'h004, 12'h005, 12'h082, 12'h0c3, 12'h0ff, 12'h106, 12'h13f, 12'h180, 12'h1c0, 12'h1ff,
                 12'h8ff, 12'h7a2, 12'h900, 12'h902, 12'ha40, 12'hf01, 12'hfff};
    foreach (unmapped[k]) reg_write(unmapped[k], 32'hdead_beef);
    foreach (unmapped[k]) reg_expect(unmapped[k], 32'h0, "unmapped address");
    reg_expect(ADDR_SCRATCH, mirror_scratch, "SCRATCH after unmapped writes");
    reg_expect(ADDR_DROPPED, 32'd3, "DROPPED after unmapped writes");
    reg_expect(channel_addr(0, REG_SPAN), span_word(3, 1920), "SPAN of channel 0 after unmapped writes");
    reg_expect(channel_addr(0, REG_SEED), 32'd1, "SEED of channel 0 after unmapped writes");
    reg_expect(channel_addr(0, REG_CONTROL), 32'h0, "CONTROL of channel 0 after unmapped writes");
    reg_expect(channel_addr(0, coef_addr(REG_SHADOW, 0, 0)), coef_word(coefficients, 0, 0, TAPS), "shadow after unmapped writes");
    reg_expect(channel_addr(0, coef_addr(REG_SHADOW, 0, 2)), 32'h0, "unused shadow word after unmapped writes");
    reg_expect(channel_addr(6, REG_SPAN), span_word(6 * 255 + 3, 1920 - 42), "SPAN of channel 6 after unmapped writes");

    // coefficients through the port
    write_span(0, 1000, 150);
    write_seed(0, 12'h5a3);
    reg_write(channel_addr(0, REG_CONTROL), 32'hffff_ffff);
    mirror_apply[0] = 1'b1;
    reg_expect(channel_addr(0, REG_CONTROL), 32'h1, "CONTROL with APPLY set");
    plan = plan_group(0, 5, 8, 0);
    void'(submit(plan));
    wait_quiet(4000, "first coefficients");
    reg_expect(channel_addr(0, REG_CONTROL), 32'h0, "CONTROL after the copy");
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int word = 0; word < 4; word++) begin
        reg_expect(channel_addr(0, coef_addr(REG_ACTIVE, phase, word)), coef_word(coefficients, phase, word, TAPS),
                   $sformatf("active phase %0d word %0d after APPLY", phase, word));
      end
    end

    // shadow rewrite, then APPLY
    write_shadow(0, random_table(), 3);
    plan = plan_group(0, 3, 3, 1);
    void'(submit(plan));
    wait_quiet(4000, "unchanged coefficients");
    write_apply(0);
    plan = plan_group(0, 2, 3, 0);
    void'(submit(plan));
    wait_quiet(4000, "second coefficients");
    reg_expect(channel_addr(0, REG_CONTROL), 32'h0, "CONTROL after the second copy");

    // queued descriptors in STATE
    setup_channel(6, 77, 40, 2);
    begin
      int held[$];
      plan = plan_group(6, 2, 2, 0);
      plan.start_cycle = NEVER;
      held.push_back(submit(plan));
      plan = plan_group(6, 1, 2, 0);
      held.push_back(submit(plan));
      clocks(200);
      reg_expect(channel_addr(6, REG_STATE), 32'h2, "STATE with two descriptors queued");
      foreach (held[k]) group_start_cycle[held[k]] = 0;
    end
    wait_quiet(6000, "queued groups");

    // back-to-back accesses, then a host that keeps reg_req up after reg_ack
    for (int hold = 0; hold <= 2; hold += 2) begin
      host_hold = hold;
      for (int k = 0; k < 12; k++) begin
        addr = k % 3 == 0 ? ADDR_SCRATCH : channel_addr(k % CHANNELS, REG_SEED);
        value = addr == ADDR_SCRATCH ? rand32() : 32'(rand_range(0, 4095));
        reg_access(1'b1, addr, value, data, abandoned, 1'b0);
        reg_access(1'b0, addr, '0, data, abandoned, 1'b0);
        if (data !== value) fail($sformatf("back-to-back read of %03h gave %08h, expected %08h", addr, data, value));
        if (addr == ADDR_SCRATCH) mirror_scratch = value;
        else mirror_seed[k % CHANNELS] = int'(value);
      end
    end
    host_hold = 0;
    reg_expect(ADDR_ID, ID_VALUE, "ID after back-to-back accesses");
    check_all_counters("registers");

    // SPAN and SEED written after the first bin of a group that waits for its estimate set
    held_bin_write(2, 1'b0);
    held_bin_write(5, 1'b1);
    check_all_counters("registers written after a held first bin");
  endtask

  // A group whose set is busy has its first bin accepted at the bin port, and the bin then waits
  // in the block until the set is free. SPAN and SEED are captured when the first bin is
  // accepted, so a write raised after that applies from the next group (interface
  // specification, Channel registers). The number of cycles to reg_ack is not fixed, and the
  // write's reg_ack may wait for the held bins to reach the partition, so res_ready is raised
  // while the write is in flight. SPAN is written on a channel of column 2 and SEED on one of
  // column 1, which have three and two bin slices at the top (Guastalla-PRB specification,
  // Spine pipelines).
  task automatic held_bin_write(int ch, bit seed_write);
    group_plan_t plan;
    int groups[3];
    int old_seed;
    string what;

    what = $sformatf("%s of channel %0d written after a held first bin", seed_write ? "SEED" : "SPAN", ch);
    ready_percent = 0;
    write_span(ch, rand_range(0, 2047), 200);
    old_seed = 2 * rand_range(1, 2047);
    write_seed(ch, old_seed);
    write_shadow(ch, random_table(), PHASES);
    write_apply(ch);

    // one set held by four modems of 200 points, the other by one, and a third group behind them
    // that starts 40 cycles after the second group's last bin
    plan = plan_group(ch, 4, 4, 0);
    groups[0] = submit(plan);
    plan = plan_group(ch, 1, 1, 0);
    groups[1] = submit(plan);
    plan.start_cycle = NEVER;
    groups[2] = submit(plan);
    @(posedge clk);
    while (group_last_bin[groups[1]] == 0) @(posedge clk);
    group_start_cycle[groups[2]] = cycle + 40;
    while (group_first_bin[groups[2]] == 0) @(posedge clk);
    clocks(30);
    if (group_last_bin[groups[2]] != 0) $display("note: %s: the group's bins were all accepted before the write", what);
    check_wait_bins(ch, groups[2], what);

    fork
      if (seed_write) write_seed(ch, old_seed + 1);
      else write_span(ch, rand_range(0, 2047), 24);
      begin
        wait (reg_req);
        reg_clocks(1);
        ready_percent = 100;
      end
    join

    // the new value applies to the next group
    void'(submit(plan_group(ch, 2, 4, 0)));
    wait_quiet(8000, what);
  endtask

  // core reset alone

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] mask;
    logic [11:0] addr;
    bit write;
    bit abandoned;
    int width;
    int held;
    longint start;
    group_plan_t plan;

    start_up();

    // rst_n at each access phase
    for (int scenario = 0; scenario < 12; scenario++) begin
      write = scenario % 2 == 0;
      addr = scenario % 4 < 2 ? ADDR_SCRATCH : channel_addr(scenario % CHANNELS, REG_SEED);
      mask = addr == ADDR_SCRATCH ? 32'hffff_ffff : 32'h0000_0fff;
      old_value = rand32() & mask;
      value = rand32() & mask;
      width = scenario % 3 == 0 ? 1 : (scenario % 3 == 1 ? 5 : 45);
      reg_write(addr, old_value);
      fork
        reg_access(write, addr, value, data, abandoned);
        begin
          wait (reg_req);
          case (scenario / 2)
            0: ;
            1: #(4.0);
            2: #(11.0);
            3: #(19.0);
            4: wait (reg_ack);
            default: begin
              wait (reg_ack);
              wait (!reg_req);
            end
          endcase
          core_reset_pulse(width);
        end
      join
      if (abandoned) fail($sformatf("access %0d abandoned by a core reset", scenario));
      if (!write && data !== old_value && data !== 32'h0)
        fail($sformatf("read in core reset phase %0d gave %08h, expected %08h or zero", scenario / 2, data, old_value));
      wait_core_out_of_reset();
      reg_read(addr, new_value);
      if (write && new_value !== value && new_value !== 32'h0)
        fail($sformatf("write in core reset phase %0d left %08h, expected %08h or zero", scenario / 2, new_value, value));
      if (!write && new_value !== 32'h0) fail($sformatf("register %03h holds %08h after a core reset", addr, new_value));
      reg_write(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing RESET_ACCESS");
      reg_write(addr, value);
      reg_expect(addr, value, "access after a core reset");
    end

    // accesses during core reset
    reg_write(ADDR_SCRATCH, 32'h600d_f00d);
    write_span(4, 12, 34);
    @(negedge clk);
    rst_n = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (ch != 3) bin_queue[ch].push_back(lone_bin());
    end
    reg_expect(ADDR_STATUS, 32'h2, "STATUS in core reset");
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a write in core reset");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writing 1");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH in core reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a read in core reset");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(channel_addr(4, REG_SPAN), 32'h0, "SPAN in core reset");
    reg_write(channel_addr(4, REG_SEED), 32'h123);
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED in core reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after channel accesses in core reset");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after reading ID in core reset");
    reg_write(12'h905, 32'hffff_ffff);
    reg_expect(12'h0a0, 32'h0, "unmapped address in core reset");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after unmapped accesses in core reset");

    // first cycle after rst_n rises

    // the group is built while the core is in reset, so the mirror takes the span, seed and
    // pending APPLY now, and the register writes after the reset only repeat them
    mirror_first[1] = 1900;
    mirror_count[1] = 300;
    mirror_seed[1] = 12'hb01;
    mirror_shadow[1] = random_table();
    for (int phase = 4; phase < PHASES; phase++) begin
      for (int t = 0; t < MAX_TAPS; t++) mirror_shadow[1][phase][t] = 0;
    end
    mirror_apply[1] = 1'b1;
    plan = plan_group(1, 3, 4, 1);
    plan.raw = 1'b1;
    plan.start_cycle = NEVER;
    @(negedge clk);
    held = submit(plan);
    bin_queue[3].push_back(lone_bin());
    @(negedge clk);
    fork
      rst_n = 1'b1;
      begin
        value = 32'hcafe_0001;
        reg_access(1'b1, ADDR_SCRATCH, value, data, abandoned);
      end
    join
    reg_clocks(30);
    reg_read(ADDR_SCRATCH, new_value);
    reg_read(ADDR_STATUS, data);
    if (new_value === value && data !== 32'h0) fail($sformatf("STATUS %08h after a write that took effect", data));
    if (new_value === 32'h0 && data !== 32'h1) fail($sformatf("STATUS %08h after a write that was dropped", data));
    if (new_value !== value && new_value !== 32'h0) fail($sformatf("SCRATCH %08h after the first access", new_value));
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(channel_addr(4, REG_SPAN), 32'h0, "SPAN after core reset");
    reg_expect(channel_addr(4, REG_SEED), 32'h0, "SEED after core reset");

    // held group after reprogramming
    start = cycle;
    while (!group_desc_done[held] && cycle - start < 400) @(posedge clk);
    if (!group_desc_done[held]) fail("descriptor offered in the first cycle after reset was not taken");
    write_span(1, 1900, 300);
    write_seed(1, 12'hb01);
    write_shadow(1, mirror_shadow[1], 4);
    reg_write(channel_addr(1, REG_CONTROL), 32'h1);
    group_start_cycle[held] = 0;
    for (int ch = 0; ch < CHANNELS; ch += 3) begin
      setup_channel(ch, rand_range(0, 2047), rand_range(20, 80), 4);
      void'(submit(plan_group(ch, 2, 4, 0)));
    end
    wait_quiet(8000, "after core reset");
    check_all_counters("core reset");
    pulses_between_edges();
    check_all_counters("pulses between edges");
  endtask

  // rst_n between clock edges

  // each pulse falls at its own point of the cycle, while a result waits and the link is idle,
  // and leaves bins queued on every channel, so that each port is judged from the release on
  task automatic pulses_between_edges();
    real period_ns;
    real phase_ns;
    real width_ns;
    int groups[$];
    longint start;

    period_ns = 2.0 * clk_half_ns;
    for (int pulse = 0; pulse < 12; pulse++) begin
      phase_ns = period_ns * (0.06 + 0.08 * pulse);
      case (pulse % 3)
        0: width_ns = 0.7 * (period_ns - phase_ns);
        1: width_ns = 1.3 * period_ns;
        default: width_ns = period_ns * (rand_range(2, 6) + 0.37);
      endcase

      // a result held back by res_ready
      ready_percent = 0;
      groups.delete();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        write_span(ch, rand_range(0, 2047), rand_range(8, 40));
        groups.push_back(submit(plan_group(ch, 1, 1, 0)));
      end
      start = cycle;
      foreach (groups[k]) begin
        while (!group_desc_done[groups[k]] && cycle - start < 2000) @(posedge clk);
      end
      while (!res_valid && cycle - start < 2000) @(posedge clk);
      if (!res_valid) fail("no result waiting before the reset pulse");
      clocks(rand_range(0, 6));

      @(posedge clk);
      #(phase_ns);
      rst_n = 1'b0;
      for (int ch = 0; ch < CHANNELS; ch++) repeat (4) bin_queue[ch].push_back(lone_bin());
      #(width_ns);
      rst_n = 1'b1;
      clocks(RESULT_ENTRY + 2);
      ready_percent = 100;
      wait_links(2000, "bins across the reset pulse");
      wait_core_out_of_reset();
    end
  endtask

  // register-port reset alone

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] value;
    logic [11:0] addr;
    logic [11:0] probe;
    logic [31:0] probe_value;
    bit write;
    bit abandoned;
    bit second_abandoned;
    int ch;
    group_plan_t plan;

    start_up();

    // STATUS cleared by reg_rst_n
    @(negedge clk);
    rst_n = 1'b0;
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    reg_expect(ADDR_STATUS, 32'h1, "RESET_ACCESS before reg_rst_n");
    reg_reset_pulse(3);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reg_rst_n");

    // traffic on every channel
    ready_percent = 70;
    for (ch = 0; ch < CHANNELS; ch++) setup_channel(ch, rand_range(0, 2047), rand_range(40, 200), 4);
    mirror_scratch = 32'h5ca1_ab1e;
    reg_write(ADDR_SCRATCH, mirror_scratch);
    for (int k = 0; k < 3; k++) begin
      for (ch = 0; ch < CHANNELS; ch++) begin
        plan = plan_group(ch, rand_range(1, 4), 4, rand_range(0, 1));
        plan.symbol_gap = rand_range(0, 20);
        void'(submit(plan));
      end
    end

    // reg_rst_n at each access phase
    for (int scenario = 0; scenario < 10; scenario++) begin
      ch = scenario % CHANNELS;
      write = scenario % 2 == 1;
      case (scenario % 4)
        0: addr = ADDR_SCRATCH;
        1: addr = ADDR_SCRATCH;
        2: addr = channel_addr(ch, REG_SPAN);
        default: addr = channel_addr(ch, REG_SEED);
      endcase
      if (addr == ADDR_SCRATCH) value = write ? rand32() : mirror_scratch;
      else if (scenario % 4 == 2) value = span_word(mirror_first[ch], mirror_count[ch]);
      else value = 32'(mirror_seed[ch]);
      probe = scenario % 3 == 0 ? ADDR_ID : channel_addr((ch + 3) % CHANNELS, REG_SPAN);
      probe_value = scenario % 3 == 0 ? ID_VALUE
                                      : span_word(mirror_first[(ch + 3) % CHANNELS], mirror_count[(ch + 3) % CHANNELS]);
      fork
        reg_access(write, addr, value, data, abandoned);
        begin
          wait (reg_req);
          case (scenario / 2)
            0: ;
            1: #(7.0);
            2: #(16.0);
            3: wait (reg_ack);
            default: begin
              wait (reg_ack);
              wait (!reg_req);
            end
          endcase
          reg_reset_pulse(1 + scenario % 3);
          reg_access(1'b0, probe, '0, second, second_abandoned, 1'b0);
          if (second_abandoned) fail("access in the first cycle after reg_rst_n abandoned");
          else if (second !== probe_value)
            fail($sformatf("first access after reg_rst_n read %08h from %03h, expected %08h", second, probe, probe_value));
        end
      join
      if (!abandoned && !write && data !== value)
        fail($sformatf("read of %03h completed across reg_rst_n with %08h, expected %08h", addr, data, value));
      if (addr == ADDR_SCRATCH && write) begin
        reg_read(ADDR_SCRATCH, data);
        if (data !== value && data !== mirror_scratch)
          fail($sformatf("SCRATCH %08h after an abandoned write, expected %08h or %08h", data, mirror_scratch, value));
        mirror_scratch = data;
      end
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after reg_rst_n");
      reg_clocks(rand_range(0, 20));
    end

    // streams and registers untouched
    wait_quiet(40000, "traffic across reg_rst_n");
    ready_percent = 100;
    for (ch = 0; ch < CHANNELS; ch++) begin
      reg_expect(channel_addr(ch, REG_SPAN), span_word(mirror_first[ch], mirror_count[ch]), "SPAN after reg_rst_n");
      reg_expect(channel_addr(ch, REG_SEED), 32'(mirror_seed[ch]), "SEED after reg_rst_n");
      reg_expect(channel_addr(ch, coef_addr(REG_SHADOW, ch % 4, ch % 2)), coef_word(mirror_shadow[ch], ch % 4, ch % 2, TAPS),
                 "shadow coefficients after reg_rst_n");
      reg_expect(channel_addr(ch, coef_addr(REG_ACTIVE, 3 - ch % 4, 1)), coef_word(mirror_active[ch], 3 - ch % 4, 1, TAPS),
                 "active coefficients after reg_rst_n");
    end
    reg_expect(ADDR_SCRATCH, mirror_scratch, "SCRATCH after reg_rst_n");
    check_all_counters("register reset");
  endtask

  // descriptor router

  task automatic test_descriptors();
    group_plan_t plan;
    int held[$];
    int late;
    int others[$];
    longint start;

    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, rand_range(0, 2047), rand_range(24, 64), 4);

    // dropped beats
    queue_raw_beat(modem_beat(1, 1, 100));
    queue_raw_beat(modem_beat(2, 0, 5));
    queue_raw_beat({2'b00, 62'h3ff_0000_1234});
    queue_raw_beat({2'b11, 62'h1});
    wait_links(200, "dropped beats");
    clocks(8);
    reg_expect(ADDR_DROPPED, 32'd4, "DROPPED after four beats");

    // a header for every channel
    for (int ch = CHANNELS - 1; ch >= 0; ch--) begin
      plan = plan_group(ch, rand_range(1, 4), 4, rand_range(0, 1));
      plan.raw = 1'b1;
      void'(submit(plan));
    end
    wait_quiet(4000, "one group a channel");

    // stray modem beat
    plan = plan_group(2, 2, 4, 0);
    plan.raw = 1'b1;
    void'(submit(plan));
    queue_raw_beat(modem_beat(5, 3, 77));

    // incomplete descriptor discarded
    queue_raw_beat(header_beat(3, 9, 3, 4, 0));
    queue_raw_beat(modem_beat(0, 0, 10));
    plan = plan_group(3, 3, 4, 0);
    plan.raw = 1'b1;
    void'(submit(plan));

    // open descriptor across another channel
    queue_raw_beat(header_beat(4, 1, 2, 4, 0));
    queue_raw_beat(modem_beat(6, 2, 300));
    plan = plan_group(6, 1, 4, 0);
    plan.raw = 1'b1;
    void'(submit(plan));
    plan = plan_group(4, 2, 4, 0);
    plan.raw = 1'b1;
    void'(submit(plan));
    wait_quiet(6000, "framing of the link");

    // channel 5 full, others flowing
    for (int k = 0; k < 3; k++) begin
      plan = plan_group(5, rand_range(1, 4), 4, 0);
      plan.start_cycle = NEVER;
      held.push_back(submit(plan));
    end
    plan = plan_group(5, 4, 4, 0);
    late = submit(plan);
    for (int k = 0; k < 2; k++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (ch != 5) begin
          plan = plan_group(ch, rand_range(1, 4), 4, 0);
          plan.start_cycle = NEVER;
          others.push_back(submit(plan));
        end
      end
    end
    start = cycle;
    foreach (others[k]) begin
      while (!group_desc_done[others[k]]) begin
        @(posedge clk);
        if (cycle - start > 600) fatal("descriptors of other channels held up by channel 5");
      end
    end
    clocks(40);
    if (group_desc_done[late]) fail("a fourth descriptor for channel 5 was sent while its queue was full");
    if (desc_space[5]) fail("desc_space[5] high with three descriptors queued");
    reg_expect(channel_addr(5, REG_STATE), 32'h3, "STATE of channel 5 with three descriptors queued");
    reg_expect(channel_addr(1, REG_STATE), 32'h2, "STATE of channel 1 with two descriptors queued");
    foreach (held[k]) group_start_cycle[held[k]] = 0;
    foreach (others[k]) group_start_cycle[others[k]] = 0;
    wait_quiet(12000, "queues drained");

    // rejected groups release entries
    for (int k = 0; k < 4; k++) begin
      plan = plan_group(6, 3, 2, k % 2);
      if (k == 3) plan = plan_group(6, 2, 2, 0);
      void'(submit(plan));
    end
    plan = plan_group(4, 0, 4, 1);
    plan.beats = 0;
    void'(submit(plan));
    plan = plan_group(7, 2, 4, 0);
    plan.fault = FAULT_OFFSET;
    void'(submit(plan));
    plan = plan_group(7, 2, 4, 0);
    plan.fault = FAULT_SLOT;
    void'(submit(plan));
    plan = plan_group(7, 1, 4, 0);
    plan.fault = FAULT_OFFSET_VALUE;
    plan.fault_index = 0;
    plan.fault_value = 5;
    void'(submit(plan));
    plan = plan_group(7, 1, 4, 2);
    void'(submit(plan));

    // first bin at the descriptor margin
    plan = plan_group(0, 4, 4, 0);
    void'(submit(plan));
    plan = plan_group(0, 1, 1, 0);
    plan.start_cycle = cycle + 2000;
    void'(submit(plan));
    wait_quiet(12000, "rejected groups");
    check_all_counters("descriptors");

    // header without queue space
    held.delete();
    for (int k = 0; k < 3; k++) begin
      plan = plan_group(6, 1, 2, 0);
      plan.start_cycle = NEVER;
      held.push_back(submit(plan));
    end
    start = cycle;
    while (!group_desc_done[held[2]] && cycle - start < 400) @(posedge clk);
    link_stall_expected = 1'b1;
    plan = plan_group(6, 8, 8, 0);
    plan.raw = 1'b1;
    late = submit(plan);
    plan = plan_group(1, 1, 1, 0);
    plan.raw = 1'b1;
    others.delete();
    others.push_back(submit(plan));
    clocks(300);
    if (group_desc_done[others[0]]) fail("the link went on past a header with no queue space");
    if (desc_ready) fail("desc_ready high while a header waits for queue space");
    foreach (held[k]) group_start_cycle[held[k]] = 0;
    wait_quiet(8000, "link stall released");
    link_stall_expected = 1'b0;
    check_all_counters("link stall");

    // core reset in mid-descriptor
    queue_raw_beat(header_beat(2, 4, 4, 4, 0));
    queue_raw_beat(modem_beat(0, 0, 1));
    queue_raw_beat(modem_beat(1, 1, 2));
    wait_links(100, "partial descriptor");
    @(negedge clk);
    rst_n = 1'b0;
    queue_raw_beat(modem_beat(2, 2, 3));
    queue_raw_beat(modem_beat(3, 3, 4));
    clocks(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_links(200, "beats after reset");
    wait_core_out_of_reset();
    reg_expect(ADDR_DROPPED, 32'd2, "DROPPED after the reset in mid-descriptor");
    setup_channel(2, 500, 60, 4);
    setup_channel(4, 10, 33, 4);
    plan = plan_group(2, 4, 4, 0);
    void'(submit(plan));
    plan = plan_group(4, 3, 4, 1);
    void'(submit(plan));
    wait_quiet(6000, "after the reset in mid-descriptor");
    check_all_counters("descriptors after reset");
  endtask

  // core resets in mid-traffic

  task automatic test_traffic_reset();
    group_plan_t plan;
    int spacing;
    bit probing;

    start_up();
    for (int round = 0; round < 3; round++) begin
      ready_percent = round == 1 ? 40 : 80;
      for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, rand_range(0, 2047), rand_range(24, 140), 4);
      for (int k = 0; k < 3; k++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          spacing = rand_range(1, 4);
          plan = plan_group(ch, rand_range(1, spacing), spacing, rand_range(0, 2));
          if (ch == 7 && k == 0) plan.modems = spacing + 1;
          if (ch == 7 && k == 0) plan.beats = spacing + 1;
          plan.start_cycle = cycle + 50 + 140 * ch;
          plan.symbol_gap = rand_range(0, 6);
          void'(submit(plan));
        end
      end
      if (round == 2) begin
        wait_quiet(30000, "last round");
        break;
      end

      // register reads across the reset
      probing = 1'b1;
      fork
        while (probing) reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
        begin
          clocks(rand_range(700, 2200));
          core_reset_pulse(rand_range(1, 20));
          probing = 1'b0;
        end
      join
      wait_links(20000, "bins of groups sent before the reset");
      wait_core_out_of_reset();
      if (res_valid) fail("res_valid high after a core reset with no group sent since");
      reg_write(ADDR_STATUS, 32'h1);
      check_all_counters($sformatf("core reset in round %0d", round));
    end
    ready_percent = 100;
    check_all_counters("after the last round");
  endtask

  // power-up

  // The run's plusargs give every register without a reset a random or all-ones start
  // (+verilator+rand+reset). Verilator applies no asynchronous clear at time 0, so both resets
  // are high for the first 0.1 ns and fall ahead of the first clk edge, as at power-up.
  task automatic test_power_up();
    group_plan_t plan;

    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(0.1);
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, rand_range(0, 2047), rand_range(16, 120), 4);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      plan = plan_group(ch, 2, 4, ch % 3);
      plan.start_cycle = cycle + 40;
      void'(submit(plan));
    end
    wait_quiet(20000, "groups after power-up");
    check_all_counters("power-up");
  endtask

  // partition features seen through the block

  task automatic test_features();
    group_plan_t plan;
    coef_table_t loud_table;

    ready_percent = 60;
    start_up();

    // one-bin span at subcarrier 2047
    setup_channel(0, 2047, 1, 1);
    for (int k = 0; k < 3; k++) void'(submit(plan_group(0, 1, 1, 3 - k)));

    // bank collision at the repetition wrap
    setup_channel(1, 64, 1915, 2);
    plan = plan_group(1, 2, 2, 1);
    void'(submit(plan));

    // store and output saturation
    setup_channel(2, 300, 90, 8);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < MAX_TAPS; t++) loud_table[phase][t] = t >= TAPS ? 0 : (t % 2 == 0 ? 2047 : -2048 + phase);
    end
    write_shadow(2, loud_table, PHASES);
    plan = plan_group(2, 8, 8, 3);
    plan.loud = 1'b1;
    void'(submit(plan));
    plan = plan_group(2, 3, 5, 0);
    plan.loud = 1'b1;
    void'(submit(plan));

    // framing faults
    setup_channel(3, 1200, 40, 4);
    for (int mode = 1; mode <= 3; mode++) begin
      plan = plan_group(3, 2, 4, mode == 2 ? 1 : 0);
      plan.framing = mode;
      void'(submit(plan));
      void'(submit(plan_group(3, 3, 4, 0)));
    end

    // each rejected combination
    setup_channel(4, 5, 6, 8);
    plan = plan_group(4, 3, 8, 0);
    plan.fault = FAULT_SLOT;
    plan.fault_index = 2;
    void'(submit(plan));
    plan = plan_group(4, 3, 8, 0);
    plan.fault = FAULT_OFFSET;
    void'(submit(plan));
    plan = plan_group(4, 2, 8, 1);
    plan.fault = FAULT_OFFSET_VALUE;
    plan.fault_value = 7;
    void'(submit(plan));
    plan = plan_group(4, 2, 3, 0);
    plan.fault = FAULT_OFFSET_VALUE;
    plan.fault_index = 0;
    plan.fault_value = 3;
    void'(submit(plan));
    plan = plan_group(4, 5, 4, 0);
    void'(submit(plan));
    plan = plan_group(4, 8, 8, 0);
    plan.modems = 9;
    plan.beats = 9;
    void'(submit(plan));
    plan = plan_group(4, 1, 0, 0);
    void'(submit(plan));
    plan = plan_group(4, 1, 9, 0);
    void'(submit(plan));
    void'(submit(plan_group(4, 6, 8, 0)));

    // offsets at the end of a short span
    setup_channel(5, 1000, 9, 8);
    void'(submit(plan_group(5, 8, 8, 0)));
    void'(submit(plan_group(5, 7, 7, 2)));

    // bin gaps of 0 to 4 cycles
    setup_channel(6, 17, 160, 3);
    plan = plan_group(6, 1, 1, 2);
    plan.bin_gap = 4;
    void'(submit(plan));
    plan = plan_group(6, 3, 3, 1);
    plan.bin_gap = 1;
    plan.junk = 2;
    void'(submit(plan));

    // span past subcarrier 2047
    setup_channel(7, 2000, 300, 6);
    void'(submit(plan_group(7, 4, 6, 1)));
    wait_quiet(30000, "features");

    // spans out of range
    write_span(4, 0, 1921);
    void'(submit(plan_group(4, 1, 2, 0)));
    write_span(7, 40, 64);
    write_seed(7, 12'hfff);
    void'(submit(plan_group(7, 6, 6, 0)));
    wait_quiet(8000, "rejected span");

    // a one-bin group that starts and ends in one cycle, the next group right behind it, both sets held
    ready_percent = 0;
    fork
      one_bin_wait(3);
      one_bin_wait(4);
    join
    ready_percent = 60;
    wait_quiet(8000, "one-bin group");
    ready_percent = 100;
    check_all_counters("features");
    sweep_spans();
  endtask

  // The group behind the one-bin group has eight symbols of one bin, more than the block may
  // accept while it waits. Channel 3 has a spine slice and channel 4 has none.
  task automatic one_bin_wait(int ch);
    group_plan_t plan;
    int waiting;

    write_span(ch, 700, 100);
    void'(submit(plan_group(ch, 2, 2, 0)));
    wait_bins_taken(ch);
    write_span(ch, 1900, 1);
    plan = plan_group(ch, 1, 1, 0);
    plan.start_cycle = cycle + 60;
    void'(submit(plan));
    waiting = submit(plan_group(ch, 1, 1, 3));
    clocks(160);
    check_wait_bins(ch, waiting, "one-bin group");
  endtask

  // short spans and bank collisions, on every channel at once

  int sweeps_done = 0;

  function automatic void shuffle_numbers(ref int numbers[$]);
    int other;
    int swap;
    for (int k = numbers.size() - 1; k > 0; k--) begin
      other = rand_range(0, k);
      swap = numbers[k];
      numbers[k] = numbers[other];
      numbers[other] = swap;
    end
  endfunction

  task automatic wait_bins_taken(int ch);
    @(posedge clk);
    while (plan_queue.size() > 0 || bin_busy[ch] || bin_queue[ch].size() > 0) @(posedge clk);
  endtask

  // every COUNT of 1 to 8 with an offset of COUNT - 1, and with an offset of COUNT below S.
  // A descriptor with offset 7 then precedes one for a span of two.
  task automatic offset_sweep(int ch);
    group_plan_t plan;
    int counts[$];
    int modems;

    for (int count = 1; count <= 8; count++) counts.push_back(count);
    shuffle_numbers(counts);
    foreach (counts[k]) begin
      write_span(ch, rand_range(0, 2047), counts[k]);
      void'(submit(plan_group(ch, counts[k], rand_range(counts[k], 8), rand_range(0, 1))));
      if (counts[k] < 8) begin
        modems = rand_range(1, counts[k]);
        plan = plan_group(ch, modems, rand_range(counts[k] + 1, 8), rand_range(0, 1));
        plan.fault = FAULT_OFFSET_VALUE;
        plan.fault_index = rand_range(0, modems - 1);
        plan.fault_value = counts[k];
        void'(submit(plan));
      end
      wait_bins_taken(ch);
    end

    write_span(ch, rand_range(0, 2047), rand_range(8, 40));
    void'(submit(plan_group(ch, 8, 8, 0)));
    wait_bins_taken(ch);
    write_span(ch, rand_range(0, 2047), 2);
    void'(submit(plan_group(ch, 2, rand_range(2, 8), 1)));
    wait_bins_taken(ch);
  endtask

  // each bin gap of 0 to 4 held for a whole group of eight short symbols, so that the bins
  // of a pair are fetched while the pair is at each stage of the accumulator
  task automatic gap_sweep(int ch);
    group_plan_t plan;

    for (int index = 0; index < 10; index++) begin
      write_span(ch, rand_range(0, 2047), index % 2 == 0 ? rand_range(1, 3) : rand_range(4, 8));
      plan = plan_group(ch, 1, 1, 3);
      plan.bin_gap = index / 2;
      plan.symbol_gap = index / 2;
      plan.steady = 1'b1;
      void'(submit(plan));
      wait_bins_taken(ch);
    end
  endtask

  // FIRST mod 8 of 0 to 7 and COUNT mod 8 of 2 to 4, where the writes of a symbol's last bins
  // meet the reads of the next symbol's first bins in one bank. Each span carries two groups,
  // so that every case is met in set A and in set B.
  task automatic bank_sweep(int ch);
    group_plan_t plan;
    int cases[$];
    int count;
    int spacing;

    for (int index = 0; index < 24; index++) cases.push_back(index);
    shuffle_numbers(cases);
    foreach (cases[k]) begin
      count = 8 * rand_range(2, 6) + 2 + cases[k] / 8;
      write_span(ch, 8 * rand_range(0, 255) + cases[k] % 8, count);
      for (int pair = 0; pair < 2; pair++) begin
        spacing = rand_range(1, 2);
        plan = plan_group(ch, rand_range(1, spacing), spacing, pair == 0 ? 1 : rand_range(1, count % 8 == 3 ? 3 : 2));
        void'(submit(plan));
      end
      wait_bins_taken(ch);
    end
  endtask

  // latency of the short spans
  // The register writes between the groups of a sweep give the previous group's points time
  // to leave before the next group's last bin. That and res_ready are checked, not assumed.
  function automatic void check_short_latency(int first_group, int end_group);
    int latency;
    int checked[CHANNELS];
    int worst[CHANNELS];
    int previous;

    for (int ch = 0; ch < CHANNELS; ch++) begin
      checked[ch] = 0;
      worst[ch] = 0;
    end
    for (int g = first_group; g < end_group; g++) begin
      if (!group_accepted[g] || group_void[g]) continue;
      previous = group_previous[g];
      if (group_points_seen[g] == 0) begin
        fail($sformatf("short spans: group %0d of channel %0d delivered no point", g, group_channel[g]));
        continue;
      end
      if (previous >= 0 && group_last_point[previous] >= group_last_bin[g])
        fail($sformatf("short spans: group %0d of channel %0d ended after the last bin of group %0d", previous, group_channel[g], g));
      if (!group_ready_held[g])
        fail($sformatf("short spans: res_ready low between the last bin and the first point of group %0d", g));
      latency = int'(group_first_point[g] - group_last_bin[g]);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("short spans: channel %0d group %0d (%0d-bin span) delivered its first point %0d cycles after its last bin, over %0d",
                       group_channel[g], g, group_span[g], latency, LATENCY_LIMIT));
      checked[group_channel[g]]++;
      if (latency > worst[group_channel[g]]) worst[group_channel[g]] = latency;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (checked[ch] == 0) fail($sformatf("short spans: no group of channel %0d was measured", ch));
      $display("short spans: channel %0d, %0d groups, first point at most %0d cycles after the last bin", ch, checked[ch], worst[ch]);
    end
  endfunction

  task automatic sweep_spans();
    int first_group;

    for (int ch = 0; ch < CHANNELS; ch++) setup_channel(ch, 0, 1, PHASES);

    sweeps_done = 0;
    first_group = group_submitted;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      fork
        automatic int lane = ch;
        begin
          offset_sweep(lane);
          gap_sweep(lane);
          sweeps_done++;
        end
      join_none
    end
    while (sweeps_done < CHANNELS) @(posedge clk);
    wait_quiet(4000, "short spans");
    check_short_latency(first_group, group_submitted);
    check_all_counters("short spans");

    sweeps_done = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      fork
        automatic int lane = ch;
        begin
          bank_sweep(lane);
          sweeps_done++;
        end
      join_none
    end
    while (sweeps_done < CHANNELS) @(posedge clk);
    wait_quiet(8000, "bank collisions");
    check_all_counters("banks");
  endtask

  // verdict

  task automatic finish_run();
    $display("%s: %0d points checked in %0d groups, %0d register accesses, %0d bin stall and %0d result stall cycles",
             test_name, points_checked, group_count, reg_completed, bin_stalls, result_stalls);
    foreach (check_hits[check]) begin
      if (check_hits[check] > 3) $display("%s: %0d times in all", check, check_hits[check]);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // run selection

  bit test_started = 1'b0;

  initial begin
    int seed;
    longint limit_ns;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) rng_state = 1;
    limit_ns = test_name inside {"workload", "features"} ? 100000 : 60000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    if (!(test_name inside {"workload", "stress", "registers", "core_reset", "reg_reset", "descriptors", "traffic_reset",
                            "features", "power_up"}))
      fatal($sformatf("unknown test %s", test_name));
    test_started = 1'b1;
    #(real'(limit_ns));
    fatal($sformatf("watchdog: %s still running after %0d ns", test_name, limit_ns));
  end

  // each test runs in a process of its own, to keep the code generated for each one small.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stress") begin
      test_stress();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "descriptors") begin
      test_descriptors();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "traffic_reset") begin
      test_traffic_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "features") begin
      test_features();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "power_up") begin
      test_power_up();
      finish_run();
    end
  end

endmodule
