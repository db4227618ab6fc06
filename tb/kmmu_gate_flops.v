// ============================================================================
// kmmu_gate_flops.v    Kit flops with a clock-to-output delay
// ============================================================================

// The kit's models switch in zero time, and a clock that passes an ICG or a
// clock buffer arrives some delta cycles after the flop that feeds its D or
// SI has already changed. Netlist runs therefore rename every flop to the
// wrapper of its function below, which adds 100 ps at the output.

`timescale 1ns/10ps

// ============================================================================
// Scan flops
// ============================================================================

module delayed_SDFHx1 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_SDFHx2 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_SDFHx3 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_SDFHx4 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

// ============================================================================
// Plain flops
// ============================================================================

module delayed_DFFHQNx1 (output QN, input D, input CLK);
  wire cell_qn;
  DFFHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_DFFHQNx2 (output QN, input D, input CLK);
  wire cell_qn;
  DFFHQNx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_DFFHQNx3 (output QN, input D, input CLK);
  wire cell_qn;
  DFFHQNx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module delayed_DFFASRHQNx1 (output QN, input D, input RESETN, input SETN, input CLK);
  wire cell_qn;
  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule
