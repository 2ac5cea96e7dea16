// Recording 256 x 128 SRAM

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

  // Log every access with the instance path
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        $display("WRITE %m %0d %0.3f", addr_in, $realtime);
      end else begin
        $display("READ %m %0d %0.3f", addr_in, $realtime);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
