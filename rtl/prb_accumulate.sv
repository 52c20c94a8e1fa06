module prb_accumulate (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             acc_valid,
  input  logic             acc_set,
  input  logic [10:0]      acc_index,
  input  logic             acc_replace,
  input  logic [15:0]      acc_i,
  input  logic [15:0]      acc_q,

  output logic [7:0]       store_ce,
  output logic [7:0]       store_we,
  output logic [7:0][7:0]  store_addr,
  output logic [7:0]       store_load,
  output logic [63:0]      store_wdata,
  input  logic [63:0]      store_rdata,
  output logic [7:0]       store_busy,
  output logic [7:0]       store_forward,
  output logic [7:0]       store_forward_word,
  output logic [63:0]      store_forward_data,

  output logic [1:0]       pend_valid,
  output logic [1:0]       pend_set,
  output logic [1:0][9:0]  pend_pair
);

  localparam int WRITE_STAGE = 0;
  localparam int HISTORY_0 = 1;
  localparam int HISTORY_1 = 2;
  localparam int SRAM_READ = 3;

  logic            read_valid;
  logic            read_set;
  logic [10:0]     read_index;
  logic            read_replace;
  logic [15:0]     read_i;
  logic [15:0]     read_q;
  logic [3:0]      read_select;

  logic            data_valid;
  logic            data_set;
  logic [10:0]     data_index;
  logic            data_replace;
  logic [15:0]     data_i;
  logic [15:0]     data_q;
  logic [3:0]      data_select;

  logic            add_valid;
  logic            add_set;
  logic [10:0]     add_index;
  logic            add_replace;
  logic [15:0]     add_i;
  logic [15:0]     add_q;
  logic [3:0]      add_select_low;
  logic [3:0]      add_select_high;

  logic [63:0]     read_data;
  logic [63:0]     write_data;
  logic [63:0]     history_0;
  logic [63:0]     history_1;

  logic            match_write;
  logic            match_history_0;
  logic            match_history_1;
  logic [3:0]      issue_select;
  logic            issue_read;
  logic [2:0]      issue_ram;
  logic [7:0]      issue_word;
  logic [2:0]      add_ram;
  logic [7:0]      add_word;

  logic [31:0]     old_point;
  logic [31:0]     kept_point;
  logic [16:0]     sum_i;
  logic [16:0]     sum_q;
  logic [31:0]     new_point;

  logic [7:0]      read_hit;
  logic [7:0]      write_hit;
  logic [7:0]      write_direct;
  logic [7:0]      write_buffered;
  logic [7:0]      retire;
  logic [7:0]      buffer_valid;
  logic [7:0][7:0] buffer_word;

  function automatic logic [15:0] saturate(input logic [16:0] sum);
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  // issue compare
  assign match_write = read_valid && read_set == acc_set && read_index[10:1] == acc_index[10:1];
  assign match_history_0 = data_valid && data_set == acc_set && data_index[10:1] == acc_index[10:1];
  assign match_history_1 = add_valid && add_set == acc_set && add_index[10:1] == acc_index[10:1];

  always_comb begin
    issue_select = 4'b0000;
    if (match_write) begin
      issue_select[WRITE_STAGE] = 1'b1;
    end else if (match_history_0) begin
      issue_select[HISTORY_0] = 1'b1;
    end else if (match_history_1) begin
      issue_select[HISTORY_1] = 1'b1;
    end else begin
      issue_select[SRAM_READ] = 1'b1;
    end
  end

  assign issue_read = acc_valid && issue_select[SRAM_READ];
  assign issue_ram = {acc_set, acc_index[2:1]};
  assign issue_word = acc_index[10:3];

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= acc_valid;
      data_valid <= read_valid;
      add_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= acc_set;
    read_index <= acc_index;
    read_replace <= acc_replace;
    read_i <= acc_i;
    read_q <= acc_q;
    read_select <= issue_select;

    data_set <= read_set;
    data_index <= read_index;
    data_replace <= read_replace;
    data_i <= read_i;
    data_q <= read_q;
    data_select <= read_select;

    add_set <= data_set;
    add_index <= data_index;
    add_replace <= data_replace;
    add_i <= data_i;
    add_q <= data_q;
    add_select_low <= data_select & {4{~data_index[0]}};
    add_select_high <= data_select & {4{data_index[0]}};
  end

  // read data register
  always_ff @(posedge clk) begin
    if (data_valid && data_select[SRAM_READ]) begin
      read_data <= store_rdata;
    end
  end

  // add
  // The selects carry the half of the bin, so that the wide half multiplexer is not in
  // series with the source select ahead of the adder.
  assign old_point = ({32{add_select_low[WRITE_STAGE]}} & write_data[31:0])
                   | ({32{add_select_high[WRITE_STAGE]}} & write_data[63:32])
                   | ({32{add_select_low[HISTORY_0]}} & history_0[31:0])
                   | ({32{add_select_high[HISTORY_0]}} & history_0[63:32])
                   | ({32{add_select_low[HISTORY_1]}} & history_1[31:0])
                   | ({32{add_select_high[HISTORY_1]}} & history_1[63:32])
                   | ({32{add_select_low[SRAM_READ]}} & read_data[31:0])
                   | ({32{add_select_high[SRAM_READ]}} & read_data[63:32]);

  assign kept_point = ({32{add_select_low[WRITE_STAGE]}} & write_data[63:32])
                    | ({32{add_select_high[WRITE_STAGE]}} & write_data[31:0])
                    | ({32{add_select_low[HISTORY_0]}} & history_0[63:32])
                    | ({32{add_select_high[HISTORY_0]}} & history_0[31:0])
                    | ({32{add_select_low[HISTORY_1]}} & history_1[63:32])
                    | ({32{add_select_high[HISTORY_1]}} & history_1[31:0])
                    | ({32{add_select_low[SRAM_READ]}} & read_data[63:32])
                    | ({32{add_select_high[SRAM_READ]}} & read_data[31:0]);

  assign sum_i = {old_point[31], old_point[31:16]} + {add_i[15], add_i};
  assign sum_q = {old_point[15], old_point[15:0]} + {add_q[15], add_q};
  assign new_point = add_replace ? {add_i, add_q} : {saturate(sum_i), saturate(sum_q)};
  assign store_wdata = add_index[0] ? {new_point, kept_point} : {kept_point, new_point};

  // forwarding history
  always_ff @(posedge clk) begin
    if (add_valid) begin
      write_data <= store_wdata;
    end
    history_0 <= write_data;
    history_1 <= history_0;
  end

  // bank commands
  assign add_ram = {add_set, add_index[2:1]};
  assign add_word = add_index[10:3];

  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      read_hit[ram] = issue_read && issue_ram == 3'(ram);
      write_hit[ram] = add_valid && add_ram == 3'(ram);
    end
  end

  assign write_buffered = write_hit & read_hit;
  assign write_direct = write_hit & ~read_hit;
  assign retire = buffer_valid & ~read_hit & ~write_hit;

  assign store_ce = read_hit | write_hit | retire;
  assign store_we = write_direct | retire;
  assign store_load = write_hit;

  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      if (read_hit[ram]) begin
        store_addr[ram] = issue_word;
      end else if (write_direct[ram]) begin
        store_addr[ram] = add_word;
      end else begin
        store_addr[ram] = buffer_word[ram];
      end
    end
  end

  // write buffers
  // The buffered data stays in the bank's write-data input register in prb_store, which
  // the read that displaced the write does not use. A direct write to the bank therefore
  // ends the entry, and it must be a write of the same word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 8'h00;
    end else begin
      buffer_valid <= (buffer_valid | write_buffered) & ~retire & ~write_direct;
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 8; ram++) begin
      if (write_buffered[ram]) begin
        buffer_word[ram] <= add_word;
      end
    end
  end

  // interpolator interlock
  // The busy banks come from registers alone and cover every bank that the accumulator
  // can enable in this cycle, so rd_grant does not wait for the issue compare.
  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      store_busy[ram] = buffer_valid[ram] || write_hit[ram] || (acc_valid && issue_ram == 3'(ram));
    end
  end

  // A bank that is busy only with the add stage's write can serve an interpolator read of
  // that word from the forwarding history, which holds the written word two cycles later,
  // when the SRAM's read data would be selected.
  always_comb begin
    for (int ram = 0; ram < 8; ram++) begin
      store_forward[ram] = write_hit[ram] && !buffer_valid[ram] && !(acc_valid && issue_ram == 3'(ram));
    end
  end

  assign store_forward_word = add_word;
  assign store_forward_data = history_0;

  // The bins in the issue and add stages and the buffered writes need no entry, because
  // each of them keeps its bank busy in the same cycle.
  assign pend_valid = {data_valid, read_valid};
  assign pend_set = {data_set, read_set};
  assign pend_pair = {data_index[10:1], read_index[10:1]};

  // schedule checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int ram = 0; ram < 8; ram++) begin
        assert (!(store_ce[ram] && !store_busy[ram]))
          else $error("bank %0d is enabled but not marked busy", ram);
        assert (!(read_hit[ram] && store_we[ram]))
          else $error("bank %0d is read and written in one cycle", ram);
        assert (!(write_buffered[ram] && buffer_valid[ram] && buffer_word[ram] != add_word))
          else $error("write of word %0d waits while bank %0d buffers word %0d",
                      add_word, ram, buffer_word[ram]);
        assert (!(write_direct[ram] && buffer_valid[ram] && buffer_word[ram] != add_word))
          else $error("write of word %0d overwrites the buffered word %0d of bank %0d",
                      add_word, buffer_word[ram], ram);
        assert (!(read_hit[ram] && buffer_valid[ram] && buffer_word[ram] == issue_word))
          else $error("word %0d is read while bank %0d buffers a write of it",
                      issue_word, ram);
      end
    end
  end

endmodule
