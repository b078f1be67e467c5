module nce_squash (
  input  logic signed [15:0] x,
  output logic        [11:0] p
);

  // curve knots, knot 32 as the default
  function automatic logic [11:0] knot(input logic [5:0] position);
    case (position)
      6'd0: knot = 12'd1;
      6'd1: knot = 12'd2;
      6'd2: knot = 12'd4;
      6'd3: knot = 12'd6;
      6'd4: knot = 12'd10;
      6'd5: knot = 12'd17;
      6'd6: knot = 12'd27;
      6'd7: knot = 12'd45;
      6'd8: knot = 12'd74;
      6'd9: knot = 12'd120;
      6'd10: knot = 12'd194;
      6'd11: knot = 12'd311;
      6'd12: knot = 12'd488;
      6'd13: knot = 12'd747;
      6'd14: knot = 12'd1102;
      6'd15: knot = 12'd1546;
      6'd16: knot = 12'd2048;
      6'd17: knot = 12'd2550;
      6'd18: knot = 12'd2994;
      6'd19: knot = 12'd3349;
      6'd20: knot = 12'd3608;
      6'd21: knot = 12'd3785;
      6'd22: knot = 12'd3902;
      6'd23: knot = 12'd3976;
      6'd24: knot = 12'd4022;
      6'd25: knot = 12'd4051;
      6'd26: knot = 12'd4069;
      6'd27: knot = 12'd4079;
      6'd28: knot = 12'd4086;
      6'd29: knot = 12'd4090;
      6'd30: knot = 12'd4092;
      6'd31: knot = 12'd4094;
      default: knot = 12'd4095;
    endcase
  endfunction

  // outputs at the clamp limits (x = 2047 and x = -2047)
  localparam logic [11:0] HIGHEST = knot(6'd31) + 12'((19'(knot(6'd32) - knot(6'd31)) * 19'd127) >> 7);
  localparam logic [11:0] LOWEST = knot(6'd0) + 12'((19'(knot(6'd1) - knot(6'd0)) * 19'd1) >> 7);

  logic        [4:0]  index;
  logic        [6:0]  fraction;
  logic        [11:0] base;
  logic        [11:0] next;
  logic        [8:0]  slope;
  logic        [11:0] curve;

  // interpolation on the low 12 bits of x
  assign index = {~x[11], x[10:7]};
  assign fraction = x[6:0];
  assign base = knot(6'(index));
  assign next = knot(6'(index) + 6'd1);
  assign slope = 9'(next - base);
  assign curve = 12'(({base, 7'd0} + 19'(slope) * 19'(fraction)) >> 7);

  // The clamp of x is applied after the lookup to keep the range compare off
  // the table path. The knots rise and each ramp stays below the next knot,
  // so p is always within 1..4095 and needs no output clamp.
  always_comb begin
    if (x > 16'sd2047) begin
      p = HIGHEST;
    end else if (x < -16'sd2047) begin
      p = LOWEST;
    end else begin
      p = curve;
    end
  end

endmodule
