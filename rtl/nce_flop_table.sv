module nce_flop_table #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_a,
  input  logic        rd_valid,
  input  logic [3:0]  index,
  input  logic [1:0]  base,
  input  logic        first,
  output logic [11:0] pA,
  output logic [11:0] pB
);

  localparam int INDEX_BITS = (ENTRIES > 4) ? 4 : 2;

  localparam logic [63:0] INITIAL_SLOT = 64'h0080_0080_0080_0000;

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

  logic                  start;
  logic                  lookup_valid;
  logic [INDEX_BITS-1:0] lookup_index;
  logic                  lookup_node;
  logic [1:0]            lookup_falling;
  logic [63:0]           lookup_data;
  logic [4:0]            lookup_rate;
  logic [63:0]           updated;
  logic [55:0]           entry [ENTRIES];
  logic [ENTRIES-1:0]    entry_valid;

  assign start = rd_valid && first;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (phase_a) begin
      lookup_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_a) begin
      lookup_index   <= index[INDEX_BITS-1:0];
      lookup_node    <= base[1];
      lookup_falling <= ~base;
    end
  end

  // entry read, one cycle after the index
  always_ff @(posedge clk) begin
    if (entry_valid[lookup_index]) begin
      lookup_data <= {entry[lookup_index], 8'h00};
      lookup_rate <= rate(entry[lookup_index][55:48]);
    end else begin
      lookup_data <= INITIAL_SLOT;
      lookup_rate <= 5'b00001;
    end
  end

  assign updated = update(lookup_data, lookup_rate, lookup_node, lookup_falling);

  // predictions, held through the next two cycles
  always_ff @(posedge clk) begin
    if (phase_a && lookup_valid) begin
      pA <= lookup_data[23:12];
      pB <= lookup_node ? lookup_data[55:44] : lookup_data[39:28];
    end
  end

  // The entry is written at the end of the update cycle rather than a cycle
  // later as in the macro tables, so the next base needs no forwarding.
  always_ff @(posedge clk) begin
    if (phase_a && lookup_valid) begin
      entry[lookup_index] <= updated[63:8];
    end
  end

  // entry valid flags
  always_ff @(posedge clk) begin
    if (rst || phase_a && start) begin
      entry_valid <= '0;
    end else if (phase_a && lookup_valid) begin
      entry_valid[lookup_index] <= 1'b1;
    end
  end

endmodule
