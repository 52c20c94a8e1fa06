module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter bit corrupt_mem_on_X_p = 1'b1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          mem[word] <= 'x;
        end
      end else if (we_in) begin
        // plain overwrite, where the kit's own model ORs the data into the word
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
