module nce #(
  parameter int MODELS = 5
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tid,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STAGES = 5;
  localparam int DRAIN_STEPS = 5;
  localparam int T4 = MODELS - 5;
  localparam int T8 = MODELS - 4;
  localparam int T12 = MODELS - 3;
  localparam int T16 = MODELS - 2;
  localparam int T20 = MODELS - 1;

  logic rst;
  logic cfg_rst;

  logic        base_valid;
  logic [1:0]  base;
  logic        base_tlast;
  logic        base_pop;
  logic        room;
  logic [7:0]  learn_rate;
  logic [23:0] block_size;
  logic        adv_en;
  logic        phase_a;
  logic        fired;
  logic        advance;
  logic        iss_valid;
  logic [1:0]  iss_base;
  logic        iss_first;
  logic        iss_last;
  logic [7:0]  iss_lr;
  logic        tr_push;
  logic [63:0] tr_word;

  logic        stat_base;
  logic        stat_block;
  logic        stat_size_end;
  logic        stat_starved;
  logic        stat_held;
  logic [31:0] stat_bases;
  logic [31:0] stat_blocks;
  logic [31:0] stat_size_ends;
  logic [31:0] stat_bytes0;
  logic [31:0] stat_bytes1;
  logic [31:0] stat_starved_steps;
  logic [31:0] stat_held_steps;

  logic [1:0] ctx1;
  logic [3:0] ctx2;
  logic [7:0] ctx4;
  logic [1:0] prev;
  logic [7:0] row8;
  logic [7:0] chk8;
  logic       bank12;
  logic [7:0] row12;
  logic [7:0] chk12;
  logic       bank16;
  logic [7:0] row16;
  logic [7:0] chk16;
  logic       bank20;
  logic [7:0] row20;
  logic [7:0] chk20;

  logic [11:0] model_pa [MODELS];
  logic [11:0] model_pb [MODELS];
  logic [MODELS*12-1:0] stretched;

  logic       clock_history;
  logic       clock_sideband;
  logic       clock_mixer;
  logic       clock_coder0;
  logic       clock_coder1;

  logic       stage_valid [1:STAGES];
  logic [1:0] stage_base [1:STAGES];
  logic       stage_first [1:STAGES];
  logic       stage_last [1:STAGES];
  logic [7:0] stage_lr [1:STAGES];
  logic [1:0] stage_prev [1:STAGES];

  logic        mixer_dv;
  logic [3:0]  mixer_set;
  logic        mixer_bit;
  logic [7:0]  mixer_lr;
  logic        mixer_first;
  logic [11:0] mixer_p;

  logic        coder0_dv;
  logic        coder0_ov;
  logic [63:0] coder0_bytes;
  logic [3:0]  coder0_count;
  logic        coder0_end;
  logic        coder1_dv;
  logic        coder1_ov;
  logic [63:0] coder1_bytes;
  logic [3:0]  coder1_count;
  logic        coder1_end;

  assign scan_out = 16'd0;

  // resets
  nce_reset_sync core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  nce_reset_sync cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  // configuration and statistics
  nce_regs #(
    .MODELS (MODELS)
  ) regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .core_rst       (rst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .stat_bases     (stat_bases),
    .stat_blocks    (stat_blocks),
    .stat_size_ends (stat_size_ends),
    .stat_bytes0    (stat_bytes0),
    .stat_bytes1    (stat_bytes1),
    .stat_starved   (stat_starved_steps),
    .stat_held      (stat_held_steps),
    .learn_rate     (learn_rate),
    .block_size     (block_size)
  );

  nce_stats stats (
    .clk            (clk),
    .rst            (rst),
    .base_issued    (stat_base),
    .block_ended    (stat_block),
    .size_ended     (stat_size_end),
    .starved        (stat_starved),
    .held           (stat_held),
    .fired          (fired),
    .coder0_valid   (coder0_ov),
    .coder0_count   (coder0_count),
    .coder1_valid   (coder1_ov),
    .coder1_count   (coder1_count),
    .stat_bases     (stat_bases),
    .stat_blocks    (stat_blocks),
    .stat_size_ends (stat_size_ends),
    .stat_bytes0    (stat_bytes0),
    .stat_bytes1    (stat_bytes1),
    .stat_starved   (stat_starved_steps),
    .stat_held      (stat_held_steps)
  );

  // input and step control
  nce_input #(
    .AHEAD (DRAIN_STEPS)
  ) input_unit (
    .clk           (clk),
    .rst           (rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .base_valid    (base_valid),
    .base          (base),
    .base_tlast    (base_tlast),
    .base_ahead    (base_ahead),
    .base_pop      (base_pop)
  );

  nce_control #(
    .MODELS      (MODELS),
    .DRAIN_STEPS (DRAIN_STEPS)
  ) control (
    .clk           (clk),
    .rst           (rst),
    .base_valid    (base_valid),
    .base          (base),
    .base_tlast    (base_tlast),
    .base_ahead    (base_ahead),
    .base_pop      (base_pop),
    .room          (room),
    .learn_rate    (learn_rate),
    .block_size    (block_size),
    .adv_en        (adv_en),
    .phase_a       (phase_a),
    .fired         (fired),
    .iss_valid     (iss_valid),
    .iss_base      (iss_base),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .iss_lr        (iss_lr),
    .tr_push       (tr_push),
    .tr_word       (tr_word),
    .stat_base     (stat_base),
    .stat_block    (stat_block),
    .stat_size_end (stat_size_end),
    .stat_starved  (stat_starved),
    .stat_held     (stat_held)
  );

  // the gates stay open during the core reset, so the synchronous resets of
  // the gated pipeline are clocked in
  assign advance = adv_en | rst;

  // history
  nce_clock_gate history_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_history)
  );

  nce_history history_unit (
    .clk       (clock_history),
    .rst       (rst),
    .phase_a   (phase_a),
    .iss_valid (iss_valid),
    .iss_base  (iss_base),
    .iss_last  (iss_last),
    .ctx1      (ctx1),
    .ctx2      (ctx2),
    .ctx4      (ctx4),
    .prev      (prev),
    .row8      (row8),
    .chk8      (chk8),
    .bank12    (bank12),
    .row12     (row12),
    .chk12     (chk12),
    .bank16    (bank16),
    .row16     (row16),
    .chk16     (chk16),
    .bank20    (bank20),
    .row20     (row20),
    .chk20     (chk20)
  );

  // flop tables
  if (MODELS == 7) begin : order1
    logic clock_table;

    nce_clock_gate gate (
      .clk     (clk),
      .en      (advance),
      .test_en (scan_en),
      .gclk    (clock_table)
    );

    nce_flop_table #(
      .ENTRIES (4)
    ) table1 (
      .clk      (clock_table),
      .rst      (rst),
      .phase_a  (phase_a),
      .rd_valid (iss_valid),
      .index    ({2'b00, ctx1}),
      .base     (iss_base),
      .first    (iss_first),
      .pA       (model_pa[0]),
      .pB       (model_pb[0])
    );
  end

  if (MODELS >= 6) begin : order2
    logic clock_table;

    nce_clock_gate gate (
      .clk     (clk),
      .en      (advance),
      .test_en (scan_en),
      .gclk    (clock_table)
    );

    nce_flop_table #(
      .ENTRIES (16)
    ) table2 (
      .clk      (clock_table),
      .rst      (rst),
      .phase_a  (phase_a),
      .rd_valid (iss_valid),
      .index    (ctx2),
      .base     (iss_base),
      .first    (iss_first),
      .pA       (model_pa[MODELS-6]),
      .pB       (model_pb[MODELS-6])
    );
  end

  // sram tables
  logic clock_table4;
  logic clock_table8;
  logic clock_table12;
  logic clock_table16;
  logic clock_table20;

  nce_clock_gate table4_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_table4)
  );

  nce_table #(
    .HASHED (1'b0),
    .BANKS  (1)
  ) table4 (
    .clk      (clock_table4),
    .rst      (rst),
    .phase_a  (phase_a),
    .rd_valid (iss_valid),
    .bank     (1'b0),
    .row      (ctx4),
    .chk      (8'd0),
    .base     (iss_base),
    .first    (iss_first),
    .pA       (model_pa[T4]),
    .pB       (model_pb[T4])
  );

  nce_clock_gate table8_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_table8)
  );

  nce_table #(
    .HASHED (1'b1),
    .BANKS  (1)
  ) table8 (
    .clk      (clock_table8),
    .rst      (rst),
    .phase_a  (phase_a),
    .rd_valid (iss_valid),
    .bank     (1'b0),
    .row      (row8),
    .chk      (chk8),
    .base     (iss_base),
    .first    (iss_first),
    .pA       (model_pa[T8]),
    .pB       (model_pb[T8])
  );

  nce_clock_gate table12_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_table12)
  );

  nce_table #(
    .HASHED (1'b1),
    .BANKS  (2)
  ) table12 (
    .clk      (clock_table12),
    .rst      (rst),
    .phase_a  (phase_a),
    .rd_valid (iss_valid),
    .bank     (bank12),
    .row      (row12),
    .chk      (chk12),
    .base     (iss_base),
    .first    (iss_first),
    .pA       (model_pa[T12]),
    .pB       (model_pb[T12])
  );

  nce_clock_gate table16_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_table16)
  );

  nce_table #(
    .HASHED (1'b1),
    .BANKS  (2)
  ) table16 (
    .clk      (clock_table16),
    .rst      (rst),
    .phase_a  (phase_a),
    .rd_valid (iss_valid),
    .bank     (bank16),
    .row      (row16),
    .chk      (chk16),
    .base     (iss_base),
    .first    (iss_first),
    .pA       (model_pa[T16]),
    .pB       (model_pb[T16])
  );

  nce_clock_gate table20_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_table20)
  );

  nce_table #(
    .HASHED (1'b1),
    .BANKS  (2)
  ) table20 (
    .clk      (clock_table20),
    .rst      (rst),
    .phase_a  (phase_a),
    .rd_valid (iss_valid),
    .bank     (bank20),
    .row      (row20),
    .chk      (chk20),
    .base     (iss_base),
    .first    (iss_first),
    .pA       (model_pa[T20]),
    .pB       (model_pb[T20])
  );

  // sideband delay
  // each stage loads at the end of a phase-A cycle, so stage k holds base n
  // in cycles c(2k-1) and c(2k) of its timeline
  nce_clock_gate sideband_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_sideband)
  );

  always_ff @(posedge clock_sideband) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (phase_a) begin
      stage_valid[1] <= iss_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clock_sideband) begin
    if (phase_a) begin
      stage_base[1] <= iss_base;
      stage_first[1] <= iss_first;
      stage_last[1] <= iss_last;
      stage_lr[1] <= iss_lr;
      stage_prev[1] <= prev;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_base[stage] <= stage_base[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_last[stage] <= stage_last[stage-1];
        stage_lr[stage] <= stage_lr[stage-1];
        stage_prev[stage] <= stage_prev[stage-1];
      end
    end
  end

  // stretch and mixer
  nce_clock_gate mixer_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_mixer)
  );

  for (genvar model = 0; model < MODELS; model++) begin : stretch
    nce_stretch unit (
      .clk (clock_mixer),
      .p   (phase_a ? model_pb[model] : model_pa[model]),
      .st  (stretched[12*model +: 12])
    );
  end

  // first decision of base n in c4, second in c5
  assign mixer_dv = phase_a ? stage_valid[2] : stage_valid[3];
  assign mixer_set = phase_a ? {2'b00, stage_prev[2]} : {stage_base[3][1], ~stage_base[3][1], stage_prev[3]};
  assign mixer_bit = phase_a ? stage_base[2][1] : stage_base[3][0];
  assign mixer_lr = phase_a ? stage_lr[2] : stage_lr[3];
  assign mixer_first = phase_a & stage_first[2];

  nce_mixer #(
    .MODELS (MODELS)
  ) mixer (
    .clk       (clock_mixer),
    .rst       (rst),
    .dv        (mixer_dv),
    .st        (stretched),
    .set       (mixer_set),
    .bit_value (mixer_bit),
    .lr        (mixer_lr),
    .first     (mixer_first),
    .p         (mixer_p),
    .pv        ()
  );

  // coders, first decisions in c8 and second decisions in c9
  assign coder0_dv = phase_a & stage_valid[4];
  assign coder1_dv = ~phase_a & stage_valid[5];

  nce_clock_gate coder0_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_coder0)
  );

  nce_coder coder0 (
    .clk       (clock_coder0),
    .rst       (rst),
    .dv        (coder0_dv),
    .bit_value (stage_base[4][1]),
    .p         (mixer_p),
    .last      (stage_last[4]),
    .ov        (coder0_ov),
    .obytes    (coder0_bytes),
    .ocount    (coder0_count),
    .oend      (coder0_end)
  );

  nce_clock_gate coder1_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clock_coder1)
  );

  nce_coder coder1 (
    .clk       (clock_coder1),
    .rst       (rst),
    .dv        (coder1_dv),
    .bit_value (stage_base[5][0]),
    .p         (mixer_p),
    .last      (stage_last[5]),
    .ov        (coder1_ov),
    .obytes    (coder1_bytes),
    .ocount    (coder1_count),
    .oend      (coder1_end)
  );

  // output
  nce_output #(
    .MODELS (MODELS)
  ) output_unit (
    .clk           (clk),
    .rst           (rst),
    .fired         (fired),
    .ov0           (coder0_ov),
    .obytes0       (coder0_bytes),
    .ocount0       (coder0_count),
    .oend0         (coder0_end),
    .ov1           (coder1_ov),
    .obytes1       (coder1_bytes),
    .ocount1       (coder1_count),
    .oend1         (coder1_end),
    .tr_push       (tr_push),
    .tr_word       (tr_word),
    .room          (room),
    .bytes0_add    (),
    .bytes1_add    (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid)
  );

endmodule
