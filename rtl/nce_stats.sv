module nce_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        base_issued,
  input  logic        block_ended,
  input  logic        size_ended,
  input  logic        starved,
  input  logic        held,
  input  logic        fired,
  input  logic        coder0_valid,
  input  logic [3:0]  coder0_count,
  input  logic        coder1_valid,
  input  logic [3:0]  coder1_count,
  output logic [31:0] stat_bases,
  output logic [31:0] stat_blocks,
  output logic [31:0] stat_size_ends,
  output logic [31:0] stat_bytes0,
  output logic [31:0] stat_bytes1,
  output logic [31:0] stat_starved,
  output logic [31:0] stat_held
);

  logic [3:0] bytes0_added;
  logic [3:0] bytes1_added;

  // coder bytes, once per advance edge
  assign bytes0_added = (fired & coder0_valid) ? coder0_count : 4'd0;
  assign bytes1_added = (fired & coder1_valid) ? coder1_count : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_bases <= 32'd0;
      stat_blocks <= 32'd0;
      stat_size_ends <= 32'd0;
      stat_bytes0 <= 32'd0;
      stat_bytes1 <= 32'd0;
      stat_starved <= 32'd0;
      stat_held <= 32'd0;
    end else begin
      stat_bases <= stat_bases + {31'd0, base_issued};
      stat_blocks <= stat_blocks + {31'd0, block_ended};
      stat_size_ends <= stat_size_ends + {31'd0, size_ended};
      stat_bytes0 <= stat_bytes0 + {28'd0, bytes0_added};
      stat_bytes1 <= stat_bytes1 + {28'd0, bytes1_added};
      stat_starved <= stat_starved + {31'd0, starved};
      stat_held <= stat_held + {31'd0, held};
    end
  end

endmodule
