module nce_history (
  input  logic       clk,
  input  logic       rst,
  input  logic       phase_a,
  input  logic       iss_valid,
  input  logic [1:0] iss_base,
  input  logic       iss_last,
  output logic [1:0] ctx1,
  output logic [3:0] ctx2,
  output logic [7:0] ctx4,
  output logic [1:0] prev,
  output logic [7:0] row8,
  output logic [7:0] chk8,
  output logic       bank12,
  output logic [7:0] row12,
  output logic [7:0] chk12,
  output logic       bank16,
  output logic [7:0] row16,
  output logic [7:0] chk16,
  output logic       bank20,
  output logic [7:0] row20,
  output logic [7:0] chk20
);

  localparam logic [16:0] SALT8  = 17'h0A5A5;
  localparam logic [16:0] SALT12 = 17'h13C3C;
  localparam logic [16:0] SALT16 = 17'h1E1E1;
  localparam logic [16:0] SALT20 = 17'h0B4D2;

  function automatic logic [16:0] rotate(input logic [16:0] value, input int amount);
    return (value << amount) | (value >> (17 - amount));
  endfunction

  function automatic logic [16:0] hash(input logic [50:0] bases, input logic [16:0] salt);
    return bases[16:0] ^ rotate(bases[33:17], 5) ^ rotate(bases[50:34], 11) ^ salt;
  endfunction

  logic [39:0] history;
  logic [39:0] recent;
  logic [16:0] hash8;
  logic [16:0] hash12;
  logic [16:0] hash16;
  logic [16:0] hash20;

  // base history, h[0] in bits 1:0
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
    end else if (phase_a && iss_valid) begin
      if (iss_last) begin
        history <= '0;
      end else begin
        history <= {history[37:0], iss_base};
      end
    end
  end

  // context hashes
  assign recent = rst ? '0 : history;
  assign hash8  = hash({35'd0, recent[15:0]}, SALT8);
  assign hash12 = hash({27'd0, recent[23:0]}, SALT12);
  assign hash16 = hash({19'd0, recent[31:0]}, SALT16);
  assign hash20 = hash({11'd0, recent[39:0]}, SALT20);

  // The indexes load in every reset cycle from an empty history, so one
  // gated edge of reset is enough to leave them ready for a block start.
  always_ff @(posedge clk) begin
    if (rst || !phase_a) begin
      ctx4   <= recent[7:0];
      row8   <= hash8[7:0];
      chk8   <= hash8[16:9];
      bank12 <= hash12[8];
      row12  <= hash12[7:0];
      chk12  <= hash12[16:9];
      bank16 <= hash16[8];
      row16  <= hash16[7:0];
      chk16  <= hash16[16:9];
      bank20 <= hash20[8];
      row20  <= hash20[7:0];
      chk20  <= hash20[16:9];
    end
  end

  assign ctx1 = ctx4[1:0];
  assign ctx2 = ctx4[3:0];
  assign prev = ctx4[1:0];

endmodule
