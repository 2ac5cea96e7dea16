// Wait states of the AHB crossing

`timescale 1ns/1ps

module saltpan_wait_tb;

  real period_ns;
  real offset_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  int fewest = 1000;
  int most = 0;
  int transfers = 0;
  int errors = 0;

  // Core reset synchronizer and the AHB register file
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_n_sync(core_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout),
    .ahb_hrdata(hrdata),
    .ahb_hresp(hresp),
    .pending_valid(),
    .pending_take(1'b0),
    .pending_level(),
    .pending_depth(),
    .pending_x_offset(),
    .pending_x_drift(),
    .pending_x_slope(),
    .pending_y_offset(),
    .pending_y_drift(),
    .pending_y_slope(),
    .pending_z_offset(),
    .pending_z_drift(),
    .table_write(),
    .table_select(),
    .table_index(),
    .table_write_data(),
    .table_read_data(27'd0),
    .section_active(1'b0),
    .readout_busy(1'b0),
    .section_done(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns");
    end
    if (!$value$plusargs("offset_ns=%f", offset_ns)) begin
      offset_ns = 0.0;
    end
    #(offset_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #1.25 hclk = ~hclk;

  // Run bursts of one to four table accesses back to back
  // Each next address phase is driven in the last data-phase cycle of the one before.
  task automatic burst(input int count);
    int waits;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h400 + 12'(4 * $urandom_range(0, 31));
    hwrite = 1'($urandom_range(0, 1));
    @(posedge hclk);
    for (int index = 0; index < count; index++) begin
      #0.1;
      hwdata = $urandom;
      if (index == count - 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end else begin
        haddr = 12'h400 + 12'(4 * $urandom_range(0, 31));
        hwrite = 1'($urandom_range(0, 1));
      end
      waits = 0;
      do begin
        @(posedge hclk);
        if (!hreadyout) begin
          waits++;
        end
      end while (!hreadyout && waits < 100);
      if (hresp) begin
        errors++;
      end
      fewest = (waits < fewest) ? waits : fewest;
      most = (waits > most) ? waits : most;
      transfers++;
    end
  endtask

  // Measure
  initial begin
    #20 rst_n = 1'b1;
    hresetn = 1'b1;
    #50;
    for (int index = 0; index < 400; index++) begin
      burst(1 + index % 4);
      repeat (index % 3) @(posedge hclk);
      #($urandom_range(0, 997) / 1000.0);
    end
    $display("WAIT STATES period %0.3f offset %0.3f fewest %0d most %0d transfers %0d errors %0d",
      period_ns, offset_ns, fewest, most, transfers, errors);
    $finish;
  end

endmodule
