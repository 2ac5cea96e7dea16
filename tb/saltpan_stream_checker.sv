// Voxel and pixel stream checker

module saltpan_stream_checker #(
  parameter int VOXEL_BITS = 64,
  parameter int PIXEL_BITS = 96
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  vox_valid,
  input  logic                  vox_ready,
  input  logic [VOXEL_BITS-1:0] vox_data,
  input  logic                  pix_valid,
  input  logic                  pix_ready,
  input  logic                  pix_last,
  input  logic [PIXEL_BITS-1:0] pix_data,
  output int                    violations
);

  logic                  started = 1'b0;
  logic                  reset_seen = 1'b0;
  logic                  pixel_held = 1'b0;
  logic                  pixel_held_last = 1'b0;
  logic [PIXEL_BITS-1:0] pixel_held_data = '0;
  logic                  voxel_held = 1'b0;
  logic [VOXEL_BITS-1:0] voxel_held_data = '0;

  initial violations = 0;

  function automatic void violation(input string message);
    violations++;
    $error("stream protocol: %s", message);
  endfunction

  // Check that the core reset forces both valid and ready low at once
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #0.001;
    if (vox_ready !== 1'b0 || pix_valid !== 1'b0) begin
      violation($sformatf("vox_ready %b pix_valid %b 1 ps after rst_n fell", vox_ready, pix_valid));
    end
  end

  always @(posedge clk) begin
    // Check outputs while the core is in reset
    if (!rst_n && (vox_ready !== 1'b0 || pix_valid !== 1'b0)) begin
      violation($sformatf("vox_ready %b pix_valid %b while rst_n is low", vox_ready, pix_valid));
    end

    if (rst_n && started) begin
      // Check for unknown control outputs
      if ($isunknown({vox_ready, pix_valid})) begin
        violation($sformatf("vox_ready %b pix_valid %b unknown", vox_ready, pix_valid));
      end
      if (pix_valid === 1'b1 && $isunknown({pix_last, pix_data})) begin
        violation("pix_last or pix_data unknown while pix_valid is high");
      end

      // Check that a pixel beat stays unchanged until it is taken
      if (pixel_held && !reset_seen) begin
        if (pix_valid !== 1'b1) begin
          violation("pix_valid fell before its beat was taken");
        end else if (pix_data !== pixel_held_data || pix_last !== pixel_held_last) begin
          violation("pix_data or pix_last changed before the beat was taken");
        end
      end

      // Check that the bench holds a voxel beat until it is taken
      if (voxel_held && !reset_seen) begin
        if (vox_valid !== 1'b1 || vox_data !== voxel_held_data) begin
          violation("voxel source dropped or changed a beat before it was taken");
        end
      end
    end

    if (rst_n) begin
      started <= 1'b1;
    end
    reset_seen = !rst_n;
    pixel_held <= rst_n && pix_valid === 1'b1 && pix_ready !== 1'b1;
    pixel_held_data <= pix_data;
    pixel_held_last <= pix_last;
    voxel_held <= rst_n && vox_valid === 1'b1 && vox_ready !== 1'b1;
    voxel_held_data <= vox_data;
  end

endmodule
