// Accumulator write latency harness

module saltpan_latency_tb;

  parameter int LANES = 4;

  localparam int VOXEL_BITS = 16 * LANES;
  localparam int PIXEL_BITS = 24 * LANES;
  localparam real PERIOD_NS = 0.667;
  localparam real FIRST_EDGE_NS = 0.25;
  localparam int SECTIONS = 5;

  logic                  clk = 1'b0;
  logic                  hclk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  hresetn = 1'b0;
  logic                  vox_valid = 1'b0;
  logic [VOXEL_BITS-1:0] vox_data = '0;
  wire                   vox_ready;
  wire                   pix_valid;
  logic                  pix_ready = 1'b1;
  wire                   pix_last;
  wire [PIXEL_BITS-1:0]  pix_data;
  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'd0;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'd2;
  logic [31:0]           ahb_hwdata = '0;
  wire                   ahb_hreadyout;
  wire [31:0]            ahb_hrdata;
  wire                   ahb_hresp;
  wire [15:0]            scan_out;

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
    #(FIRST_EDGE_NS);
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

  // Sections: level, depth
  int          levels [SECTIONS] = '{0, 1, 2, 3, 3};
  int          depths [SECTIONS] = '{3, 4, 5, 6, 3};
  int          errors = 0;
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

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
    if (ahb_hresp !== 1'b0 || waits >= 200) begin
      errors++;
      $display("LATENCY ERROR transfer to %h ends with hresp %b", address, ahb_hresp);
    end
  endtask

  task automatic wait_not_pending();
    for (int tries = 0; tries < 10000; tries++) begin
      ahb_transfer(12'h008, 1'b0, 32'd0);
      if (ahb_hrdata[0] == 1'b0) begin
        return;
      end
    end
    errors++;
    $display("LATENCY ERROR set never taken");
  endtask

  // Voxel source with random gaps
  int section_index = 0;
  int beat_index = 0;
  int section_beats = 0;
  int gap_percent = 30;

  always @(posedge clk) begin : voxel_source
    bit present;
    if (vox_valid && vox_ready) begin
      $display("BEAT %0d %0d %0.3f", section_index, beat_index, $realtime);
      beat_index++;
      if (beat_index == section_beats) begin
        section_index++;
        beat_index = 0;
        if (section_index < SECTIONS) begin
          section_beats = depths[section_index] * (64 >> levels[section_index]) * (64 >> levels[section_index]) / LANES;
        end
      end
    end
    if (vox_valid && !vox_ready) begin
      present = 1'b1;
    end else begin
      present = section_index < SECTIONS && section_beats > 0 && next_random() % 100 >= gap_percent;
    end
    vox_valid <= present;
    if (present && !(vox_valid && !vox_ready)) begin
      for (int j = 0; j < LANES; j++) begin
        vox_data[16*j +: 16] <= 16'(next_random());
      end
    end
  end

  // Pixel sink with random stalls
  int pixel_beats = 0;

  always @(posedge clk) begin : pixel_sink
    if (pix_valid && pix_ready) begin
      pixel_beats++;
    end
    pix_ready <= next_random() % 100 >= 20;
  end

  initial begin : main
    int expected_pixels;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ 32'(seed);
    $display("CLOCK %0.3f %0.3f LANES %0d", FIRST_EDGE_NS, PERIOD_NS, LANES);
    #5.1;
    hresetn = 1'b1;
    #3.7;
    rst_n = 1'b1;
    $display("RELEASE %0.3f", $realtime);
    #30.0;

    // Load flat tables
    for (int e = 0; e < 96; e++) begin
      ahb_transfer(12'h400 + 12'(4 * e), 1'b1, {9'd64, 9'd128, 9'd64});
    end

    // Commit each section once the set before it is taken
    expected_pixels = 0;
    for (int k = 0; k < SECTIONS; k++) begin
      ahb_transfer(12'h010, 1'b1, 32'(levels[k]));
      ahb_transfer(12'h014, 1'b1, 32'(depths[k]));
      wait_not_pending();
      ahb_transfer(12'h004, 1'b1, 32'h1);
      $display("SECTION %0d %0d %0d", k, levels[k], depths[k]);
      if (k == 0) begin
        section_beats = depths[0] * 64 * 64 / LANES;
      end
      expected_pixels += (64 >> levels[k]) * (64 >> levels[k]) / LANES;
    end

    // Wait for every readout
    for (int cycles = 0; cycles < 200000 && pixel_beats < expected_pixels; cycles++) begin
      @(posedge clk);
    end
    if (pixel_beats != expected_pixels) begin
      errors++;
      $display("LATENCY ERROR %0d of %0d pixel beats", pixel_beats, expected_pixels);
    end
    $display("DONE errors %0d", errors);
    $finish;
  end

endmodule
