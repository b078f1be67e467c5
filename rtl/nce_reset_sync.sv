module nce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic capture;

  // no asynchronous reset, because the scan flops of the library have none
  always_ff @(posedge clk) begin
    capture <= ~rst_n_in;
    rst_out <= capture;
  end

endmodule
