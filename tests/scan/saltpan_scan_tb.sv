// Scan shift harness

`timescale 1ns/1ps

module saltpan_scan_tb;

  // CHAINS, MARGIN, CHAIN_LENGTH and CHAIN_INVERTS come from the netlist trace
  `include "chains.svh"

  localparam int PERIOD_NS = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        pix_last;
  logic        pix_valid;
  logic [95:0] pix_data;
  logic        vox_ready;

  saltpan_vrc dut (
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .clk(clk),
    .hclk(hclk),
    .hresetn(hresetn),
    .pix_last(pix_last),
    .pix_ready(1'b0),
    .pix_valid(pix_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .vox_ready(vox_ready),
    .vox_valid(1'b0),
    .ahb_haddr(12'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hsize(3'd0),
    .ahb_htrans(2'd0),
    .ahb_hwdata(32'd0),
    .pix_data(pix_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vox_data(64'd0)
  );

  // Run the shift clock on clk alone
  // hclk stays low, so the fabric flops shift only if the test clock mux hands them clk.
  always #(PERIOD_NS / 2) clk = ~clk;

  int longest;
  int cycles;
  bit sent [CHAINS][];
  bit seen [CHAINS][];
  int unsigned lfsr [CHAINS];

  // Step a 32-bit Galois LFSR
  function automatic int unsigned step(input int unsigned value);
    return (value >> 1) ^ ((value & 1) ? 32'hA300_0001 : 32'h0);
  endfunction

  // Find the shift delay of a chain by matching what it sent and saw
  function automatic int delay_of(input int k, input bit inverts, input int first, input int last);
    for (int d = first; d <= last; d++) begin
      bit match = 1'b1;
      for (int t = 0; t < CHAIN_LENGTH[k] + MARGIN; t++) begin
        if (t + d >= cycles || seen[k][t + d] != (sent[k][t] ^ inverts)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return d;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int failures;
    int measured;
    int other;
    string polarity;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Size the run for the longest chain
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = (CHAIN_LENGTH[k] > longest) ? CHAIN_LENGTH[k] : longest;
    end
    cycles = 2 * longest + MARGIN + 2;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      seen[k] = new[cycles];
      lfsr[k] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (k * 32'h0101_0101);
      if (lfsr[k] == 0) begin
        lfsr[k] = 1;
      end
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0d ns, seed %0d",
      CHAINS, longest, cycles, PERIOD_NS, seed);

    // Shift: sample scan_out and drive scan_in at each falling edge
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        lfsr[k] = step(lfsr[k]);
        sent[k][t] = lfsr[k][0];
        scan_in[k] = sent[k][t];
      end
      if (t % 500 == 0) begin
        $display("scan: cycle %0d of %0d", t, cycles);
      end
      @(negedge clk);
    end

    // Check each chain's delay and polarity
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measured = delay_of(k, CHAIN_INVERTS[k], 1, longest + 2);
      other = delay_of(k, !CHAIN_INVERTS[k], 1, longest + 2);
      polarity = CHAIN_INVERTS[k] ? "inverting" : "non-inverting";
      if (measured == CHAIN_LENGTH[k] && other < 0) begin
        $display("scan: chain %2d ok, %0d flops, %s", k, measured, polarity);
      end else begin
        $display("scan: chain %2d FAIL, expected %0d flops %s, measured %0d, with the other polarity %0d",
          k, CHAIN_LENGTH[k], polarity, measured, other);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd1_000_000_000);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
