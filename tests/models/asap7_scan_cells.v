// Kit flop models for netlist simulation

// Scan flop with an inverting output
module scan_flop_model (QN, D, SE, SI, CLK);
  output QN;
  input  D;
  input  SE;
  input  SI;
  input  CLK;

  reg state_n;

  always @(posedge CLK) begin
    state_n <= ~(SE ? SI : D);
  end

  assign QN = state_n;
endmodule

// Flop with asynchronous reset and set and an inverting output
// When both are low, QN is low, as the kit's Liberty gives it.
module reset_flop_model (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D;
  input  RESETN;
  input  SETN;
  input  CLK;

  reg state_n;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state_n <= 1'b0;
    end else if (!RESETN) begin
      state_n <= 1'b1;
    end else begin
      state_n <= ~D;
    end
  end

  assign QN = state_n;
endmodule

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx1_ASAP7_75t_SL (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_SL (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_SL (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_SL (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input  D, CLK;
  scan_flop_model u_flop (.QN(QN), .D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK));
endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reset_flop_model u_flop (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reset_flop_model u_flop (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
endmodule
