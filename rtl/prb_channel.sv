module prb_channel #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [27:0] bin_data,
  output logic        bin_ready,

  output logic        point_valid,
  output logic [31:0] point_data,
  input  logic        point_ready,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  output logic        desc_free,

  input  logic        cfg_sel,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // port registers
  logic         bin_valid_q;
  logic         bin_first_q;
  logic         bin_last_q;
  logic [27:0]  bin_data_q;
  logic         desc_valid_q;
  logic [63:41] desc_data_q;
  logic         cfg_sel_q;
  logic         cfg_wr_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge clk) begin
    bin_valid_q <= bin_valid;
    bin_first_q <= bin_first;
    bin_last_q <= bin_last;
    bin_data_q <= bin_data;
    desc_valid_q <= desc_valid;
    desc_data_q <= desc_data[63:41];
    cfg_wr_q <= cfg_wr;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel_q <= 1'b0;
    end else begin
      cfg_sel_q <= cfg_sel;
    end
  end

  // chains are stitched by the scan insertion step
  assign scan_out = '0;

  // channel registers
  logic [10:0]                span_first;
  logic [10:0]                span_count_minus_1;
  logic                       span_count_ok;
  logic                       span_count_zero;
  logic [3:0]                 span_limit;
  logic [11:0]                seed;
  logic [7:0][TAPS-1:0][11:0] coef_active;
  logic                       apply_start;

  // descriptor queue
  logic                  head_valid;
  logic [1:0]            head_entry;
  logic                  head_ok;
  logic [2:0]            head_max_offset;
  logic [2:0]            head_spacing_minus_1;
  logic [1:0]            head_repeat_code;
  logic                  next_ok;
  logic [2:0]            next_max_offset;
  logic [1:0]            set_free;
  logic [1:0]            set_filling;
  logic [1:0]            set_ready;
  logic [1:0][1:0]       set_entry;
  logic [2:0][7:0]       record_valid;
  logic [2:0][7:0][2:0]  record_slot;
  logic [2:0][7:0][2:0]  record_offset;
  logic [2:0][7:0][11:0] record_power;
  logic [2:0][7:0]       entry_slots;
  logic [2:0][2:0]       entry_spacing_minus_1;
  logic [2:0]            entry_tag;
  logic [2:0][10:0]      entry_first;
  logic [2:0][10:0]      entry_count_minus_1;

  // group events
  logic       group_start;
  logic       group_accept;
  logic [10:0] group_first;
  logic [10:0] group_count_minus_1;
  logic       group_set;
  logic       group_end;
  logic       group_end_set;
  logic       reject_end;
  logic [1:0] reject_entry;
  logic       read_start;
  logic       read_start_set;
  logic       read_done;
  logic       read_done_set;
  logic       group_left;

  // status
  logic [1:0] queued;
  logic       accumulating;
  logic       interpolating;
  logic [1:0] sets_busy;
  logic       count_rejected;
  logic       count_incomplete;
  logic       count_stray;
  logic [1:0] count_framing;

  // accumulator and store
  logic             acc_valid;
  logic             acc_set;
  logic [10:0]      acc_index;
  logic             acc_replace;
  logic [15:0]      acc_i;
  logic [15:0]      acc_q;
  logic [7:0]       store_ce;
  logic [7:0]       store_we;
  logic [7:0][7:0]  store_addr;
  logic [7:0]       store_load;
  logic [63:0]      store_wdata;
  logic [63:0]      store_rdata;
  logic [7:0]       store_busy;
  logic [7:0]       store_forward;
  logic [7:0]       store_forward_word;
  logic [63:0]      store_forward_data;
  logic [1:0]       pend_valid;
  logic [1:0]       pend_set;
  logic [1:0][9:0]  pend_pair;
  logic [2:0]       flight_valid;
  logic [2:0]       flight_set;
  logic [2:0][9:0]  flight_pair;

  // interpolator read port and result
  logic        rd_req;
  logic        rd_set;
  logic [10:0] rd_index;
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_point;
  logic        sum_valid;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_slot;
  logic        sum_tag;
  logic        advance;

  prb_cfg #(
    .TAPS (TAPS)
  ) u_cfg (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_sel            (cfg_sel_q),
    .cfg_wr             (cfg_wr_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .cfg_rdata          (cfg_rdata),
    .span_first         (span_first),
    .span_count_minus_1 (span_count_minus_1),
    .span_count_ok      (span_count_ok),
    .span_count_zero    (span_count_zero),
    .span_limit         (span_limit),
    .seed               (seed),
    .apply_start        (apply_start),
    .coef_active        (coef_active),
    .queued             (queued),
    .accumulating       (accumulating),
    .interpolating      (interpolating),
    .sets_busy          (sets_busy),
    .count_left         (group_left),
    .count_rejected     (count_rejected),
    .count_incomplete   (count_incomplete),
    .count_stray        (count_stray),
    .count_framing      (count_framing)
  );

  prb_descq u_descq (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .port_valid            (desc_valid_q),
    .port_data             (desc_data_q),
    .desc_ready            (desc_ready),
    .desc_free             (desc_free),
    .head_valid            (head_valid),
    .head_entry            (head_entry),
    .head_ok               (head_ok),
    .head_max_offset       (head_max_offset),
    .head_spacing_minus_1  (head_spacing_minus_1),
    .head_repeat_code      (head_repeat_code),
    .next_ok               (next_ok),
    .next_max_offset       (next_max_offset),
    .group_start           (group_start),
    .group_accept          (group_accept),
    .group_set             (group_set),
    .group_end             (group_end),
    .group_end_set         (group_end_set),
    .reject_end            (reject_end),
    .reject_entry          (reject_entry),
    .group_first           (group_first),
    .group_count_minus_1   (group_count_minus_1),
    .set_free              (set_free),
    .set_filling           (set_filling),
    .set_ready             (set_ready),
    .set_entry             (set_entry),
    .read_start            (read_start),
    .read_start_set        (read_start_set),
    .read_done             (read_done),
    .read_done_set         (read_done_set),
    .group_left            (group_left),
    .record_valid          (record_valid),
    .record_slot           (record_slot),
    .record_offset         (record_offset),
    .record_power          (record_power),
    .entry_slots           (entry_slots),
    .entry_spacing_minus_1 (entry_spacing_minus_1),
    .entry_tag             (entry_tag),
    .entry_first           (entry_first),
    .entry_count_minus_1   (entry_count_minus_1),
    .queued                (queued),
    .interpolating         (interpolating),
    .sets_busy             (sets_busy),
    .count_incomplete      (count_incomplete),
    .count_stray           (count_stray)
  );

  prb_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_valid           (bin_valid_q),
    .port_first           (bin_first_q),
    .port_last            (bin_last_q),
    .port_data            (bin_data_q),
    .bin_ready            (bin_ready),
    .span_first           (span_first),
    .span_count_minus_1   (span_count_minus_1),
    .span_count_ok        (span_count_ok),
    .span_count_zero      (span_count_zero),
    .span_limit           (span_limit),
    .seed                 (seed),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .head_ok              (head_ok),
    .head_max_offset      (head_max_offset),
    .head_spacing_minus_1 (head_spacing_minus_1),
    .head_repeat_code     (head_repeat_code),
    .set_free             (set_free),
    .queued               (queued),
    .next_ok              (next_ok),
    .next_max_offset      (next_max_offset),
    .group_start          (group_start),
    .group_accept         (group_accept),
    .group_first          (group_first),
    .group_count_minus_1  (group_count_minus_1),
    .group_set            (group_set),
    .group_end            (group_end),
    .group_end_set        (group_end_set),
    .reject_end           (reject_end),
    .reject_entry         (reject_entry),
    .record_valid         (record_valid),
    .record_offset        (record_offset),
    .record_power         (record_power),
    .acc_valid            (acc_valid),
    .acc_set              (acc_set),
    .acc_index            (acc_index),
    .acc_replace          (acc_replace),
    .acc_i                (acc_i),
    .acc_q                (acc_q),
    .flight_valid         (flight_valid),
    .flight_set           (flight_set),
    .flight_pair          (flight_pair),
    .accumulating         (accumulating),
    .count_rejected       (count_rejected),
    .count_framing        (count_framing)
  );

  prb_accumulate u_accumulate (.*);

  prb_store u_store (.*);

  prb_interpolate #(
    .TAPS (TAPS)
  ) u_interpolate (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .set_filling           (set_filling),
    .set_ready             (set_ready),
    .set_entry             (set_entry),
    .read_start            (read_start),
    .read_start_set        (read_start_set),
    .read_done             (read_done),
    .read_done_set         (read_done_set),
    .entry_slots           (entry_slots),
    .record_valid          (record_valid),
    .record_slot           (record_slot),
    .record_offset         (record_offset),
    .entry_spacing_minus_1 (entry_spacing_minus_1),
    .entry_tag             (entry_tag),
    .entry_first           (entry_first),
    .entry_count_minus_1   (entry_count_minus_1),
    .flight_valid          (flight_valid),
    .flight_set            (flight_set),
    .flight_pair           (flight_pair),
    .rd_req                (rd_req),
    .rd_set                (rd_set),
    .rd_index              (rd_index),
    .rd_grant              (rd_grant),
    .rd_valid              (rd_valid),
    .rd_point              (rd_point),
    .coef_active           (coef_active),
    .apply_start           (apply_start),
    .sum_valid             (sum_valid),
    .sum_i                 (sum_i),
    .sum_q                 (sum_q),
    .sum_first             (sum_first),
    .sum_last              (sum_last),
    .sum_slot              (sum_slot),
    .sum_tag               (sum_tag),
    .advance               (advance)
  );

  prb_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .sum_valid   (sum_valid),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .sum_first   (sum_first),
    .sum_last    (sum_last),
    .sum_slot    (sum_slot),
    .sum_tag     (sum_tag),
    .advance     (advance),
    .point_valid (point_valid),
    .point_data  (point_data),
    .point_ready (point_ready),
    .group_left  (group_left)
  );

endmodule
