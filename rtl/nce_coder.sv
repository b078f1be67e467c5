module nce_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        dv,
  input  logic        bit_value,
  input  logic [11:0] p,
  input  logic        last,
  output logic        ov,
  output logic [63:0] obytes,
  output logic [3:0]  ocount,
  output logic        oend
);

  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] span;

  logic [31:0] partial [12];
  logic [31:0] level1 [8];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  logic        split_valid;
  logic        split_bit;
  logic        split_last;
  logic [31:0] split_sum;
  logic [31:0] split_carry;

  logic [31:0] middle_sum;
  logic [31:0] middle_carry;
  logic [31:0] rest_sum;
  logic [31:0] rest_carry;
  logic [31:0] product;
  logic [31:0] middle;
  logic [32:0] above_sum;
  logic [31:0] above;
  logic [32:0] remainder_sum;
  logic [31:0] remainder;
  logic [31:0] low_pick;
  logic [31:0] high_pick;
  logic [31:0] span_pick;
  logic [31:0] difference;
  logic [3:0]  equal;
  logic [2:0]  shift;
  logic [5:0]  shift_bits;
  logic [31:0] low_next;
  logic [31:0] high_next;
  logic [31:0] span_next;
  logic [31:0] flush_bytes;

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    return {carry, sum};
  endfunction

  // range product
  // span tracks high - low, so the product never waits for a subtraction.
  // the product leaves this cycle in carry-save form, and its final carry
  // propagation is merged into the bound adders of the next cycle
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      partial[i] = p[i] ? ({12'd0, span[31:12]} << i) : 32'd0;
    end
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = carry_save(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2*i+1], level2[2*i]} = carry_save(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = carry_save(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {product_carry, product_sum} = carry_save(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= dv;
    end
  end

  always_ff @(posedge clk) begin
    split_bit <= bit_value;
    split_last <= last;
    split_sum <= product_sum;
    split_carry <= product_carry;
  end

  // bound update
  // low + product + 1 is made as ({a, 1} + {b, 1}) >> 1 from the carry-save
  // pair, and span - product - 1 as span + ~sum + ~carry + 1
  assign {middle_carry, middle_sum} = carry_save(low, split_sum, split_carry);
  assign {rest_carry, rest_sum} = carry_save(span, ~split_sum, ~split_carry);
  assign product = split_sum + split_carry;
  assign middle = middle_sum + middle_carry;
  assign above_sum = {middle_sum, 1'b1} + {middle_carry, 1'b1};
  assign above = above_sum[32:1];
  assign remainder_sum = {rest_sum, 1'b1} + {rest_carry, 1'b1};
  assign remainder = remainder_sum[32:1];

  assign low_pick = split_bit ? low : above;
  assign high_pick = split_bit ? middle : high;
  assign span_pick = split_bit ? product : remainder;

  // leading equal bytes
  assign difference = low_pick ^ high_pick;
  assign equal[0] = difference[31:24] == 8'd0;
  assign equal[1] = equal[0] & (difference[23:16] == 8'd0);
  assign equal[2] = equal[1] & (difference[15:8] == 8'd0);
  assign equal[3] = equal[2] & (difference[7:0] == 8'd0);

  always_comb begin
    case (equal)
      4'b0001: shift = 3'd1;
      4'b0011: shift = 3'd2;
      4'b0111: shift = 3'd3;
      4'b1111: shift = 3'd4;
      default: shift = 3'd0;
    endcase
  end

  // normalization
  assign shift_bits = {shift, 3'b000};
  assign low_next = low_pick << shift_bits;
  assign high_next = ~(~high_pick << shift_bits);
  assign span_next = ~(~span_pick << shift_bits);

  // the shifted-out bytes equal the leading bytes of low, and the flush bytes
  // are the rest of low followed by zeros, so low_pick gives every byte
  assign flush_bytes = {low_pick[7:0], low_pick[15:8], low_pick[23:16], low_pick[31:24]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ov <= 1'b0;
      low <= 32'h0000_0000;
      high <= 32'hFFFF_FFFF;
      span <= 32'hFFFF_FFFF;
    end else begin
      ov <= split_valid;
      if (split_valid) begin
        if (split_last) begin
          low <= 32'h0000_0000;
          high <= 32'hFFFF_FFFF;
          span <= 32'hFFFF_FFFF;
        end else begin
          low <= low_next;
          high <= high_next;
          span <= span_next;
        end
      end
    end
  end

  // output bytes
  always_ff @(posedge clk) begin
    obytes[31:0] <= flush_bytes;
    ocount <= {1'b0, shift} + {1'b0, split_last, 2'b00};
    oend <= split_last;
  end

  assign obytes[63:32] = 32'd0;

endmodule
