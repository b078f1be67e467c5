module nce_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int MODELS = 5;
  parameter int CORE_RESET_CYCLES = 8;
  parameter int CHECK_CYCLES = 400;
  parameter int REPORT_LIMIT = 10;

  localparam logic [31:0] IDENTITY = {16'h4E43, 8'h00, 4'(MODELS), 4'd1};
  localparam int BLOCK_BASES = 20;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = 32'd0;
  logic [3:0]  s_axis_tuser = 4'd0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tid;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr = 8'd0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr = 8'd0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic checking = 1'b0;
  int   cycle = 0;
  int   unknowns = 0;
  int   errors = 0;
  int   words [2] = '{0, 0};
  logic trailer_seen [2] = '{1'b0, 1'b0};
  logic register_done = 1'b0;

  nce #(
    .MODELS (MODELS)
  ) dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  // cfg_clk is toggled in the same time step as the rising edge of clk, so
  // the two rising edges coincide and both domains sample before either updates
  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cfg_clk = ~cfg_clk;
  end

  // unknown check
  localparam int SIGNALS = 15;

  string names [SIGNALS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tid", "m_axis_tkeep",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "scan_out", "m_axis_tdata", "s_axil_bresp", "s_axil_rdata", "s_axil_rresp"
  };
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];

  task automatic expect_known(input int index, input logic unknown);
    if (unknown) begin
      unknowns++;
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("unknown %s at %0.3f ns (cycle %0d after reset)", names[index], $realtime, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      expect_known(0, $isunknown(s_axis_tready));
      expect_known(1, $isunknown(m_axis_tvalid));
      expect_known(2, $isunknown(m_axis_tlast));
      expect_known(3, $isunknown(m_axis_tid));
      expect_known(4, $isunknown(m_axis_tkeep));
      expect_known(5, $isunknown(s_axil_awready));
      expect_known(6, $isunknown(s_axil_wready));
      expect_known(7, $isunknown(s_axil_bvalid));
      expect_known(8, $isunknown(s_axil_arready));
      expect_known(9, $isunknown(s_axil_rvalid));
      expect_known(10, $isunknown(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        expect_known(11, $isunknown(m_axis_tdata));
      end
      if (s_axil_bvalid === 1'b1) begin
        expect_known(12, $isunknown(s_axil_bresp));
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known(13, $isunknown(s_axil_rdata));
        expect_known(14, $isunknown(s_axil_rresp));
      end
    end
  end

  // output back-pressure, one cycle in four
  always @(negedge clk) begin
    if (checking) begin
      m_axis_tready = (cycle % 4) != 3;
    end
  end

  // output words
  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (words[m_axis_tid] == 0 && !(m_axis_tlast === 1'b1 && m_axis_tdata[63] === 1'b1)) begin
        errors++;
        $display("error: first word of tid %0d is not an abort word (%h)", m_axis_tid, m_axis_tdata);
      end
      if (words[m_axis_tid] > 0 && m_axis_tlast === 1'b1) begin
        if (m_axis_tdata[40:16] !== 25'(BLOCK_BASES) || m_axis_tdata[15:0] !== 16'd0 || m_axis_tdata[56] !== 1'b1) begin
          errors++;
          $display("error: trailer of tid %0d is %h", m_axis_tid, m_axis_tdata);
        end
        trailer_seen[m_axis_tid] = 1'b1;
      end
      words[m_axis_tid]++;
    end
  end

  // stimulus
  task automatic send_beat(input logic [31:0] data, input logic [3:0] user, input logic last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      @(negedge clk);
      s_axil_awvalid = ~address_done;
      s_axil_wvalid = ~data_done;
    end
    s_axil_bready = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge cfg_clk);
    end
    if (s_axil_bresp !== 2'b00) begin
      errors++;
      $display("error: write of %h answered %b", address, s_axil_bresp);
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, input logic [31:0] expected);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    @(posedge cfg_clk);
    while (s_axil_arready !== 1'b1) begin
      @(posedge cfg_clk);
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge cfg_clk);
    end
    if (s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
      errors++;
      $display("error: read of %h gave %h (%b), expected %h", address, s_axil_rdata, s_axil_rresp, expected);
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // both resets at their minimum lengths, released together on a falling edge
  // of clk, which is 8 clk cycles and 4 cfg_clk cycles from time zero
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
  end

  initial begin
    wait (checking);
    repeat (10) @(negedge clk);
    register_write(8'h04, 32'h0000_0006);
    register_read(8'h04, 32'h0000_0006);
    register_read(8'h00, IDENTITY);
    register_done = 1'b1;
  end

  initial begin
    wait (checking);
    repeat (16) @(negedge clk);
    send_beat(32'h1B4E_E4B1, 4'd0, 1'b0);
    send_beat(32'h0000_00E4, 4'd3, 1'b1);
  end

  // result
  initial begin
    wait (checking);
    wait (cycle == CHECK_CYCLES);
    @(posedge clk);
    for (int tid = 0; tid < 2; tid++) begin
      if (!trailer_seen[tid]) begin
        errors++;
        $display("error: no trailer on tid %0d (%0d words)", tid, words[tid]);
      end
    end
    if (!register_done) begin
      errors++;
      $display("error: register accesses did not complete");
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 names[index], unknown_cycles[index], cycle, first_unknown[index]);
      end
    end
    $display("checked %0d cycles after reset, words %0d and %0d, unknown samples %0d, errors %0d",
             cycle, words[0], words[1], unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "control outputs unknown or traffic incomplete after reset");
    end
  end

endmodule
