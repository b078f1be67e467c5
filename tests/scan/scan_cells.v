`timescale 1ns/1ps

// scan flops and lockup latches with a clock-to-output delay
// without it a flop clocked through more buffers than the flop ahead of it captures that flop's new value on the same edge
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D);
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.02 D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.02 D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D) if (!CLK) Q <= #0.02 D;
endmodule
