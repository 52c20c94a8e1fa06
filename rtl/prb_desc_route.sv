module prb_desc_route (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  output logic [7:0]   desc_space,

  output logic [7:0]   channel_desc_valid,
  output logic [511:0] channel_desc_data,
  input  logic [7:0]   channel_desc_ready,
  input  logic [7:0]   channel_desc_free,

  output logic [15:0]  dropped
);

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_MODEM = 2'b10;

  // Bits 40:0 are reserved in both kinds of beat, so the spine carries only
  // bits 63:41 and the partitions see zero below them.
  localparam int FIELD_LOW = 41;
  localparam int FIELD_WIDTH = 64 - FIELD_LOW;

  logic [7:0]             channel_up;
  logic                   link_up;
  logic                   port_ready;
  logic [7:0]             space;

  logic                   beat_valid;
  logic [63:FIELD_LOW]    beat_data;
  logic                   beat_ready;
  logic                   beat_header;
  logic                   beat_modem;
  logic                   beat_routed;
  logic [2:0]             beat_channel;
  logic                   beat_transfer;

  logic                   open;
  logic [2:0]             current;

  logic [7:0]             route_select;
  logic                   route_ready;
  logic [7:0]             route_valid;
  logic [63:FIELD_LOW]    route_data;
  logic [7:0]             channel_ready;

  logic [7:0]             free_near;
  logic [7:0]             free_far;
  logic signed [2:0]      space_count [8];

  // partitions out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_up <= '0;
      link_up <= 1'b0;
    end else begin
      channel_up <= channel_up | channel_desc_ready;
      link_up <= &channel_up;
    end
  end

  // port register, held in reset until every partition has raised desc_ready
  // The port reset comes straight from its synchronizer and also masks the
  // readies, so that they fall as soon as rst_n does.
  prb_pipe #(
    .WIDTH (FIELD_WIDTH)
  ) u_port (
    .clk       (clk),
    .rst_n     (port_rst_n && link_up),
    .in_valid  (desc_valid),
    .in_data   (desc_data[63:FIELD_LOW]),
    .in_ready  (port_ready),
    .out_valid (beat_valid),
    .out_data  (beat_data),
    .out_ready (beat_ready)
  );

  assign desc_ready = port_ready && port_rst_n;
  assign desc_space = space & {8{port_rst_n}};

  // route decision
  assign beat_header = beat_data[63:62] == KIND_HEADER;
  assign beat_modem = beat_data[63:62] == KIND_MODEM;
  assign beat_routed = beat_header || (beat_modem && open);
  assign beat_channel = beat_header ? beat_data[61:59] : current;
  assign beat_ready = !beat_routed || route_ready;
  assign beat_transfer = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      current <= '0;
    end else if (beat_transfer && beat_header) begin
      open <= 1'b1;
      current <= beat_data[61:59];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (beat_transfer && !beat_routed) begin
      dropped <= dropped + 16'd1;
    end
  end

  // distribution register
  // One valid bit for each partition and shared data, in the middle of the
  // spine. It is plain, because the ready of every partition's slice is a flop.
  for (genvar i = 0; i < 8; i++) begin : g_select
    assign route_select[i] = beat_valid && beat_routed && beat_channel == i;
  end

  assign route_ready = !(|route_valid) || |(route_valid & channel_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= '0;
    end else if (route_ready) begin
      route_valid <= route_select;
    end
  end

  always_ff @(posedge clk) begin
    if (route_ready && |route_select) begin
      route_data <= beat_data;
    end
  end

  // partition slices, each beside its partition's pins
  for (genvar i = 0; i < 8; i++) begin : g_channel
    logic [63:FIELD_LOW] channel_data;

    prb_pipe #(
      .WIDTH (FIELD_WIDTH)
    ) u_channel (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (route_valid[i]),
      .in_data   (route_data),
      .in_ready  (channel_ready[i]),
      .out_valid (channel_desc_valid[i]),
      .out_data  (channel_data),
      .out_ready (channel_desc_ready[i])
    );

    assign channel_desc_data[64*i +: 64] = {channel_data, {FIELD_LOW{1'b0}}};
  end

  // queue space
  // desc_free is taken beside the partition and registered once more on its
  // way along the spine to the north edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_near <= '0;
      free_far <= '0;
    end else begin
      free_near <= channel_desc_free;
      free_far <= free_near;
    end
  end

  // A header offered without queue space drives the count below zero, and the
  // space comes back only after the extra entry has been released as well.
  for (genvar i = 0; i < 8; i++) begin : g_space
    logic              header_taken;
    logic signed [2:0] count_kept;
    logic signed [2:0] count_taken;

    // the header decode comes late from the port, so it only selects
    assign header_taken = desc_valid && desc_ready && desc_data[63:62] == KIND_HEADER && desc_data[61:59] == i;
    assign count_kept = space_count[i] + $signed({2'b00, free_far[i]});
    assign count_taken = count_kept - 3'sd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        space_count[i] <= 3'sd3;
        space[i] <= 1'b0;
      end else begin
        space_count[i] <= header_taken ? count_taken : count_kept;
        space[i] <= link_up && (header_taken ? count_taken > 3'sd0 : count_kept > 3'sd0);
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(free_far[i] && !header_taken && space_count[i] == 3'sd3)) else $error("prb_desc_route: queue entry released beyond three");
      end
    end
  end

endmodule
