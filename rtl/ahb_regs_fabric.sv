// AHB register file, fabric half

module ahb_regs_fabric (
  input  logic        fabric_clock,
  input  logic        hresetn,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [26:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        request,
  output logic [8:0]  request_address,
  output logic        request_write,
  output logic [26:0] request_data,
  input  logic        core_ready,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  logic ready_sync;
  logic ready_live;
  logic acknowledge_sync;
  logic address_known;
  logic read_only;
  logic transfer_start;
  logic transfer_bad;
  logic fabric_live;
  logic accept;
  logic answered;
  logic busy;
  logic error_first;
  logic error_second;

  // Synchronize the core ready level and the acknowledge
  // The core reset clears the ready chain at once, so that a reset of any width reaches the fabric,
  // and releases it after the core has dropped its ready level.
  sync_2ff u_ready_sync (
    .clk(fabric_clock),
    .rst_n(core_rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // Retime the ready level for the access decisions
  // ready_sync falls between hclk edges, so only the request flop reads it, and every decision
  // reads this copy, which changes at edges only. The raw fabric reset clears it and the
  // acknowledge chain, so that both show the core within two edges of its release.
  sync_2ff u_ready_live (
    .clk(fabric_clock),
    .rst_n(hresetn),
    .d(ready_sync),
    .q(ready_live)
  );

  sync_2ff u_acknowledge_sync (
    .clk(fabric_clock),
    .rst_n(hresetn),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Decode the address phase
  always_comb begin
    address_known = 1'b0;
    read_only = 1'b0;
    case (ahb_haddr[11:2])
      10'h000,
      10'h002: begin
        address_known = 1'b1;
        read_only = 1'b1;
      end
      10'h001,
      10'h004,
      10'h005,
      10'h008,
      10'h009,
      10'h00a,
      10'h00c,
      10'h00d,
      10'h00e,
      10'h010,
      10'h011: address_known = 1'b1;
      default: address_known = (ahb_haddr[11:10] == 2'b01) && (ahb_haddr[9:7] <= 3'b010);
    endcase
  end

  // Qualify the transfer
  assign transfer_start = ahb_hsel & ahb_hready & (ahb_htrans inside {2'b10, 2'b11});
  assign transfer_bad = !address_known | (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | (ahb_hwrite & read_only);
  assign fabric_live = fabric_rst_n & ready_live;
  assign accept = transfer_start & !transfer_bad & fabric_live;
  assign answered = busy & request & acknowledge_sync;

  // Track the access and its four-phase request
  always_ff @(posedge fabric_clock) begin
    if (!fabric_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
    end else begin
      busy <= accept | (busy & !answered & ready_live);
      request <= busy & ready_sync & ready_live & !acknowledge_sync;
    end
  end

  // Hold the request words while they cross
  always_ff @(posedge fabric_clock) begin
    if (accept) begin
      request_address <= ahb_haddr[10:2];
      request_write <= ahb_hwrite;
    end
    if (busy & !request) begin
      request_data <= ahb_hwdata;
    end
  end

  // Answer refusals and aborts with a two-cycle error
  // These flops have no reset, because they must also answer an access that arrives while the fabric half is in reset.
  always_ff @(posedge fabric_clock) begin
    error_first <= (transfer_start & (transfer_bad | !fabric_live)) | (busy & !fabric_live) | (answered & fabric_live & response_error);
    error_second <= error_first;
  end

  // Take the read data once the acknowledge has crossed
  always_ff @(posedge fabric_clock) begin
    ahb_hrdata <= (answered & fabric_live) ? response_data : 32'd0;
  end

  // Drive the response
  assign ahb_hreadyout = !busy & !error_first;
  assign ahb_hresp = error_first | error_second;

endmodule
