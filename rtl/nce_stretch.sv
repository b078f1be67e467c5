module nce_stretch (
  input  logic               clk,
  input  logic        [11:0] p,
  output logic signed [11:0] st
);

  // curve knots, knot 32 as the default
  function automatic logic signed [11:0] knot(input logic [5:0] position);
    case (position)
      6'd0: knot = -12'sd2047;
      6'd1: knot = -12'sd879;
      6'd2: knot = -12'sd693;
      6'd3: knot = -12'sd581;
      6'd4: knot = -12'sd498;
      6'd5: knot = -12'sd432;
      6'd6: knot = -12'sd375;
      6'd7: knot = -12'sd326;
      6'd8: knot = -12'sd281;
      6'd9: knot = -12'sd240;
      6'd10: knot = -12'sd202;
      6'd11: knot = -12'sd166;
      6'd12: knot = -12'sd131;
      6'd13: knot = -12'sd97;
      6'd14: knot = -12'sd64;
      6'd15: knot = -12'sd32;
      6'd16: knot = 12'sd0;
      6'd17: knot = 12'sd32;
      6'd18: knot = 12'sd64;
      6'd19: knot = 12'sd97;
      6'd20: knot = 12'sd131;
      6'd21: knot = 12'sd166;
      6'd22: knot = 12'sd202;
      6'd23: knot = 12'sd240;
      6'd24: knot = 12'sd281;
      6'd25: knot = 12'sd326;
      6'd26: knot = 12'sd375;
      6'd27: knot = 12'sd432;
      6'd28: knot = 12'sd498;
      6'd29: knot = 12'sd581;
      6'd30: knot = 12'sd693;
      6'd31: knot = 12'sd879;
      default: knot = 12'sd2047;
    endcase
  endfunction

  logic        [4:0]  index;
  logic        [6:0]  fraction;
  logic signed [11:0] base;
  logic signed [11:0] next;
  logic        [10:0] slope;
  logic        [10:0] rise;

  assign index = p[11:7];
  assign fraction = p[6:0];

  // knot pair and interpolation
  assign base = knot(6'(index));
  assign next = knot(6'(index) + 6'd1);
  assign slope = 11'(next - base);
  assign rise = 11'((18'(slope) * 18'(fraction)) >> 7);

  always_ff @(posedge clk) begin
    st <= base + signed'(12'(rise));
  end

endmodule
