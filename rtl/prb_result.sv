module prb_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_valid,
  input  logic [15:0] sum_i,
  input  logic [15:0] sum_q,
  input  logic        sum_first,
  input  logic        sum_last,
  input  logic [2:0]  sum_slot,
  input  logic        sum_tag,
  output logic        advance,

  output logic        point_valid,
  output logic [31:0] point_data,
  input  logic        point_ready,

  output logic        group_left
);

  logic        fits_i;
  logic        fits_q;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [31:0] point;

  // saturate to 12 bits
  assign fits_i = sum_i[15:11] == {5{sum_i[11]}};
  assign fits_q = sum_q[15:11] == {5{sum_q[11]}};
  assign out_i = fits_i ? sum_i[11:0] : {sum_i[15], {11{!sum_i[15]}}};
  assign out_q = fits_q ? sum_q[11:0] : {sum_q[15], {11{!sum_q[15]}}};

  assign point = {out_i, out_q, 1'b1, sum_first, sum_last, sum_slot, sum_tag, !(fits_i && fits_q)};

  // two-entry output buffer
  logic        out_load;
  logic        in_transfer;
  logic        skid_valid;
  logic [31:0] skid_data;

  assign out_load = !point_valid || point_ready;
  assign in_transfer = sum_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b0;
    end else if (out_load) begin
      point_valid <= skid_valid || in_transfer;
      skid_valid <= 1'b0;
      advance <= 1'b1;
    end else if (in_transfer) begin
      skid_valid <= 1'b1;
      advance <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && skid_valid) begin
      point_data <= skid_data;
    end else if (out_load && in_transfer) begin
      point_data <= point;
    end
  end

  always_ff @(posedge clk) begin
    if (in_transfer) begin
      skid_data <= point;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_left <= 1'b0;
    end else begin
      group_left <= point_valid && point_ready && point_data[5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && skid_valid) begin
      assert (!in_transfer) else $error("prb_result: point into a full skid register");
    end
  end

endmodule
