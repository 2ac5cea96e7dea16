// Behavioural 256 x 128 SRAM

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input       [7:0]   addr_in;
  input               we_in;
  input       [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] memory [0:255];
  integer     i;

  // Write the whole word and read the old one
  // Read data is unknown after a cycle without ce_in, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1) begin
          memory[i] <= 128'bx;
        end
        rd_out <= 128'bx;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
