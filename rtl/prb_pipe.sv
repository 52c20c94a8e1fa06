module prb_pipe #(
  parameter int WIDTH = 32,
  parameter bit SKID  = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic out_load;
  logic in_transfer;

  assign out_load = !out_valid || out_ready;

  if (SKID) begin : g_skid
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             ready_q;

    assign in_ready = ready_q;
    assign in_transfer = in_valid && ready_q;

    // ready_q is the registered copy of !skid_valid, held low in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready_q <= 1'b0;
      end else if (out_load) begin
        out_valid <= skid_valid || in_transfer;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
      end else if (in_transfer) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (out_load && skid_valid) begin
        out_data <= skid_data;
      end else if (out_load && in_transfer) begin
        out_data <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (in_transfer) begin
        skid_data <= in_data;
      end
    end

    always @(posedge clk) begin
      if (rst_n && skid_valid) begin
        assert (!in_transfer) else $error("prb_pipe: transfer into a full skid register");
      end
    end
  end else begin : g_plain
    // ready passes straight through, so use this only where out_ready comes from a flop
    assign in_ready = out_load;
    assign in_transfer = in_valid && out_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (out_load) begin
        out_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_transfer) begin
        out_data <= in_data;
      end
    end
  end

endmodule
