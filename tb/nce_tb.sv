module nce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // the design's default. A bench built against nce with another MODELS is given that value (scripts/variants/run.sh)
  parameter int MODELS = 5;
  localparam int BEAT_DEPTH = 4096;
  localparam int WORD_DEPTH = 4096;
  localparam int BLOCK_DEPTH = 256;
  localparam int SYNC_STAGES = 2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int DRAIN_STEPS = 5;
  localparam int NO_SWITCH = 32'hFFFF_FFFF;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_LEARN_RATE = 8'h04;
  localparam logic [7:0] ADDRESS_BLOCK_SIZE = 8'h08;
  localparam logic [7:0] ADDRESS_BASES = 8'h10;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h14;
  localparam logic [7:0] ADDRESS_SIZE_ENDS = 8'h18;
  localparam logic [7:0] ADDRESS_BYTES0 = 8'h1C;
  localparam logic [7:0] ADDRESS_BYTES1 = 8'h20;
  localparam logic [7:0] ADDRESS_STARVED = 8'h24;
  localparam logic [7:0] ADDRESS_HELD = 8'h28;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = {16'h4E43, 8'h00, 4'(MODELS), 4'h1};
  localparam logic [31:0] LEARN_RATE_RESET = 32'h0000_0004;
  localparam logic [31:0] BLOCK_SIZE_RESET = 32'h0001_0000;

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [31:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tid;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [7:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  nce dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // cfg_clk toggles in the time step in which clk rises, so both domains
  // sample the values from before the edge, as the timed design does
  real period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // run state
  string test = "workload";
  string case_name;
  int seed = 1;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 400000;
  bit judge = 0;

  bit failed = 0;
  string trial = "";

  // $finish takes effect at the end of the time step, so later checks keep quiet
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t%s)", test, reason, cycle, $realtime, trial == "" ? "" : {", ", trial});
    failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles, TID 0 at word %0d of %0d, TID 1 at word %0d of %0d, beats accepted %0d of %0d",
                     watchdog_cycles, word_index[0], word_total[0], word_index[1], word_total[1], accept_count, beat_total));
  end

  // case files
  logic [39:0] beat_mem [BEAT_DEPTH];
  logic [75:0] word0_mem [WORD_DEPTH];
  logic [75:0] word1_mem [WORD_DEPTH];
  logic [31:0] cfg_mem [9];

  int case_learn_rate = 0;
  int case_block_size = 0;
  int beat_total = 0;
  int word_total [2];
  int switch_beat = 0;
  int switch_value = 0;
  logic [7:0] switch_address = ADDRESS_LEARN_RATE;
  int base_total = 0;
  int block_total = 0;
  int size_end_total = 0;
  int data_bytes [2];
  int block_first_beat [BLOCK_DEPTH];
  int block_length [BLOCK_DEPTH];
  bit block_by_size [BLOCK_DEPTH];
  int trailers_through_beat [BEAT_DEPTH];
  int beat_block [BEAT_DEPTH];
  int beat_offset [BEAT_DEPTH];
  int beat_waits [BEAT_DEPTH];

  function automatic int beat_bases(input int index);
    return beat_mem[index][36] ? int'(beat_mem[index][35:32]) + 1 : 16;
  endfunction

  function automatic logic [75:0] expected_word(input int tid, input int index);
    return tid == 0 ? word0_mem[index] : word1_mem[index];
  endfunction

  task automatic load_case(input string name);
    string folder;
    string path;
    int length;
    int size;
    int limit;
    int trailers;
    int size_ends;
    logic [75:0] word;

    for (int b = 0; b < BLOCK_DEPTH; b++)
      learn_rate_free[b] = 1'b0;
    // +cases=FOLDER reads the case files from another folder, such as cases made for another MODELS
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/", name};
    for (int i = 0; i < 9; i++)
      cfg_mem[i] = '0;
    $readmemh({path, ".cfg.hex"}, cfg_mem);
    case_learn_rate = cfg_mem[0];
    case_block_size = cfg_mem[1];
    beat_total = cfg_mem[2];
    word_total[0] = cfg_mem[3];
    word_total[1] = cfg_mem[4];
    switch_beat = cfg_mem[5];
    switch_value = cfg_mem[6];
    base_total = cfg_mem[7];
    switch_address = cfg_mem[8][7:0];
    if (base_total <= 0 || beat_total <= 0 || beat_total > BEAT_DEPTH || word_total[0] > WORD_DEPTH || word_total[1] > WORD_DEPTH
        || (switch_address != ADDRESS_LEARN_RATE && switch_address != ADDRESS_BLOCK_SIZE))
      fail($sformatf("case %s: configuration file missing or out of range", name));
    $readmemh({path, ".beats.hex"}, beat_mem);
    $readmemh({path, ".tid0.hex"}, word0_mem);
    $readmemh({path, ".tid1.hex"}, word1_mem);

    // block layout from TLAST, TUSER and BLOCK_SIZE, which a block takes at its start
    size = case_block_size;
    length = 0;
    block_total = 0;
    for (int k = 0; k < beat_total; k++) begin
      if (k == switch_beat && switch_address == ADDRESS_BLOCK_SIZE)
        size = switch_value;
      beat_block[k] = block_total;
      beat_offset[k] = length;
      beat_waits[k] = 0;
      for (int i = 0; i < beat_bases(k); i++) begin
        if (length == 0) begin
          if (block_total >= BLOCK_DEPTH)
            fail($sformatf("case %s: more than %0d blocks", name, BLOCK_DEPTH));
          block_first_beat[block_total] = k;
          limit = (size & 32'hFF_FFFF) == 0 ? 1 << 24 : size & 32'hFF_FFFF;
          if (i > 0 && !beat_mem[k][36] && beat_bases(k) - i < DRAIN_STEPS)
            beat_waits[k]++;
        end
        length++;
        if (length == limit || (beat_mem[k][36] && i == beat_bases(k) - 1)) begin
          block_length[block_total] = length;
          block_by_size[block_total] = !(beat_mem[k][36] && i == beat_bases(k) - 1);
          block_total++;
          length = 0;
        end
      end
      trailers_through_beat[k] = block_total;
    end

    // trailers and data bytes of each stream
    for (int tid = 0; tid < 2; tid++) begin
      trailers = 0;
      size_ends = 0;
      data_bytes[tid] = 0;
      for (int i = 0; i < word_total[tid]; i++) begin
        word = expected_word(tid, i);
        if (word[72] && !word[63]) begin
          trailers++;
          size_ends += int'(word[57]);
        end
        if (!word[72])
          data_bytes[tid] += $countones(word[71:64]);
      end
      if (!expected_word(tid, 0)[72] || !expected_word(tid, 0)[63])
        fail($sformatf("case %s: TID %0d does not start with an abort word", name, tid));
      if (trailers != block_total)
        fail($sformatf("case %s: TID %0d has %0d trailers for %0d blocks", name, tid, trailers, block_total));
      size_end_total = size_ends;
    end
    $display("case %s: %0d beats, %0d bases, %0d blocks, %0d and %0d words, LEARN_RATE %0d, BLOCK_SIZE 0x%0h",
             name, beat_total, base_total, block_total, word_total[0], word_total[1], case_learn_rate, case_block_size);
  endtask

  // reset synchronizer models
  // these follow the pin synchronizers, so the bench knows the cycles in
  // which the logic behind each port is in reset
  logic [SYNC_STAGES-1:0] core_sync = '1;
  logic [SYNC_STAGES-1:0] cfg_sync = '1;
  bit core_in_reset = 1'b1;
  bit cfg_in_reset = 1'b1;
  int core_reset_age = 1;
  int cfg_reset_age = 1;
  realtime core_acts_first = 0;
  realtime core_acts_last = 0;
  realtime cfg_acts_first = 0;
  realtime cfg_acts_last = 0;

  // output checking
  int word_index [2];
  int trailers_seen [2];
  bit rearm [2];
  bit reset_acted [2];
  realtime trailer_time [2][BLOCK_DEPTH];
  bit learn_rate_free [BLOCK_DEPTH];
  int trailer_learn_rate [BLOCK_DEPTH];
  int free_count = 0;
  int free_rates [BLOCK_DEPTH];
  bit m_pending = 0;
  logic [73:0] m_held = '0;

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++)
      mask[8*b +: 8] = {8{keep[b]}};
    return mask;
  endfunction

  task automatic check_word(input int tid, input logic last, input logic [7:0] keep, input logic [63:0] data);
    logic [75:0] expected;
    logic [63:0] mask;
    bit abort;

    abort = last && data[63];
    if (rearm[tid]) begin
      if (abort) begin
        rearm[tid] = 1'b0;
        reset_acted[tid] = 1'b0;
        word_index[tid] = 0;
        trailers_seen[tid] = 0;
      end else if (reset_acted[tid]) begin
        fail($sformatf("TID %0d: word %016h (TKEEP %02h, TLAST %0d) before the abort word after core reset", tid, data, keep, last));
      end
    end
    if (word_index[tid] >= word_total[tid])
      fail($sformatf("TID %0d: word %0d beyond the %0d expected, seen %0d_%02h_%016h", tid, word_index[tid], word_total[tid], last, keep, data));

    expected = expected_word(tid, word_index[tid]);
    mask = keep_mask(expected[71:64]);
    if (last && !data[63] && learn_rate_free[trailers_seen[tid]]) begin
      mask[48:41] = '0;
      trailer_learn_rate[trailers_seen[tid]] = int'(data[48:41]);
      if (free_count < BLOCK_DEPTH)
        free_rates[free_count++] = int'(data[48:41]);
    end
    if (last !== expected[72] || keep !== expected[71:64] || (data & mask) !== (expected[63:0] & mask))
      fail($sformatf("TID %0d word %0d: expected %0d_%02h_%016h, seen %0d_%02h_%016h", tid, word_index[tid],
                     expected[72], expected[71:64], expected[63:0], last, keep, data));
    if (last && !data[63]) begin
      trailer_time[tid][trailers_seen[tid]] = $realtime;
      trailers_seen[tid]++;
    end
    word_index[tid]++;
  endtask

  // clk monitor
  bit s_fire = 0;
  int accept_count = 0;
  longint unsigned accept_cycle [BEAT_DEPTH];
  realtime accept_time [BEAT_DEPTH];
  int held_run = 0;
  int ready_low_run = 0;

  always @(posedge clk) begin
    s_fire = s_axis_tvalid && s_axis_tready;
    if (judge) begin
      if (s_fire && core_in_reset)
        fail($sformatf("s_axis beat accepted in cycle %0d of the core reset", core_reset_age));
      if (core_in_reset && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high in cycle %0d of the core reset", core_reset_age));
      if (m_pending && !core_in_reset && (!m_axis_tvalid || {m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== m_held))
        fail($sformatf("m_axis word changed or withdrawn before it was taken: was %019h, now valid %0d %019h",
                       m_held, m_axis_tvalid, {m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata}));
      if (m_axis_tvalid && m_axis_tready)
        check_word(int'(m_axis_tid), m_axis_tlast, m_axis_tkeep, m_axis_tdata);

      // a core held for room has words waiting, and TVALID must not wait for TREADY
      if (held_run >= 48 && ready_low_run >= 8 && !core_in_reset && !m_axis_tvalid)
        fail("core held for output room with no word offered on m_axis");
      m_pending = m_axis_tvalid && !m_axis_tready;
      m_held = {m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    end
    held_run = s_axis_tvalid && !s_axis_tready ? held_run + 1 : 0;
    ready_low_run = m_axis_tready ? 0 : ready_low_run + 1;
    if (s_fire && accept_count < BEAT_DEPTH) begin
      accept_cycle[accept_count] = cycle;
      accept_time[accept_count] = $realtime;
      accept_count++;
    end

    // first and last edges on which the latest core reset acted
    if (core_in_reset) begin
      if (core_reset_age == 1)
        core_acts_first = $realtime;
      core_acts_last = $realtime;
    end
    core_sync = {core_sync[SYNC_STAGES-2:0], !rst_n};
    core_in_reset = core_sync[SYNC_STAGES-1];
    core_reset_age = core_in_reset ? core_reset_age + 1 : 0;
    for (int tid = 0; tid < 2; tid++)
      if (rearm[tid] && core_in_reset)
        reset_acted[tid] = 1'b1;
    cycle++;
  end

  // cfg_clk monitor
  bit aw_fire = 0;
  bit w_fire = 0;
  bit ar_fire = 0;
  bit b_fire = 0;
  bit r_fire = 0;
  logic [1:0] b_resp = '0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_data = '0;
  realtime aw_time = 0;
  realtime w_time = 0;
  realtime ar_time = 0;
  realtime b_time = 0;
  realtime r_time = 0;
  bit b_pending = 0;
  bit r_pending = 0;
  int unsigned aw_taken = 0;
  int unsigned w_taken = 0;
  int unsigned ar_taken = 0;
  int unsigned b_taken = 0;
  int unsigned r_taken = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge cfg_clk) begin
    aw_fire = s_axil_awvalid && s_axil_awready;
    w_fire = s_axil_wvalid && s_axil_wready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    b_fire = s_axil_bvalid && s_axil_bready;
    r_fire = s_axil_rvalid && s_axil_rready;
    if (judge) begin
      if (cfg_in_reset && (aw_fire || w_fire || ar_fire))
        fail($sformatf("AXI4-Lite transfer accepted in cfg_clk cycle %0d of the configuration reset (aw %0d w %0d ar %0d)",
                       cfg_reset_age, aw_fire, w_fire, ar_fire));
      if (cfg_in_reset && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite response valid in cfg_clk cycle %0d of the configuration reset", cfg_reset_age));
      if (b_pending && !cfg_in_reset && (!s_axil_bvalid || s_axil_bresp !== b_held))
        fail("write response changed or withdrawn before it was taken");
      if (r_pending && !cfg_in_reset && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held))
        fail("read response changed or withdrawn before it was taken");
      if (!cfg_in_reset && s_axil_bvalid && b_taken >= (aw_taken < w_taken ? aw_taken : w_taken))
        fail("write response valid with no write outstanding");
      if (!cfg_in_reset && s_axil_rvalid && r_taken >= ar_taken)
        fail("read response valid with no read outstanding");
    end

    // requests and responses since the last configuration reset
    if (cfg_in_reset) begin
      aw_taken = 0;
      w_taken = 0;
      ar_taken = 0;
      b_taken = 0;
      r_taken = 0;
    end else begin
      aw_taken += aw_fire;
      w_taken += w_fire;
      ar_taken += ar_fire;
      b_taken += b_fire;
      r_taken += r_fire;
    end
    b_pending = s_axil_bvalid && !s_axil_bready;
    r_pending = s_axil_rvalid && !s_axil_rready;
    b_held = s_axil_bresp;
    r_held = {s_axil_rresp, s_axil_rdata};
    if (aw_fire)
      aw_time = $realtime;
    if (w_fire)
      w_time = $realtime;
    if (ar_fire)
      ar_time = $realtime;
    if (b_fire) begin
      b_time = $realtime;
      b_resp = s_axil_bresp;
    end
    if (r_fire) begin
      r_time = $realtime;
      r_resp = s_axil_rresp;
      r_data = s_axil_rdata;
    end

    if (cfg_in_reset) begin
      if (cfg_reset_age == 1)
        cfg_acts_first = $realtime;
      cfg_acts_last = $realtime;
    end
    cfg_sync = {cfg_sync[SYNC_STAGES-2:0], !cfg_rst_n};
    cfg_in_reset = cfg_sync[SYNC_STAGES-1];
    cfg_reset_age = cfg_in_reset ? cfg_reset_age + 1 : 0;
  end

  // AXI4-Lite master
  // requests change a quarter of a cfg_clk period after its rising edge
  bit response_stall = 0;

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic response_ready(output logic ready);
    ready = response_stall ? ($urandom_range(3) == 0) : 1'b1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0);
    bit aw_done;
    bit w_done;
    int wait_cycles;

    cfg_step();
    aw_done = 1'b0;
    w_done = 1'b0;
    wait_cycles = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = aw_delay == 0;
    s_axil_wvalid = w_delay == 0;
    response_ready(s_axil_bready);
    forever begin
      cfg_step();
      if (b_fire) begin
        if (!(aw_done && w_done))
          fail($sformatf("write response to 0x%02h before its address and data were both taken", address));
        response = b_resp;
        break;
      end
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      wait_cycles++;
      if (!aw_done && wait_cycles >= aw_delay)
        s_axil_awvalid = 1'b1;
      if (!w_done && wait_cycles >= w_delay)
        s_axil_wvalid = 1'b1;
      response_ready(s_axil_bready);
      if (wait_cycles > 200)
        fail($sformatf("write to 0x%02h got no response", address));
    end
    s_axil_bready = 1'b1;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    int wait_cycles;

    cfg_step();
    ar_done = 1'b0;
    wait_cycles = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    response_ready(s_axil_rready);
    forever begin
      cfg_step();
      if (r_fire) begin
        if (!ar_done)
          fail($sformatf("read response from 0x%02h before its address was taken", address));
        data = r_data;
        response = r_resp;
        break;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      response_ready(s_axil_rready);
      wait_cycles++;
      if (wait_cycles > 200)
        fail($sformatf("read of 0x%02h got no response", address));
    end
    s_axil_rready = 1'b1;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input int aw_delay = 0, input int w_delay = 0);
    logic [1:0] response;
    axil_write(address, data, strobe, response, aw_delay, w_delay);
    if (response !== expected)
      fail($sformatf("write of %08h (WSTRB %04b) to 0x%02h: response %02b, expected %02b", data, strobe, address, response, expected));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read of 0x%02h: %08h response %02b, expected %08h response %02b", address, data, response, expected_data, expected));
  endtask

  // every two cycles after a core reset a step is taken (a base or a drain
  // step) or counted as starved or held, and a block end drains for at most
  // a dozen steps
  longint unsigned release_cycle = 0;

  task automatic check_steps();
    longint unsigned first;
    longint unsigned last;
    int starved;
    int held;

    first = cycle;
    read_value(ADDRESS_STARVED, starved);
    read_value(ADDRESS_HELD, held);
    last = cycle;
    if (starved + base_total > (last - release_cycle) / 2 + 1 || held + base_total > (last - release_cycle) / 2 + 1)
      fail($sformatf("%0d starved and %0d held steps with %0d bases in %0d cycles after reset", starved, held, base_total,
                     last - release_cycle));
    if (starved + held + base_total + 12 * block_total + 8 < (first - release_cycle) / 2)
      fail($sformatf("only %0d starved and %0d held steps with %0d bases in %0d cycles after reset", starved, held, base_total,
                     first - release_cycle));
  endtask

  task automatic check_statistics(input bit held_zero);
    expect_read(ADDRESS_BASES, base_total, OKAY);
    expect_read(ADDRESS_BLOCKS, block_total, OKAY);
    expect_read(ADDRESS_SIZE_ENDS, size_end_total, OKAY);
    expect_read(ADDRESS_BYTES0, data_bytes[0], OKAY);
    expect_read(ADDRESS_BYTES1, data_bytes[1], OKAY);
    if (held_zero)
      expect_read(ADDRESS_HELD, 0, OKAY);
    check_steps();
  endtask

  task automatic read_value(input logic [7:0] address, output int value);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%02h: response %02b", address, response));
    value = data;
  endtask

  // s_axis source
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_SWEEP = 2;
  localparam int GAP_DRAIN = 3;
  localparam int GAP_STARVE = 4;
  int gap_mode = 0;
  int sweep_base = 0;
  int sweep_events = 0;
  bit stop_send = 0;
  bit sending = 0;
  int drain_waits = 0;
  int drain_resumes = 0;
  int starve_points = 0;
  int starve_steps [BEAT_DEPTH];
  int starve_count [BEAT_DEPTH];
  bit starve_sampling = 0;

  task automatic present_beat(input int index);
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} = {beat_mem[index][36], beat_mem[index][35:32], beat_mem[index][31:0]};
    s_axis_tvalid = 1'b1;
  endtask

  task automatic switch_register();
    s_axis_tvalid = 1'b0;
    repeat (200) @(negedge clk);
    expect_write(switch_address, switch_value, 4'hF, OKAY);
    $display("%s %0d written before beat %0d", switch_address == ADDRESS_LEARN_RATE ? "LEARN_RATE" : "BLOCK_SIZE",
             switch_value, switch_beat);
  endtask

  task automatic wait_trailers(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (trailers_seen[0] < count || trailers_seen[1] < count || rearm[0] || rearm[1]) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: trailers of block %0d did not arrive within %0d cycles (TID 0 has %0d, TID 1 has %0d)",
                       what, count - 1, limit, trailers_seen[0], trailers_seen[1]));
    end
  endtask

  // the beat before went into an empty skid, so its last base issues two
  // cycles per base after it was taken, and this beat comes the chosen number
  // of steps too late for the next one. a block that starts among the last
  // four bases of that beat, right after a BLOCK_SIZE end, finds no further
  // beat in the skid and waits out the whole drain first
  function automatic int starve_gap(input int index);
    int steps;
    steps = starve_points % 4 == 3 ? 6 : starve_points % 4 + 1;
    starve_points++;
    starve_steps[index] = steps;
    return int'(accept_cycle[accept_count - 1] + 2 * beat_bases(index - 1) + 2 * DRAIN_STEPS * beat_waits[index - 1] + 2 * steps)
           - int'(cycle);
  endfunction

  // STAT_STARVED a few cycles after a beat is taken, once its first base has issued
  task automatic starve_sample(input int index);
    repeat (6) @(negedge clk);
    while (starve_sampling)
      @(negedge clk);
    starve_sampling = 1'b1;
    read_value(ADDRESS_STARVED, starve_count[index]);
    starve_sampling = 1'b0;
  endtask

  task automatic pause_before(input int index);
    int gap;
    gap = 0;
    case (gap_mode)
      GAP_RANDOM:
        if ($urandom_range(3) == 0)
          gap = $urandom_range(40, 1);
      GAP_SWEEP:
        if (index >= 6 && index % 3 == 0) begin
          gap = sweep_base + sweep_events % 48;
          sweep_events++;
        end
      GAP_STARVE:
        if (index > 0)
          gap = starve_gap(index);
      default:
        gap = 0;
    endcase
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic pause_after(input int index);
    if (gap_mode != GAP_DRAIN || !beat_mem[index][36] || index == beat_total - 1)
      return;
    s_axis_tvalid = 1'b0;
    if (trailers_through_beat[index] % 2 == 1) begin
      wait_trailers(trailers_through_beat[index], 1000, "input stopped after TLAST");
      repeat ($urandom_range(12)) @(negedge clk);
      drain_waits++;
    end else begin
      repeat ($urandom_range(30, 1)) @(negedge clk);
      drain_resumes++;
    end
  endtask

  task automatic send_beats(input int first, input int last);
    sending = 1'b1;
    for (int k = first; k < last; k++) begin
      if (k == switch_beat)
        switch_register();
      pause_before(k);
      present_beat(k);
      do begin
        @(negedge clk);
        if (stop_send) begin
          sending = 1'b0;
          return;
        end
      end while (!s_fire);
      if (gap_mode == GAP_STARVE && (beat_offset[k] > 0 || (k + 1 < last && beat_offset[k + 1] > 0)))
        fork
          starve_sample(k);
        join_none
      pause_after(k);
    end
    s_axis_tvalid = 1'b0;
    sending = 1'b0;
  endtask

  // m_axis sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  int ready_mode = 0;
  int ready_left = 0;
  bit ready_state = 0;
  int stretch_block [2];
  int long_stretches = 0;

  function automatic bit near_trailer(input int tid);
    int index;
    index = word_index[tid];
    for (int i = 0; i < 3; i++)
      if (index + i < word_total[tid] && expected_word(tid, index + i)[72] && !expected_word(tid, index + i)[63])
        return 1'b1;
    return 1'b0;
  endfunction

  // a long stretch lasts until the input has stalled for 48 cycles, which
  // shows that the core itself is held, and then a little longer
  int stretch_left = 0;
  bit stretch_held = 0;
  int held_stretches = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS:
        m_axis_tready = 1'b1;
      READY_HELD:
        m_axis_tready = 1'b0;
      default: begin
        if (stretch_left > 0) begin
          stretch_left--;
          if (held_run >= 48 && !stretch_held) begin
            stretch_held = 1'b1;
            held_stretches++;
            stretch_left = $urandom_range(40);
          end
          m_axis_tready = 1'b0;
        end else begin
          if (ready_left == 0) begin
            ready_state = !ready_state;
            ready_left = ready_state ? $urandom_range(24, 1) : $urandom_range(12, 1);
            if (!ready_state)
              for (int tid = 0; tid < 2; tid++)
                if (near_trailer(tid) && stretch_block[tid] != trailers_seen[tid] && trailers_seen[tid] % 2 == tid) begin
                  stretch_block[tid] = trailers_seen[tid];
                  stretch_left = 4000;
                  stretch_held = 1'b0;
                  long_stretches++;
                end
          end
          ready_left--;
          m_axis_tready = ready_state;
        end
      end
    endcase
  end

  // run helpers
  task automatic wait_streams(input int limit);
    int waited;
    waited = 0;
    while (word_index[0] < word_total[0] || word_index[1] < word_total[1] || rearm[0] || rearm[1]) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("streams incomplete after %0d cycles: TID 0 at word %0d of %0d, TID 1 at word %0d of %0d",
                       limit, word_index[0], word_total[0], word_index[1], word_total[1]));
    end
    // catch any word beyond the expected streams
    repeat (300) @(negedge clk);
  endtask

  task automatic start_checking();
    for (int tid = 0; tid < 2; tid++) begin
      word_index[tid] = 0;
      trailers_seen[tid] = 0;
      rearm[tid] = 1'b0;
      reset_acted[tid] = 1'b0;
      stretch_block[tid] = -1;
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    start_checking();
    repeat (12) @(negedge clk);
    judge = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle + SYNC_STAGES;
    repeat (4) @(negedge clk);
  endtask

  task automatic configure();
    expect_write(ADDRESS_LEARN_RATE, case_learn_rate, 4'hF, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, case_block_size, 4'hF, OKAY);
  endtask

  task automatic run_case(input int gap, input int ready);
    watchdog_cycles = cycle + 60 * base_total + 60000;
    configure();
    gap_mode = gap;
    ready_mode = ready;
    send_beats(0, beat_total);
    wait_streams(40 * base_total + 20000);
  endtask

  // workload
  // with the input always valid the skid takes a beat just as an older one
  // is drained, so the handshake gaps replay the base counts of the beats a
  // fixed depth earlier
  task automatic check_pacing(output int best_depth);
    int depth;
    int mismatches;
    int best_mismatches;

    if (accept_count != beat_total)
      fail($sformatf("%0d beats accepted, %0d sent", accept_count, beat_total));

    best_depth = 0;
    best_mismatches = beat_total;
    for (depth = 1; depth <= 4; depth++) begin
      mismatches = 0;
      for (int k = depth + 1; k < beat_total - 1; k++)
        if (accept_cycle[k + 1] - accept_cycle[k] != 2 * beat_bases(k + 1 - depth))
          mismatches++;
      if (mismatches < best_mismatches) begin
        best_mismatches = mismatches;
        best_depth = depth;
      end
    end
    if (best_mismatches != 0) begin
      depth = best_depth;
      for (int k = depth + 1; k < beat_total - 1; k++)
        if (accept_cycle[k + 1] - accept_cycle[k] != 2 * beat_bases(k + 1 - depth))
          fail($sformatf("beats %0d and %0d accepted %0d cycles apart, expected %0d (two cycles for each of the %0d bases of beat %0d); %0d such gaps",
                         k, k + 1, accept_cycle[k + 1] - accept_cycle[k], 2 * beat_bases(k + 1 - depth), beat_bases(k + 1 - depth),
                         k + 1 - depth, best_mismatches));
    end
  endtask

  task automatic workload();
    int best_depth;
    int start;
    longint unsigned cycles;
    longint bases;
    longint figure;

    run_case(GAP_NONE, READY_ALWAYS);
    check_pacing(best_depth);

    // cycles per 1,000 bases issued, over the paced window
    start = best_depth + 1;
    cycles = accept_cycle[beat_total - 1] - accept_cycle[start];
    bases = 0;
    for (int j = start + 1 - best_depth; j <= beat_total - 1 - best_depth; j++)
      bases += beat_bases(j);
    figure = (1000 * cycles) / (bases + 1);
    $display("skid depth %0d beats, %0d cycles for %0d bases issued after the first %0d beats", best_depth, cycles, bases + 1, start);
    $display("FIGURE cycles_per_kbase %0d", figure);
    if (figure > 2000)
      fail($sformatf("%0d cycles per 1,000 bases", figure));
    check_statistics(1'b1);
  endtask

  // stalls
  task automatic stalls();
    int held;
    int starved;
    run_case(GAP_RANDOM, READY_RANDOM);
    check_statistics(1'b0);
    read_value(ADDRESS_HELD, held);
    read_value(ADDRESS_STARVED, starved);
    $display("%0d long m_axis_tready stretches, %0d of them held the core, %0d held steps, %0d starved steps",
             long_stretches, held_stretches, held, starved);
    if (held == 0)
      fail("back-pressure never held a step");
    if (starved == 0)
      fail("input starvation never starved a step");
  endtask

  // homopolymer
  // the gaps sweep across the point where the skid runs dry, so the core
  // waits one to three steps at changing phases of the runs
  task automatic homopolymer();
    int fill;
    int starved;
    int starved_before;
    watchdog_cycles = cycle + 60 * base_total + 60000;
    configure();
    ready_mode = READY_ALWAYS;
    gap_mode = GAP_NONE;
    read_value(ADDRESS_STARVED, starved_before);
    send_beats(0, 6);
    fill = 0;
    for (int k = 1; k < 6; k++)
      if (accept_cycle[k] - accept_cycle[k - 1] < 8)
        fill = k;
    sweep_base = 32 * (fill + 1) - 16;
    $display("skid takes %0d beats at once, starvation gaps from %0d cycles", fill + 1, sweep_base);
    gap_mode = GAP_SWEEP;
    send_beats(6, beat_total);
    read_value(ADDRESS_STARVED, starved);
    wait_streams(40 * base_total + 20000);
    check_statistics(1'b1);
    // a few idle steps before the first base fall inside the count
    $display("%0d starvation gaps, %0d starved steps while sending", sweep_events, starved - starved_before);
    if (starved - starved_before < sweep_events / 2)
      fail($sformatf("%0d starvation gaps starved only %0d steps", sweep_events, starved - starved_before));

    // the directed sweep on its own case, after both resets
    load_case("starve");
    power_on();
    starve(1'b1);
  endtask

  // directed starvation
  // every beat boundary of the case is starved, and the boundaries fall on
  // each of the first eight bases of blocks ended by BLOCK_SIZE and of blocks
  // that follow a BLOCK_SIZE end, and with all_ends also of blocks ended by TLAST
  task automatic starve(input bit all_ends);
    bit [8:0] seen [2];
    bit [8:0] after_size;
    int block;
    int points;
    int steps;
    int fewest;
    int waits;

    watchdog_cycles = cycle + 60 * base_total + 60000;
    configure();
    ready_mode = READY_ALWAYS;
    gap_mode = GAP_STARVE;
    starve_points = 0;
    send_beats(0, beat_total);
    wait_streams(40 * base_total + 20000);
    check_statistics(1'b1);

    // inside a block every starved boundary holds the core for exactly the
    // steps intended, drain steps aside
    seen = '{default: '0};
    after_size = '0;
    points = 0;
    waits = 0;
    fewest = 1 << 30;
    for (int k = 0; k < beat_total; k++)
      waits += beat_waits[k];
    for (int k = 1; k < beat_total; k++) begin
      block = beat_block[k];
      if (beat_offset[k] <= 8) begin
        seen[block_by_size[block]][beat_offset[k]] = 1'b1;
        if (block > 0 && block_by_size[block - 1])
          after_size[beat_offset[k]] = 1'b1;
      end
      if (beat_offset[k] > 0) begin
        steps = starve_count[k] - starve_count[k - 1];
        if (steps < 1)
          fail($sformatf("beat %0d, base %0d of block %0d, offered %0d steps late, starved no step", k, beat_offset[k], block,
                         starve_steps[k]));
        if (steps != starve_steps[k])
          fail($sformatf("beat %0d, base %0d of block %0d, offered %0d steps late, starved %0d steps", k, beat_offset[k], block,
                         starve_steps[k], steps));
        fewest = steps < fewest ? steps : fewest;
        points++;
      end
    end
    $display("%0d starved beat boundaries, %0d inside blocks with %0d or more starved steps each, %0d block starts after a full drain",
             starve_points, points, fewest, waits);
    if ((all_ends && seen[0][7:0] != 8'hFF) || seen[1][7:0] != 8'hFF || after_size[7:0] != 8'hFF)
      fail($sformatf("starved bases %09b of blocks ended by TLAST, %09b of blocks ended by BLOCK_SIZE, %09b after a size end",
                     seen[0], seen[1], after_size));
  endtask

  // block ends by BLOCK_SIZE with one to four bases of the next block in the
  // same beat, and then no input
  // after the handshake of the second beat at most the 32 bases of both beats
  // issue, then the drain steps, and the last decisions of the block cross the
  // pipeline (c0 to c11) and the output unit in fewer than 40 cycles
  localparam int SIZE_DRAIN_LIMIT = 2 * (32 + DRAIN_STEPS) + 40;

  task automatic size_drain();
    longint unsigned stopped;
    int waited;
    int slowest;
    string what;

    watchdog_cycles = cycle + 20000;
    slowest = 0;
    for (int size = 31; size >= 28; size--) begin
      if (size != 31)
        load_case($sformatf("size_drain_%0d", size));
      configure();
      ready_mode = READY_ALWAYS;
      gap_mode = GAP_NONE;
      for (int phase = 0; phase < 2; phase++) begin
        // core reset released at one cfg_clk phase, beats sent at either
        do
          @(negedge clk);
        while (cfg_clk != 1'b0);
        restart_stream();
        do
          @(negedge clk);
        while (cfg_clk != phase);

        if (size == 31)
          what = $sformatf("BLOCK_SIZE %0d, 1 base of block 1 in the input, beats at cfg_clk phase %0d", size, phase);
        else
          what = $sformatf("BLOCK_SIZE %0d, %0d bases of block 1 in the input, beats at cfg_clk phase %0d", size, 32 - size, phase);
        send_beats(0, 2);
        stopped = cycle;
        wait_trailers(1, SIZE_DRAIN_LIMIT, what);
        waited = int'(cycle - stopped);
        slowest = waited > slowest ? waited : slowest;

        // the first base of block 1 issues once the drain has ended
        repeat (20) @(negedge clk);
        expect_read(ADDRESS_BASES, beat_bases(0) + beat_bases(1), OKAY);
        expect_read(ADDRESS_BLOCKS, 1, OKAY);
        expect_read(ADDRESS_SIZE_ENDS, 1, OKAY);
        if (trailers_seen[0] != 1 || trailers_seen[1] != 1)
          fail($sformatf("%s: a trailer of block 1 before its last beat", what));

        send_beats(2, beat_total);
        wait_streams(2000);
        check_statistics(1'b1);
        $display("%s: trailers of block 0 after %0d cycles", what, waited);
      end
    end
    $display("block 0 drained within %0d cycles of the last handshake, limit %0d", slowest, SIZE_DRAIN_LIMIT);
  endtask

  // plain cases
  task automatic plain();
    run_case(GAP_NONE, READY_ALWAYS);
    check_statistics(1'b0);
  endtask

  // blocks cut by BLOCK_SIZE late in a beat start while the next beat waits
  // in the skid, so they keep the two-cycle pace as blocks ended by TLAST do
  task automatic block_size();
    int depth;
    run_case(GAP_NONE, READY_ALWAYS);
    check_pacing(depth);
    $display("%0d beats paced at two cycles per base, skid depth %0d beats", beat_total, depth);
    check_statistics(1'b0);
  endtask

  // drain
  task automatic drain();
    run_case(GAP_DRAIN, READY_ALWAYS);
    $display("%0d drains waited out, %0d blocks started during a drain", drain_waits, drain_resumes);
    check_statistics(1'b0);
  endtask

  task automatic run_all();
    case (test)
      "workload":
        workload();
      "stalls":
        stalls();
      "homopolymer":
        homopolymer();
      "short_blocks":
        plain();
      "block_size":
        block_size();
      "learn_rate":
        plain();
      "drain":
        drain();
      "size_drain": begin
        size_drain();
        load_case("size_starve");
        power_on();
        starve(1'b0);
      end
      "size_starve":
        starve(1'b0);
      "regs":
        registers();
      "resets":
        resets();
      default:
        fail($sformatf("unknown test %s", test));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test)
      "stalls", "drain":
        case_name = "random";
      "regs", "resets":
        case_name = "short_blocks";
      "size_drain":
        case_name = "size_drain_31";
      default:
        case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    load_case(case_name);
    power_on();
    run_all();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // registers
  int meetings = 0;

  task automatic meet(input logic [7:0] address, input logic [31:0] old_value, input logic [31:0] new_value, input int offset);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int step;
    realtime write_taken;
    realtime read_taken;
    realtime write_answered;
    logic [31:0] data;

    expect_write(address, old_value, 4'hF, OKAY);
    cfg_step();
    s_axil_awaddr = address;
    s_axil_wdata = new_value;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = address;
    s_axil_awvalid = offset >= 0;
    s_axil_wvalid = offset >= 0;
    s_axil_arvalid = offset <= 0;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    step = 0;
    while (!(b_done && r_done)) begin
      cfg_step();
      step++;
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        read_taken = ar_time;
        s_axil_arvalid = 1'b0;
      end
      if (b_fire) begin
        b_done = 1'b1;
        write_answered = b_time;
        if (b_resp !== OKAY)
          fail($sformatf("write to 0x%02h meeting a read: response %02b", address, b_resp));
      end
      if (r_fire) begin
        r_done = 1'b1;
        data = r_data;
        if (r_resp !== OKAY)
          fail($sformatf("read of 0x%02h meeting a write: response %02b", address, r_resp));
      end
      if (aw_fire || w_fire)
        write_taken = aw_time > w_time ? aw_time : w_time;
      if (step == -offset && !aw_done) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (step == offset && !ar_done)
        s_axil_arvalid = 1'b1;
      if (step > 100)
        fail($sformatf("write and read of 0x%02h did not complete", address));
    end

    if (read_taken == write_taken) begin
      meetings++;
      if (data !== old_value)
        fail($sformatf("read of 0x%02h taken in the cycle of a write of %08h returned %08h, expected the old value %08h",
                       address, new_value, data, old_value));
    end else if (read_taken < write_taken && data !== old_value) begin
      fail($sformatf("read of 0x%02h taken before a write returned %08h, expected %08h", address, data, old_value));
    end else if (read_taken > write_answered && data !== new_value) begin
      fail($sformatf("read of 0x%02h taken after a write was answered returned %08h, expected %08h", address, data, new_value));
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("read of 0x%02h during a write returned %08h, neither %08h nor %08h", address, data, old_value, new_value));
    end
    expect_read(address, new_value, OKAY);
  endtask

  // LEARN_RATE writes meeting block starts
  // blocks of one to three bases code their bytes from the initial weights,
  // so only the trailer shows the rate taken. each starts on an idle core a
  // swept number of cycles after a write, and takes the old or the new rate,
  // the new one from a single offset on
  localparam int TRIAL_OFFSETS = 12;
  int trials = 0;
  int trial_offset [BLOCK_DEPTH];
  int trial_old [BLOCK_DEPTH];
  int trial_new [BLOCK_DEPTH];

  task automatic rate_write(input int value);
    expect_write(ADDRESS_LEARN_RATE, value, 4'hF, OKAY);
  endtask

  task automatic send_with_trials();
    int block;
    int rate;

    for (int b = 0; b < block_total; b++)
      learn_rate_free[b] = block_length[b] <= 3;
    rate = case_learn_rate;
    block = 0;
    trials = 0;
    for (int k = 0; k < beat_total; k++) begin
      // a beat holds at most one short block, which starts in it
      if (block < block_total && block_first_beat[block] == k && learn_rate_free[block]) begin
        s_axis_tvalid = 1'b0;
        repeat (80) @(negedge clk);
        do
          @(negedge clk);
        while (cfg_clk != 1'b1);
        trial_offset[block] = trials % TRIAL_OFFSETS;
        trial_old[block] = rate;
        rate = 5 + trials;
        trial_new[block] = rate;
        trials++;
        fork
          rate_write(rate);
        join_none
        repeat (trial_offset[block]) @(negedge clk);
      end else if (block < block_total && block_first_beat[block] == k && rate != case_learn_rate) begin
        s_axis_tvalid = 1'b0;
        repeat (80) @(negedge clk);
        rate = case_learn_rate;
        rate_write(rate);
      end
      present_beat(k);
      do
        @(negedge clk);
      while (!s_fire);
      s_axis_tvalid = 1'b0;
      while (block < block_total && block_first_beat[block] <= k)
        block++;
    end
  endtask

  task automatic check_trials();
    int first_new;
    int last_old;
    int outcome;

    first_new = TRIAL_OFFSETS;
    last_old = -1;
    for (int b = 0; b < block_total; b++) begin
      if (!learn_rate_free[b])
        continue;
      if (trailer_learn_rate[b] == trial_new[b])
        outcome = 1;
      else if (trailer_learn_rate[b] == trial_old[b])
        outcome = 0;
      else
        fail($sformatf("block %0d took LEARN_RATE %0d, neither the old %0d nor the new %0d", b, trailer_learn_rate[b],
                       trial_old[b], trial_new[b]));
      if (outcome == 1 && trial_offset[b] < first_new)
        first_new = trial_offset[b];
      if (outcome == 0 && trial_offset[b] > last_old)
        last_old = trial_offset[b];
    end
    $display("LEARN_RATE writes %0d cycles or more before the beat reach its block, %0d cycles or fewer do not",
             last_old + 1, first_new - 1);
    if (last_old >= first_new)
      fail($sformatf("a beat offered %0d cycles after a write took the new rate, and one %0d cycles after took the old",
                     first_new, last_old));
    if (last_old < 0 || first_new >= TRIAL_OFFSETS)
      fail("the offsets did not cross the block start");
  endtask

  // a second request offered while the first response waits
  task automatic one_at_a_time();
    int steps;

    // idle with both response readies low, so that no response may appear
    cfg_step();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (4) cfg_step();
    if (s_axil_bvalid || s_axil_rvalid)
      fail("response valid while no request was made");

    s_axil_awaddr = ADDRESS_LEARN_RATE;
    s_axil_wdata = 32'h51;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDRESS_BLOCK_SIZE;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    steps = 0;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || !s_axil_bvalid || !s_axil_rvalid) begin
      cfg_step();
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (ar_fire)
        s_axil_arvalid = 1'b0;
      if (++steps > 50)
        fail("first write and read got no response");
    end

    s_axil_wdata = 32'h52;
    s_axil_araddr = ADDRESS_LEARN_RATE;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    repeat (4) begin
      cfg_step();
      if (aw_fire || w_fire || ar_fire)
        fail($sformatf("request taken while the response before it waits (aw %0d w %0d ar %0d)", aw_fire, w_fire, ar_fire));
    end

    if (s_axil_bresp !== OKAY || s_axil_rresp !== OKAY || s_axil_rdata !== 32'h0022_6677)
      fail($sformatf("held responses: write %02b, read %08h %02b", s_axil_bresp, s_axil_rdata, s_axil_rresp));
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    steps = 0;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      cfg_step();
      if (aw_fire)
        s_axil_awvalid = 1'b0;
      if (w_fire)
        s_axil_wvalid = 1'b0;
      if (ar_fire)
        s_axil_arvalid = 1'b0;
      if (++steps > 50)
        fail("second write and read not taken after the first responses");
    end
    repeat (8) cfg_step();
    expect_read(ADDRESS_LEARN_RATE, 32'h52, OKAY);
  endtask

  task automatic registers();
    logic [7:0] unmapped [6] = '{8'h0C, 8'h2C, 8'h30, 8'h80, 8'hFC, 8'h0E};
    logic [7:0] statistics [6] = '{ADDRESS_BASES, ADDRESS_BLOCKS, ADDRESS_SIZE_ENDS, ADDRESS_BYTES0, ADDRESS_BYTES1, ADDRESS_HELD};
    int idle [2];
    watchdog_cycles = cycle + 60 * base_total + 80000;

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE, OKAY);
    expect_read(ADDRESS_LEARN_RATE, LEARN_RATE_RESET, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, BLOCK_SIZE_RESET, OKAY);
    foreach (statistics[i])
      expect_read(statistics[i], 0, OKAY);

    // an idle core counts starved steps, one every two cycles
    read_value(ADDRESS_STARVED, idle[0]);
    if (idle[0] > (cycle - release_cycle) / 2 + 1)
      fail($sformatf("STAT_STARVED reads %0d only %0d cycles after reset", idle[0], cycle - release_cycle));
    read_value(ADDRESS_STARVED, idle[1]);
    if (idle[1] <= idle[0] || idle[1] - idle[0] > 8)
      fail($sformatf("STAT_STARVED went from %0d to %0d over one read", idle[0], idle[1]));

    // unmapped and byte addresses
    foreach (unmapped[i])
      expect_read(unmapped[i], 0, DECERR);
    expect_read(8'h01, ID_VALUE, OKAY);
    expect_read(8'h03, ID_VALUE, OKAY);
    expect_read(8'h06, LEARN_RATE_RESET, OKAY);
    expect_read(8'h0B, BLOCK_SIZE_RESET, OKAY);

    // read-only and unmapped writes
    expect_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(ADDRESS_ID, ID_VALUE, OKAY);
    foreach (statistics[i]) begin
      expect_write(statistics[i], 32'h0123_4567, 4'hF, SLVERR);
      expect_read(statistics[i], 0, OKAY);
    end
    expect_write(ADDRESS_STARVED, 32'h0, 4'hF, SLVERR);
    foreach (unmapped[i])
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    expect_read(ADDRESS_LEARN_RATE, LEARN_RATE_RESET, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, BLOCK_SIZE_RESET, OKAY);

    // unused bits and byte strobes
    expect_write(ADDRESS_LEARN_RATE, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_LEARN_RATE, 32'h0000_00FF, OKAY);
    expect_write(ADDRESS_LEARN_RATE, 32'h1234_5600, 4'hE, OKAY);
    expect_read(ADDRESS_LEARN_RATE, 32'h0000_00FF, OKAY);
    expect_write(ADDRESS_LEARN_RATE, 32'hFFFF_FF11, 4'h1, OKAY);
    expect_read(ADDRESS_LEARN_RATE, 32'h0000_0011, OKAY);
    expect_write(ADDRESS_LEARN_RATE, 32'h0000_0000, 4'h0, OKAY);
    expect_read(ADDRESS_LEARN_RATE, 32'h0000_0011, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h00FF_FFFF, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'h00AB_CDEF, 4'hF, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'h1122_3344, 4'b0001, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h00AB_CD44, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'h1122_3344, 4'b0010, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h00AB_3344, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'h1122_3344, 4'b0100, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h0022_3344, OKAY);
    expect_write(ADDRESS_BLOCK_SIZE, 32'hFFFF_FFFF, 4'b1000, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h0022_3344, OKAY);
    expect_write(8'h0A, 32'h0055_6677, 4'b0011, OKAY);
    expect_read(ADDRESS_BLOCK_SIZE, 32'h0022_6677, OKAY);

    one_at_a_time();

    // address and data apart, responses held back
    expect_write(ADDRESS_LEARN_RATE, 32'h21, 4'hF, OKAY, 0, 3);
    expect_read(ADDRESS_LEARN_RATE, 32'h21, OKAY);
    expect_write(ADDRESS_LEARN_RATE, 32'h22, 4'hF, OKAY, 4, 0);
    expect_read(ADDRESS_LEARN_RATE, 32'h22, OKAY);
    response_stall = 1'b1;
    for (int i = 0; i < 8; i++) begin
      expect_write(ADDRESS_BLOCK_SIZE, 32'h100 + i, 4'hF, OKAY);
      expect_read(ADDRESS_BLOCK_SIZE, 32'h100 + i, OKAY);
      expect_read(8'h2C, 0, DECERR);
    end
    response_stall = 1'b0;

    // a write and a read on one register
    for (int offset = -2; offset <= 2; offset++) begin
      meet(ADDRESS_LEARN_RATE, 32'h31 + offset + 2, 32'h41 + offset + 2, offset);
      meet(ADDRESS_BLOCK_SIZE, 32'h00_3100 + offset + 2, 32'h00_4100 + offset + 2, offset);
    end
    if (meetings == 0)
      fail("a write and a read were never taken in the same cycle");

    // traffic with LEARN_RATE writes meeting block starts
    configure();
    ready_mode = READY_ALWAYS;
    send_with_trials();
    wait_streams(40 * base_total + 20000);
    check_trials();
    check_statistics(1'b0);
  endtask

  // resets
  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;
  bit reading = 0;

  task automatic statistics_read_in_reset();
    logic [31:0] data;
    logic [1:0] response;
    reading = 1'b1;
    repeat (2) @(negedge clk);
    axil_read(ADDRESS_BASES, data, response);
    if (response !== SLVERR || data !== 0)
      fail($sformatf("STAT_BASES read during core reset: %08h response %02b, expected 00000000 response %02b", data, response, SLVERR));
    reading = 1'b0;
  endtask

  task automatic stop_sender();
    if (!sending)
      return;
    stop_send = 1'b1;
    while (sending)
      @(negedge clk);
    stop_send = 1'b0;
  endtask

  // the pins fall at a clk falling edge with cfg_clk at level phase, in
  // either clk cycle of a cfg_clk period. every port stays valid through the
  // reset, so the held requests are the accesses in the first cycle after it
  task automatic pulse_reset(input int kind, input bit phase);
    longint unsigned pin_cycle;
    int first_beat;
    int steps;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    logic [31:0] data;

    // BLOCK_SIZE set away from its reset value, above every block of the case
    if (kind != RESET_CORE) begin
      while (reading)
        @(negedge clk);
      expect_write(ADDRESS_BLOCK_SIZE, 32'h0003_0000, 4'hF, OKAY);
    end
    if (kind != RESET_CFG)
      stop_sender();
    do
      @(negedge clk);
    while (cfg_clk != phase);

    if (kind != RESET_CFG) begin
      present_beat(0);
      rst_n = 1'b0;
      rearm[0] = 1'b1;
      rearm[1] = 1'b1;
      ready_mode = READY_ALWAYS;
    end
    if (kind != RESET_CORE) begin
      cfg_rst_n = 1'b0;
      s_axil_awaddr = ADDRESS_LEARN_RATE;
      s_axil_wdata = LEARN_RATE_RESET;
      s_axil_wstrb = 4'hF;
      s_axil_araddr = ADDRESS_BLOCK_SIZE;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_arvalid = 1'b1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
    if (kind == RESET_CORE)
      fork
        statistics_read_in_reset();
      join_none
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    pin_cycle = cycle;
    if (kind != RESET_CFG)
      release_cycle = pin_cycle + SYNC_STAGES;

    if (kind != RESET_CFG) begin
      first_beat = accept_count;
      fork
        send_beats(0, beat_total);
      join_none
      while (accept_count == first_beat)
        @(negedge clk);
      if (accept_cycle[first_beat] != pin_cycle + SYNC_STAGES)
        fail($sformatf("first beat after core reset taken %0d cycles after rst_n rose, expected %0d",
                       accept_cycle[first_beat] - pin_cycle, SYNC_STAGES));
    end

    if (kind != RESET_CORE) begin
      {aw_done, w_done, ar_done, b_done, r_done} = '0;
      steps = 0;
      while (!(b_done && r_done)) begin
        cfg_step();
        steps++;
        if (aw_fire) begin
          aw_done = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (w_fire) begin
          w_done = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (ar_fire) begin
          ar_done = 1'b1;
          s_axil_arvalid = 1'b0;
        end
        if (steps == SYNC_STAGES + 1 && !(aw_done && w_done && ar_done))
          fail($sformatf("requests held through the configuration reset not taken in the first cycle after it (aw %0d w %0d ar %0d)",
                         aw_done, w_done, ar_done));
        if (b_fire) begin
          b_done = 1'b1;
          if (b_resp !== OKAY)
            fail($sformatf("LEARN_RATE write after configuration reset: response %02b", b_resp));
        end
        if (r_fire) begin
          r_done = 1'b1;
          data = r_data;
          if (r_resp !== OKAY || data !== BLOCK_SIZE_RESET)
            fail($sformatf("BLOCK_SIZE read in the first cycle after configuration reset: %08h response %02b, expected %08h",
                           data, r_resp, BLOCK_SIZE_RESET));
        end
        if (steps > 50)
          fail("requests held through the configuration reset got no response");
      end
      expect_read(ADDRESS_ID, ID_VALUE, OKAY);
      expect_read(ADDRESS_LEARN_RATE, LEARN_RATE_RESET, OKAY);
      expect_read(ADDRESS_BLOCK_SIZE, BLOCK_SIZE_RESET, OKAY);
    end
    $display("%s reset at cfg_clk phase %0d, cycle %0d",
             kind == RESET_CORE ? "core" : kind == RESET_CFG ? "configuration" : "core and configuration", phase, pin_cycle);
  endtask

  task automatic wait_beats(input int count);
    int first;
    first = accept_count;
    while (accept_count - first < count)
      @(negedge clk);
  endtask

  task automatic resets();
    int held_limit;
    watchdog_cycles = cycle + 400 * base_total + 200000;
    if (case_learn_rate != LEARN_RATE_RESET || case_block_size != BLOCK_SIZE_RESET)
      fail("the resets run needs a case coded with the reset values of LEARN_RATE and BLOCK_SIZE");
    configure();

    // core reset while back-pressure holds the pipeline
    ready_mode = READY_ALWAYS;
    fork
      send_beats(0, beat_total);
    join_none
    while (word_index[0] < 10)
      @(negedge clk);
    ready_mode = READY_HELD;
    held_limit = 0;
    while (held_run < 48) begin
      @(negedge clk);
      held_limit++;
      if (held_limit > 20000)
        fail("back-pressure did not hold the core");
    end
    pulse_reset(RESET_CORE, 1'b1);

    // configuration reset alone, then core reset alone at the other phase
    ready_mode = READY_RANDOM;
    wait_beats(beat_total / 3);
    pulse_reset(RESET_CFG, 1'b0);
    wait_beats(beat_total / 3);
    pulse_reset(RESET_CORE, 1'b0);

    // configuration reset at the other phase, then both resets together
    wait_beats(beat_total / 3);
    pulse_reset(RESET_CFG, 1'b1);
    wait_beats(beat_total / 4);
    pulse_reset(RESET_BOTH, 1'b0);
    wait_beats(beat_total / 3);
    pulse_reset(RESET_BOTH, 1'b1);

    // a configuration reset in the last stream, which must complete
    wait_beats(beat_total / 2);
    pulse_reset(RESET_CFG, 1'b0);
    wait_streams(40 * base_total + 20000);
    check_statistics(1'b0);
    expect_read(ADDRESS_LEARN_RATE, LEARN_RATE_RESET, OKAY);

    // each reset in every clk cycle of a transfer between the clocks
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      transfer_sweep(kind, 1'b0);
      transfer_sweep(kind, 1'b1);
    end
  endtask

  // resets meeting transfers between the clocks
  // a trial offers a LEARN_RATE write, and then the one-base block 0, or a
  // STAT_BASES read at a fixed cfg_clk phase. the pins fall one clk cycle
  // later in each trial, so the first edge of the synchronized reset passes
  // every clk cycle from the request to the shadow copy at the block start or
  // to the read response. the master shares cfg_rst_n and drops a request
  // when its own synchronizer, which cfg_in_reset models, asserts the reset
  localparam int WRITE_PINS_FIRST = -12;
  localparam int WRITE_PINS_LAST = 10;
  localparam int READ_PINS_FIRST = -11;
  localparam int READ_PINS_LAST = 4;
  localparam int TRIAL_BEAT = 6;
  localparam int TRIAL_BASES = 6;

  int trial_number = 0;

  task automatic restart_stream();
    rst_n = 1'b0;
    rearm[0] = 1'b1;
    rearm[1] = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle + SYNC_STAGES;
    while (rearm[0] || rearm[1])
      @(negedge clk);
  endtask

  task automatic transfer_trial(input int kind, input bit read, input int pin_at, output byte outcome, output bit early_write);
    int first;
    int last;
    int old_value;
    int new_value;
    int value;
    bit offered;
    bit abandoned;
    bit answered;
    bit [2:0] taken;
    bit beat_offered;
    bit beat_taken;
    bit during;
    realtime offered_time;
    realtime accepted_time;
    realtime answered_time;
    realtime beat_time;
    logic [1:0] response;
    logic [31:0] data;
    string what;
    string reset_name;

    trial_number++;
    old_value = 20 + trial_number % 64;
    new_value = 100 + trial_number % 128;
    reset_name = kind == RESET_CORE ? "core" : kind == RESET_CFG ? "configuration" : "core and configuration";
    what = $sformatf("%s reset %0d cycles after the %s", reset_name, pin_at, read ? "STAT_BASES read" : "LEARN_RATE write");
    trial = what;
    restart_stream();
    if (read) begin
      expect_write(ADDRESS_LEARN_RATE, case_learn_rate, 4'hF, OKAY);
      send_beats(0, 3);
      wait_trailers(3, 2000, what);
    end else begin
      expect_write(ADDRESS_LEARN_RATE, old_value, 4'hF, OKAY);
    end
    free_count = 0;

    // timeline in clk cycles, with a cfg_clk edge just before cycle 0
    first = pin_at < 0 ? pin_at : 0;
    last = (pin_at > TRIAL_BEAT ? pin_at : TRIAL_BEAT) + CORE_RESET_CYCLES + 24;
    {offered, abandoned, answered, beat_offered, beat_taken} = '0;
    taken = '0;
    accepted_time = 0;
    do
      @(negedge clk);
    while (cfg_clk != (first % 2 == 0));
    for (int t = first; t <= last; t++) begin
      if (t > first)
        @(negedge clk);

      // pins
      if (t == pin_at) begin
        if (kind != RESET_CFG) begin
          rst_n = 1'b0;
          rearm[0] = 1'b1;
          rearm[1] = 1'b1;
        end
        if (kind != RESET_CORE)
          cfg_rst_n = 1'b0;
      end
      if (t == pin_at + CORE_RESET_CYCLES) begin
        if (kind != RESET_CFG)
          release_cycle = cycle + SYNC_STAGES;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end

      // master
      if (offered && !abandoned && !answered) begin
        if (!taken[0] && aw_time > offered_time) begin
          taken[0] = 1'b1;
          s_axil_awvalid = 1'b0;
        end
        if (!taken[1] && w_time > offered_time) begin
          taken[1] = 1'b1;
          s_axil_wvalid = 1'b0;
        end
        if (!taken[2] && ar_time > offered_time) begin
          taken[2] = 1'b1;
          s_axil_arvalid = 1'b0;
        end
        if (accepted_time == 0 && (read ? taken[2] : taken[0] && taken[1]))
          accepted_time = read ? ar_time : aw_time > w_time ? aw_time : w_time;
        if ((read ? r_time : b_time) > offered_time) begin
          answered = 1'b1;
          answered_time = read ? r_time : b_time;
          response = read ? r_resp : b_resp;
          data = r_data;
        end else if (cfg_in_reset) begin
          abandoned = 1'b1;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_arvalid = 1'b0;
        end
      end
      if (!offered && t >= 0 && !cfg_in_reset) begin
        offered = 1'b1;
        offered_time = $realtime;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        if (read) begin
          s_axil_araddr = ADDRESS_BASES;
          s_axil_arvalid = 1'b1;
        end else begin
          s_axil_awaddr = ADDRESS_LEARN_RATE;
          s_axil_wdata = new_value;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = 1'b1;
          s_axil_wvalid = 1'b1;
        end
      end

      // block 0, after the write unless only the configuration is reset
      if (!read) begin
        if (beat_offered && !beat_taken && s_fire) begin
          beat_taken = 1'b1;
          beat_time = $realtime;
          s_axis_tvalid = 1'b0;
        end
        if (!beat_offered && t >= TRIAL_BEAT && (kind == RESET_CFG || ((answered || abandoned) && rst_n && !core_in_reset))) begin
          present_beat(0);
          beat_offered = 1'b1;
        end
      end
    end

    if (offered && !answered && !abandoned)
      fail($sformatf("%s: no response", what));
    if (!read) begin
      if (!beat_offered)
        fail($sformatf("%s: block 0 never offered", what));
      while (!beat_taken) begin
        @(negedge clk);
        if (s_fire) begin
          beat_taken = 1'b1;
          beat_time = $realtime;
          s_axis_tvalid = 1'b0;
        end
      end

      // a beat taken before the core reset acted is dropped with its block
      if (kind != RESET_CFG && beat_time < core_acts_first)
        send_beats(0, 1);
    end
    wait_trailers(read ? 0 : 1, 2000, what);

    // outcome
    early_write = 1'b0;
    if (read) begin
      during = kind != RESET_CFG && accepted_time >= core_acts_first && accepted_time <= core_acts_last;
      if (kind == RESET_CORE && !answered)
        fail($sformatf("%s: no response", what));
      if (!answered) begin
        outcome = "-";
      end else if (during) begin
        outcome = "E";
        if (response !== SLVERR || data !== 0)
          fail($sformatf("%s: taken during the core reset, %08h response %02b, expected 00000000 response %02b", what, data,
                         response, SLVERR));
      end else begin
        value = kind != RESET_CFG && accepted_time > core_acts_last ? 0 : TRIAL_BASES;
        outcome = value == 0 ? "Z" : "C";
        if (response !== OKAY || data !== value)
          fail($sformatf("%s: %08h response %02b, expected %08h response %02b", what, data, response, value, OKAY));
      end
    end else begin
      if (free_count < 2 || free_rates[free_count - 1] != free_rates[free_count - 2])
        fail($sformatf("%s: trailers of block 0 disagree on LEARN_RATE", what));
      value = free_rates[free_count - 1];
      outcome = value == new_value ? "N" : value == old_value ? "O" : value == LEARN_RATE_RESET ? "R" : "?";
      if (answered && response !== OKAY)
        fail($sformatf("%s: response %02b", what, response));
      case (kind)
        RESET_CORE: begin
          if (!answered)
            fail($sformatf("%s: no response", what));
          for (int i = 0; i < free_count; i++)
            if (free_rates[i] != new_value)
              fail($sformatf("%s: block 0 took LEARN_RATE %0d, expected %0d", what, free_rates[i], new_value));
          expect_read(ADDRESS_LEARN_RATE, new_value, OKAY);
        end
        RESET_CFG: begin
          // the old value only when the block may have started before the write's update
          if (outcome == "?" || (outcome == "N" && accepted_time == 0) || (outcome == "O" && answered && answered_time < beat_time))
            fail($sformatf("%s: block 0 took LEARN_RATE %0d (old %0d, new %0d, write accepted %0d, answered %0d)", what, value,
                           old_value, new_value, accepted_time != 0, answered));
          early_write = accepted_time != 0 && accepted_time < cfg_acts_first;
          expect_read(ADDRESS_LEARN_RATE, accepted_time > cfg_acts_last ? new_value : LEARN_RATE_RESET, OKAY);
        end
        default: begin
          value = accepted_time > cfg_acts_last ? new_value : LEARN_RATE_RESET;
          if (free_rates[free_count - 1] != value)
            fail($sformatf("%s: block 0 after the reset took LEARN_RATE %0d, expected %0d", what, free_rates[free_count - 1], value));
          for (int i = 0; i < free_count; i++)
            if (free_rates[i] != new_value && free_rates[i] != old_value && free_rates[i] != LEARN_RATE_RESET)
              fail($sformatf("%s: block 0 took LEARN_RATE %0d", what, free_rates[i]));
          expect_read(ADDRESS_LEARN_RATE, value, OKAY);
        end
      endcase
    end
  endtask

  // with a configuration reset alone, a write taken before the reset acts
  // holds until the reset's first edge, so as the pins fall later the block
  // changes once from the reset value to the written one
  task automatic transfer_sweep(input int kind, input bit read);
    string outcomes;
    byte outcome;
    bit early_write;
    bit now_new;
    bit seen [2];
    int first_pin;
    int last_pin;
    string reset_name;
    string transfer;

    reset_name = kind == RESET_CORE ? "core" : kind == RESET_CFG ? "configuration" : "core and configuration";
    transfer = read ? "STAT_BASES read" : "LEARN_RATE write";
    first_pin = read ? READ_PINS_FIRST : WRITE_PINS_FIRST;
    last_pin = read ? READ_PINS_LAST : WRITE_PINS_LAST;
    learn_rate_free[0] = !read;
    outcomes = "";
    now_new = 1'b0;
    seen = '{1'b0, 1'b0};
    for (int pin_at = first_pin; pin_at <= last_pin; pin_at++) begin
      transfer_trial(kind, read, pin_at, outcome, early_write);
      outcomes = {outcomes, string'(outcome)};
      if (early_write) begin
        if (now_new && outcome != "N")
          fail($sformatf("configuration reset %0d cycles after a LEARN_RATE write: block 0 took %s after a later reset took N",
                         pin_at, outcome));
        now_new = outcome == "N";
        seen[now_new] = 1'b1;
      end
    end
    learn_rate_free[0] = 1'b0;
    trial = "";
    $display("%s reset from %0d to %0d cycles after a %s: %s", reset_name, first_pin, last_pin, transfer, outcomes);
    if (kind == RESET_CFG && !read && !(seen[0] && seen[1]))
      fail("configuration resets after a LEARN_RATE write never crossed the shadow copy");
  endtask

endmodule
