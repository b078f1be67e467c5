module nce_squash (
  input  logic signed [15:0] x,
  output logic        [11:0] p
);

  localparam logic [11:0] KNOT [33] = '{
    1, 2, 4, 6, 10, 17, 27, 45,
    74, 120, 194, 311, 488, 747, 1102, 1546,
    2048,
    2550, 2994, 3349, 3608, 3785, 3902, 3976,
    4022, 4051, 4069, 4079, 4086, 4090, 4092, 4094,
    4095
  };

  // outputs at the clamp limits (x = 2047 and x = -2047)
  localparam logic [11:0] HIGHEST = KNOT[31] + 12'((19'(KNOT[32] - KNOT[31]) * 19'd127) >> 7);
  localparam logic [11:0] LOWEST = KNOT[0] + 12'((19'(KNOT[1] - KNOT[0]) * 19'd1) >> 7);

  logic        [4:0]  index;
  logic        [6:0]  fraction;
  logic        [11:0] base;
  logic        [11:0] next;
  logic        [8:0]  slope;
  logic        [11:0] curve;

  // interpolation on the low 12 bits of x
  assign index = {~x[11], x[10:7]};
  assign fraction = x[6:0];
  assign base = KNOT[6'(index)];
  assign next = KNOT[6'(index) + 6'd1];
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
