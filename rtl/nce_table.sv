module nce_table #(
  parameter bit HASHED = 1,
  parameter int BANKS  = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_a,
  input  logic        rd_valid,
  input  logic        bank,
  input  logic [7:0]  row,
  input  logic [7:0]  chk,
  input  logic [1:0]  base,
  input  logic        first,
  output logic [11:0] pA,
  output logic [11:0] pB
);

  localparam int WIDTH  = HASHED ? 128 : 64;
  localparam int SLOTS  = HASHED ? 2 : 1;
  localparam int MACROS = HASHED ? BANKS : 1;

  localparam logic [63:0]      INITIAL_SLOT = 64'h0080_0080_0080_0000;
  localparam logic [WIDTH-1:0] INITIAL_ROW  = {(WIDTH / 64){INITIAL_SLOT}};

  function automatic logic [4:0] rate(input logic [7:0] confidence);
    logic [4:0] result;
    result[0] = confidence < 8'd2;
    result[1] = confidence >= 8'd2 && confidence < 8'd6;
    result[2] = confidence >= 8'd6 && confidence < 8'd14;
    result[3] = confidence >= 8'd14 && confidence < 8'd30;
    result[4] = confidence >= 8'd30;
    return result;
  endfunction

  // Both directions share one adder. The step is inverted, its upper bits
  // are filled with ones for a falling counter, and the carry-in completes
  // the subtraction. Fill and carry take an inverted copy of the base from
  // its own register, which halves the load on the base in the update cycle.
  function automatic logic [15:0] adapt(input logic [15:0] counter, input logic falling, input logic [4:0] shift);
    logic [15:0] step;
    logic [15:0] mask;
    logic [15:0] addend;
    logic [16:0] sum;
    step = ({16{shift[0]}} & (counter >> 2))
         | ({16{shift[1]}} & (counter >> 3))
         | ({16{shift[2]}} & (counter >> 4))
         | ({16{shift[3]}} & (counter >> 5))
         | ({16{shift[4]}} & (counter >> 6));
    mask = ({16{shift[0]}} & 16'h3FFF)
         | ({16{shift[1]}} & 16'h1FFF)
         | ({16{shift[2]}} & 16'h0FFF)
         | ({16{shift[3]}} & 16'h07FF)
         | ({16{shift[4]}} & 16'h03FF);
    addend = ~step & (mask | {16{falling}});
    sum = {counter, 1'b1} + {addend, falling};
    return sum[16:1];
  endfunction

  function automatic logic [63:0] update(input logic [63:0] slot, input logic [4:0] shift, input logic node, input logic [1:0] falling);
    logic [7:0]  confidence;
    logic [15:0] second;
    logic [63:0] result;
    confidence = slot[63:56];
    second = adapt(node ? slot[55:40] : slot[39:24], falling[0], shift);
    result[7:0] = slot[7:0];
    result[23:8] = adapt(slot[23:8], falling[1], shift);
    result[39:24] = node ? slot[39:24] : second;
    result[55:40] = node ? second : slot[55:40];
    result[63:56] = (confidence == 8'hFF) ? confidence : confidence + 8'd1;
    return result;
  endfunction

  logic              start;
  logic              match;
  logic              flag;
  logic              read_bank;
  logic              lookup_valid;
  logic              lookup_bank;
  logic [7:0]        lookup_row;
  logic [7:0]        lookup_check;
  logic              lookup_node;
  logic [1:0]        lookup_falling;
  logic              select_forward;
  logic              select_initial;
  logic [MACROS-1:0] select_memory;
  logic [WIDTH-1:0]  read_data [MACROS];
  logic [WIDTH-1:0]  merged;
  logic [WIDTH-1:0]  lookup_data;
  logic [4:0]        lookup_rate [SLOTS];
  logic [WIDTH-1:0]  updated;
  logic [WIDTH-1:0]  pending_data;
  logic              pending_write;
  logic              pending_bank;
  logic [7:0]        pending_row;
  logic [11:0]       predict_first;
  logic [11:0]       predict_second;
  logic [MACROS*256-1:0] row_valid;

  assign read_bank = (MACROS == 2) ? bank : 1'b0;
  assign start = rd_valid && first;

  // forwarding and flag decode for the next cycle
  assign match = lookup_valid && row == lookup_row && read_bank == lookup_bank;
  assign flag = row_valid[{read_bank, row}];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (phase_a) begin
      lookup_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_a) begin
      lookup_bank    <= read_bank;
      lookup_row     <= row;
      lookup_check   <= chk;
      lookup_node    <= base[1];
      lookup_falling <= ~base;
      select_forward <= !first && match;
      select_initial <= first || !match && !flag;
      for (int k = 0; k < MACROS; k++) begin
        select_memory[k] <= !first && !match && flag && read_bank == 1'(k);
      end
    end
  end

  // row register
  // The selects are one-hot registers and the initial row is a constant, so
  // the macro output reaches the row register through a single and-or gate.
  always_comb begin
    merged = ({WIDTH{select_forward}} & pending_data) | ({WIDTH{select_initial}} & INITIAL_ROW);
    for (int k = 0; k < MACROS; k++) begin
      merged = merged | ({WIDTH{select_memory[k]}} & read_data[k]);
    end
  end

  // Row and update registers load on every edge, which keeps enable muxes
  // off both paths. Each is read only in the cycle after its load edge.
  always_ff @(posedge clk) begin
    lookup_data <= merged;
    pending_data <= updated;
  end

  // The rate is decoded from the confidence as the row is read, which keeps
  // the compare out of the update cycle and its adder.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_rate[s] <= rate(merged[64 * s + 56 +: 8]);
    end
  end

  // slot choice and update
  if (HASHED) begin : hashed
    logic [63:0] lower;
    logic [63:0] upper;
    logic [63:0] fresh;
    logic [63:0] chosen;
    logic        hit_lower;
    logic        hit_upper;
    logic        miss;
    logic        use_upper;

    assign lower = lookup_data[63:0];
    assign upper = lookup_data[127:64];
    assign fresh = update({INITIAL_SLOT[63:8], lookup_check}, 5'b00001, lookup_node, lookup_falling);

    assign hit_lower = lower[7:0] == lookup_check;
    assign hit_upper = upper[7:0] == lookup_check;
    assign miss = !hit_lower && !hit_upper;
    assign use_upper = !hit_lower && (hit_upper || upper[63:56] < lower[63:56]);

    assign updated[63:0] = use_upper ? lower : miss ? fresh : update(lower, lookup_rate[0], lookup_node, lookup_falling);
    assign updated[127:64] = !use_upper ? upper : miss ? fresh : update(upper, lookup_rate[1], lookup_node, lookup_falling);

    assign chosen = use_upper ? upper : lower;
    assign predict_first = miss ? 12'h800 : chosen[23:12];
    assign predict_second = miss ? 12'h800 : lookup_node ? chosen[55:44] : chosen[39:28];
  end else begin : direct
    logic [63:0] slot;

    assign slot = update(lookup_data[63:0], lookup_rate[0], lookup_node, lookup_falling);
    assign updated = {slot[63:8], 8'h00};

    assign predict_first = lookup_data[23:12];
    assign predict_second = lookup_node ? lookup_data[55:44] : lookup_data[39:28];
  end

  // predictions, held through the next two cycles
  always_ff @(posedge clk) begin
    if (phase_a && lookup_valid) begin
      pA <= predict_first;
      pB <= predict_second;
    end
  end

  // write back in the following phase b cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else if (phase_a) begin
      pending_write <= lookup_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_a) begin
      pending_bank <= lookup_bank;
      pending_row  <= lookup_row;
    end
  end

  // row valid flags
  always_ff @(posedge clk) begin
    if (rst || phase_a && start) begin
      row_valid <= '0;
    end else if (!phase_a && pending_write) begin
      row_valid[{pending_bank, pending_row}] <= 1'b1;
    end
  end

  // macros
  for (genvar k = 0; k < MACROS; k++) begin : bank_macro
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign enable = phase_a ? rd_valid && read_bank == 1'(k) : pending_write && pending_bank == 1'(k);
    assign write = !phase_a && pending_write;
    assign address = phase_a ? row : pending_row;

    if (HASHED) begin : wide
      nce_sram_256x128 sram (
        .clk  (clk),
        .ce   (enable),
        .we   (write),
        .addr (address),
        .wdata(pending_data),
        .rdata(read_data[k])
      );
    end else begin : narrow
      nce_sram_256x64 sram (
        .clk  (clk),
        .ce   (enable),
        .we   (write),
        .addr (address),
        .wdata(pending_data),
        .rdata(read_data[k])
      );
    end
  end

endmodule
