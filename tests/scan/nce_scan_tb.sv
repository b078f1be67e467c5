`timescale 1ns/1ps

module nce_scan_tb;

  localparam int CHAINS = 16;
  localparam int BALANCE = 10;
  localparam int CHECKED = 256;
  localparam int MAX_CYCLES = 16384;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // shift mode: clk and cfg_clk in phase, scan_en high, every other input held
  nce dut (
    .clk            (clock),
    .cfg_clk        (clock),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (4'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tid     (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int                    length [CHAINS];
  int                    inversions [CHAINS];
  bit                    traced [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  int                    errors [CHAINS];
  int                    first_error [CHAINS];
  logic                  first_value [CHAINS];

  string description;
  int    file;
  string line;
  int    chain;
  int    flops;
  int    latches;
  int    inverters;
  int    longest;
  int    shortest;
  int    cycles;
  int    seed;
  int    cycle;
  int    source;
  logic  expected;
  bit    failed;

  initial begin
    // chain description
    if (!$value$plusargs("chains=%s", description)) begin
      $display("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(description, "r");
    if (file == 0) begin
      $display("cannot read %s", description);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d flops %d latches %d inversions %d", chain, flops, latches, inverters) == 4) begin
        if (chain >= 0 && chain < CHAINS) begin
          traced[chain] = 1'b1;
          length[chain] = flops;
          inversions[chain] = inverters;
        end
      end
    end
    $fclose(file);

    longest = 0;
    shortest = MAX_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      if (traced[c]) begin
        longest = length[c] > longest ? length[c] : longest;
        shortest = length[c] < shortest ? length[c] : shortest;
      end
      errors[c] = 0;
    end
    cycles = longest - 1 + CHECKED;
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    // shift
    // scan_in changes while the clock is low, and scan_out is sampled just before the next rising edge.
    // after rising edge k the last flop of a chain of length L holds the bit sent before edge k - L + 1
    seed = 1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $random(seed);
        sent[c][cycle] = scan_in[c];
      end
      #4 clock = 1'b1;
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        source = cycle - length[c] + 1;
        if (traced[c] && source >= 0 && source < CHECKED) begin
          expected = sent[c][source] ^ inversions[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              first_error[c] = cycle;
              first_value[c] = scan_out[c];
            end
            errors[c]++;
          end
        end
      end
      #1 clock = 1'b0;
    end

    // results
    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!traced[c]) begin
        $display("chain %2d not traced FAIL", c);
        failed = 1'b1;
      end else if (errors[c] != 0) begin
        $display("chain %2d length %0d inversions %0d FAIL: %0d of %0d bits wrong, first after edge %0d (scan_out %b)",
                 c, length[c], inversions[c], errors[c], CHECKED, first_error[c], first_value[c]);
        failed = 1'b1;
      end else begin
        $display("chain %2d length %0d inversions %0d PASS", c, length[c], inversions[c]);
      end
    end
    if (longest - shortest > BALANCE) begin
      $display("balance: longest %0d, shortest %0d, more than %0d apart FAIL", longest, shortest, BALANCE);
      failed = 1'b1;
    end else begin
      $display("balance: longest %0d, shortest %0d PASS", longest, shortest);
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
