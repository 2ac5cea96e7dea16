// Unknown control output check

module saltpan_xcheck_tb;

  localparam int LANES = 4;

  logic            clk = 1'b0;
  logic            hclk = 1'b0;
  logic            rst_n;
  logic            hresetn;
  logic            vox_valid = 1'b0;
  logic [63:0]     vox_data = '0;
  wire             vox_ready;
  wire             pix_valid;
  logic            pix_ready = 1'b0;
  wire             pix_last;
  wire [95:0]      pix_data;
  logic            ahb_hsel = 1'b0;
  logic [11:0]     ahb_haddr = '0;
  logic [1:0]      ahb_htrans = 2'd0;
  logic            ahb_hwrite = 1'b0;
  logic [2:0]      ahb_hsize = 3'd2;
  logic [31:0]     ahb_hwdata = '0;
  wire             ahb_hreadyout;
  wire [31:0]      ahb_hrdata;
  wire             ahb_hresp;
  wire [15:0]      scan_out;

  saltpan_vrc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_data      (vox_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_last      (pix_last),
    .pix_data      (pix_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin : core_clock
    #0.25;
    forever begin
      clk = 1'b1;
      #0.334;
      clk = 1'b0;
      #0.333;
    end
  end

  initial begin : fabric_clock
    #0.917;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // Check the control outputs at every edge once both resets have ended
  bit released = 1'b0;
  int unknowns = 0;
  int samples = 0;

  function automatic void check_outputs(input string clock_name);
    logic [20:0] controls;
    controls = {vox_ready, pix_valid, pix_last, ahb_hreadyout, ahb_hresp, scan_out};
    samples++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XCHECK unknown at %0.3f ns (%s): vox_ready %b pix_valid %b pix_last %b hreadyout %b hresp %b scan_out %b",
                 $realtime, clock_name, vox_ready, pix_valid, pix_last, ahb_hreadyout, ahb_hresp, scan_out);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (released) begin
      check_outputs("clk");
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      check_outputs("hclk");
    end
  end

  // Single AHB transfer, inputs changed 100 ps after an edge
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    int waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(posedge hclk);
    end
  endtask

  // Voxel source and pixel sink
  int beats = 0;

  always @(posedge clk) begin : streams
    if (vox_valid === 1'b1 && vox_ready === 1'b1) begin
      beats++;
    end
    vox_valid <= beats < 48 && released;
    vox_data <= {4{16'(beats * 16'h3A7)}};
    pix_ready <= !pix_ready;
  end

  initial begin : main
    bit skip_resets;

    // A run without resets shows what the check reports
    skip_resets = $test$plusargs("skip_resets");
    rst_n = skip_resets;
    hresetn = skip_resets;
    #20.3;
    hresetn = 1'b1;
    #4.9;
    rst_n = 1'b1;
    released = 1'b1;
    $display("XCHECK resets released at %0.3f ns", $realtime);

    // Load tables and commit one level-3 section
    #40.0;
    ahb_transfer(12'h000, 1'b0, 32'd0);
    ahb_transfer(12'h00C, 1'b1, 32'd1);
    for (int e = 0; e < 96; e++) begin
      ahb_transfer(12'h400 + 12'(4 * e), 1'b1, {9'd64, 9'd128, 9'd64});
    end
    ahb_transfer(12'h010, 1'b1, 32'd3);
    ahb_transfer(12'h014, 1'b1, 32'd3);
    ahb_transfer(12'h004, 1'b1, 32'd1);
    $display("XCHECK section committed at %0.3f ns", $realtime);

    // Let the section and its readout run
    repeat (400) @(posedge clk);
    ahb_transfer(12'h008, 1'b0, 32'd0);
    $display("XCHECK %0d voxel beats, %0d samples, %0d unknown", beats, samples, unknowns);
    if (unknowns == 0 && samples > 0 && beats == 48) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
