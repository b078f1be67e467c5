module nce_control #(
  parameter int MODELS = 6,
  parameter int DRAIN_STEPS = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        base_valid,
  input  logic [1:0]  base,
  input  logic        base_tlast,
  input  logic        base_ahead,
  output logic        base_pop,
  input  logic        room,
  input  logic [7:0]  learn_rate,
  input  logic [23:0] block_size,
  output logic        adv_en,
  output logic        phase_a,
  output logic        fired,
  output logic        iss_valid,
  output logic [1:0]  iss_base,
  output logic        iss_first,
  output logic        iss_last,
  output logic [7:0]  iss_lr,
  output logic        tr_push,
  output logic [63:0] tr_word,
  output logic        stat_base,
  output logic        stat_block,
  output logic        stat_size_end,
  output logic        stat_starved,
  output logic        stat_held
);

  localparam logic [3:0] VERSION = 4'd1;

  logic        decide;
  logic        drain_due;
  logic        start_wait;
  logic        base_ready;
  logic        work;
  logic        take;
  logic        issue;
  logic [2:0]  drain_count;

  logic        block_open;
  logic [24:0] base_count;
  logic [24:0] size_shadow;
  logic [7:0]  rate_shadow;
  logic [15:0] sequence_number;
  logic        after_reset;

  logic        first;
  logic [24:0] count_now;
  logic [24:0] size_now;
  logic [7:0]  rate_now;
  logic        size_end;
  logic        last;

  // step decision
  // a step starts only on the cycle after a decision cycle, so steps keep a
  // fixed two-cycle rhythm and every step not taken is one decision
  assign decide = ~phase_a;
  assign drain_due = drain_count != 3'd0;
  assign work = base_ready | drain_due;
  assign take = decide & work & room;
  assign issue = take & base_ready;

  // a new block starts during a drain only when the input already holds the
  // bases that carry the ended block out, or its own end. otherwise an empty
  // step inside the new block would be needed, which the seven-decision rule
  // forbids, so the drain runs to its end first
  assign start_wait = first & drain_due & ~base_ahead;
  assign base_ready = base_valid & ~start_wait;
  assign base_pop = issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_a <= 1'b0;
      adv_en <= 1'b0;
      fired <= 1'b0;
    end else begin
      phase_a <= ~phase_a;
      adv_en <= decide ? take : adv_en;
      fired <= adv_en;
    end
  end

  // drain steps
  // the last base of a block is followed by enough empty steps to bring its
  // final coder outputs to the output unit when no further base arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 3'd0;
    end else if (issue) begin
      drain_count <= last ? 3'(DRAIN_STEPS) : 3'd0;
    end else if (take) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // drain steps only between blocks
  always_ff @(posedge clk) begin
    if (!rst && take && !base_ready) begin
      assert (!block_open);
    end
  end

  // block length
  assign first = ~block_open;
  assign count_now = first ? 25'd1 : base_count + 25'd1;
  assign size_now = first ? {block_size == 24'd0, block_size} : size_shadow;
  assign rate_now = first ? learn_rate : rate_shadow;
  assign size_end = count_now == size_now;
  assign last = base_tlast | size_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
    end else if (issue) begin
      block_open <= ~last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      base_count <= count_now;
    end
    if (issue & first) begin
      size_shadow <= size_now;
      rate_shadow <= learn_rate;
    end
  end

  // issue bundle
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_base <= 2'd0;
      iss_first <= 1'b0;
      iss_last <= 1'b0;
      iss_lr <= 8'd0;
    end else if (decide) begin
      iss_valid <= issue;
      iss_base <= base;
      iss_first <= issue & first;
      iss_last <= issue & last;
      iss_lr <= rate_now;
    end
  end

  // trailer
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
      after_reset <= 1'b1;
      tr_push <= 1'b0;
    end else begin
      tr_push <= issue & last;
      if (issue & last) begin
        sequence_number <= sequence_number + 16'd1;
        after_reset <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & last) begin
      tr_word[15:0] <= sequence_number;
      tr_word[40:16] <= count_now;
      tr_word[48:41] <= rate_now;
      tr_word[51:49] <= 3'(MODELS);
      tr_word[55:52] <= VERSION;
      tr_word[56] <= after_reset;
      tr_word[57] <= size_end & ~base_tlast;
      tr_word[63:58] <= 6'd0;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_base <= 1'b0;
      stat_block <= 1'b0;
      stat_size_end <= 1'b0;
      stat_starved <= 1'b0;
      stat_held <= 1'b0;
    end else begin
      stat_base <= issue;
      stat_block <= issue & last;
      stat_size_end <= issue & size_end & ~base_tlast;
      stat_starved <= decide & ~work;
      stat_held <= decide & work & ~room;
    end
  end

endmodule
