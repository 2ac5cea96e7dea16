// AHB register file

module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        pending_valid,
  input  logic        pending_take,
  output logic [1:0]  pending_level,
  output logic [8:0]  pending_depth,
  output logic [15:0] pending_x_offset,
  output logic [19:0] pending_x_drift,
  output logic [15:0] pending_x_slope,
  output logic [15:0] pending_y_offset,
  output logic [19:0] pending_y_drift,
  output logic [15:0] pending_y_slope,
  output logic [15:0] pending_z_offset,
  output logic [19:0] pending_z_drift,
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [4:0]  table_index,
  output logic [26:0] table_write_data,
  input  logic [26:0] table_read_data,
  input  logic        section_active,
  input  logic        readout_busy,
  input  logic        section_done
);

  logic        fabric_clock;
  logic        fabric_rst_n;
  logic        request;
  logic [8:0]  request_address;
  logic        request_write;
  logic [26:0] request_data;
  logic        core_ready;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  // Clock the fabric half from clk while shifting
  clock_mux u_fabric_clock_mux (
    .clock_a(hclk),
    .clock_b(clk),
    .select(test_mode),
    .clock_out(fabric_clock)
  );

  // Synchronize the fabric reset
  reset_sync u_fabric_reset_sync (
    .clk(fabric_clock),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n_sync(fabric_rst_n)
  );

  // Fabric half
  ahb_regs_fabric u_fabric (
    .fabric_clock(fabric_clock),
    .hresetn(hresetn),
    .fabric_rst_n(fabric_rst_n),
    .core_rst_n(core_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata[26:0]),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .core_ready(core_ready),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data)
  );

  // Core half
  ahb_regs_core #(
    .LANES(LANES)
  ) u_core (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .core_ready(core_ready),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .pending_valid(pending_valid),
    .pending_take(pending_take),
    .pending_level(pending_level),
    .pending_depth(pending_depth),
    .pending_x_offset(pending_x_offset),
    .pending_x_drift(pending_x_drift),
    .pending_x_slope(pending_x_slope),
    .pending_y_offset(pending_y_offset),
    .pending_y_drift(pending_y_drift),
    .pending_y_slope(pending_y_slope),
    .pending_z_offset(pending_z_offset),
    .pending_z_drift(pending_z_drift),
    .table_write(table_write),
    .table_select(table_select),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .section_active(section_active),
    .readout_busy(readout_busy),
    .section_done(section_done)
  );

endmodule
