module nce_mixer #(
  parameter int MODELS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   dv,
  input  logic [MODELS*12-1:0]   st,
  input  logic [3:0]             set,
  input  logic                   bit_value,
  input  logic [7:0]             lr,
  input  logic                   first,
  output logic [11:0]            p,
  output logic                   pv
);

  localparam int SETS = 12;
  localparam logic signed [15:0] WEIGHT_INITIAL = 16'sd4096;
  // wide enough for the dot product of up to eight models
  localparam int DOT_WIDTH = 30;
  localparam int TERMS = 7 * MODELS;
  localparam int EARLY_LEVELS = 7;
  localparam int PARTIALS = remaining(TERMS, EARLY_LEVELS);

  logic signed [15:0] weight [SETS][MODELS];
  logic               reload;

  logic        [3:1]  valid_pipe;
  logic        [5:1]  update_pipe;
  logic        [3:0]  set_pipe [1:4];
  logic               bit_pipe [1:4];
  logic        [7:0]  rate_pipe [1:4];
  logic signed [11:0] st_pipe [1:4][MODELS];
  logic        [2:0]  product_code [MODELS][6];
  logic        [2:0]  update_code [MODELS][6];

  logic signed [15:0] weight_read [MODELS];
  logic signed [15:0] weight_factor [MODELS];
  logic [DOT_WIDTH-1:0] tree [EARLY_LEVELS+1][TERMS];
  logic [DOT_WIDTH-1:0] partial [PARTIALS];
  logic [DOT_WIDTH-1:0] dot;
  logic signed [15:0] logit;
  logic        [11:0] probability;
  logic signed [21:0] error_rate;
  logic signed [14:0] error_shifted;
  logic signed [11:0] error_scaled;
  logic        [23:0] correction [MODELS];
  logic signed [12:0] delta [MODELS];
  logic        [SETS-1:0] read_select;
  logic        [SETS-1:0] write_select;
  logic signed [15:0] weight_current [MODELS];
  logic signed [15:0] weight_base [MODELS];
  logic signed [16:0] weight_sum [MODELS];
  logic signed [15:0] weight_next [MODELS];

  // rows left after a number of carry-save levels
  function automatic int remaining(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // radix-4 booth digit of st as {negative, double, single}
  function automatic logic [2:0] booth_code(input logic signed [11:0] multiplier, input int k);
    logic [2:0] bits;
    bits = {multiplier[2*k+1], multiplier[2*k], (k == 0) ? 1'b0 : multiplier[2*k-1]};
    return {bits[2], bits == 3'b011 || bits == 3'b100, bits[1] ^ bits[0]};
  endfunction

  // booth partial product, less the +1 of a negative digit
  function automatic logic [DOT_WIDTH-1:0] booth_term(input logic signed [15:0] multiplicand, input logic [2:0] code);
    logic signed [16:0] magnitude;
    magnitude = '0;
    if (code[0]) begin
      magnitude = 17'(multiplicand);
    end
    if (code[1]) begin
      magnitude = 17'(multiplicand) <<< 1;
    end
    if (code[2]) begin
      magnitude = ~magnitude;
    end
    return DOT_WIDTH'(magnitude);
  endfunction

  // valid and update tags
  // A block start cancels the updates of every decision in flight, so the
  // old block never writes into the weights that were just reloaded.
  assign reload = rst || (dv && first);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      pv <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:1], dv};
      pv <= valid_pipe[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_pipe <= '0;
    end else if (dv && first) begin
      update_pipe <= 5'b00001;
    end else begin
      update_pipe <= {update_pipe[4:1], dv};
    end
  end

  // decision side band
  always_ff @(posedge clk) begin
    set_pipe[1] <= set;
    bit_pipe[1] <= bit_value;
    rate_pipe[1] <= lr;
    for (int k = 2; k <= 4; k++) begin
      set_pipe[k] <= set_pipe[k-1];
      bit_pipe[k] <= bit_pipe[k-1];
      rate_pipe[k] <= rate_pipe[k-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      st_pipe[1][i] <= st[12*i +: 12];
      for (int k = 2; k <= 4; k++) begin
        st_pipe[k][i] <= st_pipe[k-1][i];
      end
    end
  end

  // stage 0: set select
  // Sets 12 to 15 never occur and read as sets 8 to 11.
  always_comb begin
    for (int i = 0; i < MODELS; i++) begin
      if (first) begin
        weight_read[i] = WEIGHT_INITIAL;
      end else if (set[3]) begin
        weight_read[i] = weight[{2'b10, set[1:0]}][i];
      end else begin
        weight_read[i] = weight[{1'b0, set[2:0]}][i];
      end
    end
  end

  // The booth digits of st are formed here and in stage 4, a stage ahead of
  // their multipliers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      weight_factor[i] <= weight_read[i];
      for (int k = 0; k < 6; k++) begin
        product_code[i][k] <= booth_code(st[12*i +: 12], k);
      end
    end
  end

  // stage 1: booth terms and carry-save levels
  // Each model gives six booth terms and one vector of the +1 corrections of
  // negative digits. Seven 3:2 levels run here and the carry-propagate add in
  // stage 2, so neither stage holds a whole multiplier.
  always_comb begin
    for (int level = 0; level <= EARLY_LEVELS; level++) begin
      for (int k = 0; k < TERMS; k++) begin
        tree[level][k] = '0;
      end
    end
    for (int i = 0; i < MODELS; i++) begin
      for (int k = 0; k < 6; k++) begin
        tree[0][7*i+k] = booth_term(weight_factor[i], product_code[i][k]) << (2 * k);
        tree[0][7*i+6][2*k] = product_code[i][k][2];
      end
    end
    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int g = 0; g < TERMS / 3; g++) begin
        logic [DOT_WIDTH-1:0] a;
        logic [DOT_WIDTH-1:0] b;
        logic [DOT_WIDTH-1:0] c;
        a = tree[level][3*g];
        b = tree[level][3*g+1];
        c = tree[level][3*g+2];
        tree[level+1][2*g] = a ^ b ^ c;
        tree[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = TERMS / 3 * 3; r < TERMS; r++) begin
        tree[level+1][r-TERMS/3] = tree[level][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTIALS; k++) begin
      partial[k] <= tree[EARLY_LEVELS][k];
    end
  end

  // stage 2: final sum
  always_comb begin
    dot = '0;
    for (int k = 0; k < PARTIALS; k++) begin
      dot = dot + partial[k];
    end
  end

  always_ff @(posedge clk) begin
    logit <= 16'(dot >> 14);
  end

  // stage 3: squash
  nce_squash squash (
    .x (logit),
    .p (probability)
  );

  always_ff @(posedge clk) begin
    p <= probability;
  end

  // stage 4: error
  assign error_rate = (bit_pipe[4] ? 22'(rate_pipe[4]) << 12 : 22'd0) - 22'(p) * 22'(rate_pipe[4]);
  assign error_shifted = 15'(error_rate >>> 8);

  always_ff @(posedge clk) begin
    if (error_shifted > 15'sd2047) begin
      error_scaled <= 12'sd2047;
    end else if (error_shifted < -15'sd2047) begin
      error_scaled <= -12'sd2047;
    end else begin
      error_scaled <= 12'(error_shifted);
    end
  end

  // stage 5: update products
  always_ff @(posedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      for (int k = 0; k < 6; k++) begin
        update_code[i][k] <= booth_code(st_pipe[4][i], k);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < MODELS; i++) begin
      correction[i] = 24'd512;
      for (int k = 0; k < 6; k++) begin
        correction[i] = correction[i] + (24'(booth_term(16'(error_scaled), update_code[i][k])) << (2 * k));
        correction[i] = correction[i] + (24'(update_code[i][k][2]) << (2 * k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      delta[i] <= 13'(correction[i] >> 10);
    end
  end

  // stage 5: weight read for the update
  // The set is read here, off the add path. The write that lands at the end
  // of this cycle is the only one the read can miss, so it is forwarded, and
  // the add still works on the current value of the register.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      read_select[s] <= set_pipe[4] == 4'(s);
    end
  end

  always_comb begin
    for (int i = 0; i < MODELS; i++) begin
      weight_current[i] = '0;
      for (int s = 0; s < SETS; s++) begin
        weight_current[i] = weight_current[i] | (read_select[s] ? weight[s][i] : 16'sd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MODELS; i++) begin
      if (|(read_select & write_select)) begin
        weight_base[i] <= weight_next[i];
      end else begin
        weight_base[i] <= weight_current[i];
      end
    end
  end

  // A cleared select marks an update that was cancelled or never valid.
  always_ff @(posedge clk) begin
    write_select <= (!reload && update_pipe[5]) ? read_select : '0;
  end

  // stage 6: add and saturate
  always_comb begin
    for (int i = 0; i < MODELS; i++) begin
      weight_sum[i] = 17'(weight_base[i]) + 17'(delta[i]);
      if (weight_sum[i][16] != weight_sum[i][15]) begin
        weight_next[i] = {weight_sum[i][16], {15{~weight_sum[i][16]}}};
      end else begin
        weight_next[i] = 16'(weight_sum[i]);
      end
    end
  end

  // weight sets
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int i = 0; i < MODELS; i++) begin
        if (reload) begin
          weight[s][i] <= WEIGHT_INITIAL;
        end else if (write_select[s]) begin
          weight[s][i] <= weight_next[i];
        end
      end
    end
  end

  // set range
  always_ff @(posedge clk) begin
    if (!rst && dv) begin
      assert (set < 4'(SETS));
    end
  end

endmodule
