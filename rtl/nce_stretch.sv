module nce_stretch (
  input  logic               clk,
  input  logic        [11:0] p,
  output logic signed [11:0] st
);

  localparam logic signed [11:0] KNOT [33] = '{
    -2047, -879, -693, -581, -498, -432, -375, -326,
    -281, -240, -202, -166, -131, -97, -64, -32,
    0,
    32, 64, 97, 131, 166, 202, 240,
    281, 326, 375, 432, 498, 581, 693, 879,
    2047
  };

  logic        [4:0]  index;
  logic        [6:0]  fraction;
  logic signed [11:0] base;
  logic signed [11:0] next;
  logic        [10:0] slope;
  logic        [10:0] rise;

  assign index = p[11:7];
  assign fraction = p[6:0];

  // knot pair and interpolation
  assign base = KNOT[6'(index)];
  assign next = KNOT[6'(index) + 6'd1];
  assign slope = 11'(next - base);
  assign rise = 11'((18'(slope) * 18'(fraction)) >> 7);

  always_ff @(posedge clk) begin
    st <= base + signed'(12'(rise));
  end

endmodule
