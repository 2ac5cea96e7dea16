// AHB-Lite slave response checker

module saltpan_ahb_checker (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  output int         violations
);

  logic started = 1'b0;
  logic idle_data_phase = 1'b0;
  logic error_first_cycle = 1'b0;
  int   edges_in_reset = 0;

  initial violations = 0;

  function automatic void violation(input string message);
    violations++;
    $error("AHB protocol: %s", message);
  endfunction

  // Count fabric reset edges
  always @(negedge hresetn) begin
    edges_in_reset = 0;
  end

  // Check every response edge once the fabric has left its first reset
  always @(posedge hclk) begin
    if (!hresetn) begin
      edges_in_reset++;
    end

    if (started) begin
      // Check for unknown outputs
      if (hresetn && $isunknown({hreadyout, hresp})) begin
        violation($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      end

      // Check the two-cycle ERROR shape
      if (error_first_cycle && !(hresp && hreadyout)) begin
        violation($sformatf("ERROR second cycle shows hresp %b hreadyout %b", hresp, hreadyout));
      end
      if (!error_first_cycle && hresp && hreadyout) begin
        violation("ERROR ends without its first cycle");
      end

      // Check the zero-wait OKAY of IDLE, BUSY and unselected transfers
      if (hresetn && idle_data_phase && !(hreadyout && !hresp)) begin
        violation($sformatf("IDLE data phase shows hreadyout %b hresp %b", hreadyout, hresp));
      end

      // Check the quiet bus while the fabric half is in reset
      if (!hresetn && edges_in_reset > 3 && !(hreadyout && !hresp)) begin
        violation($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
      end
    end

    if (hresetn) begin
      started <= 1'b1;
    end
    error_first_cycle <= hresp && !hreadyout;
    if (hready) begin
      idle_data_phase <= !(hsel && htrans[1]);
    end
  end

endmodule
