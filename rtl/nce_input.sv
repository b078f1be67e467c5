module nce_input #(
  parameter int AHEAD = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        base_valid,
  output logic [1:0]  base,
  output logic        base_tlast,
  output logic        base_ahead,
  input  logic        base_pop
);

  logic [31:0] entry_data [2];
  logic [3:0]  entry_user [2];
  logic        entry_last [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  entry_count;
  logic [1:0]  entry_count_next;
  logic        ready;
  logic        push;
  logic        pull;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_remaining;
  logic        beat_last;
  logic        beat_done;

  // skid buffer
  assign s_axis_tready = ready & ~rst;
  assign push = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= s_axis_tdata;
      entry_user[write_pointer] <= s_axis_tuser;
      entry_last[write_pointer] <= s_axis_tlast;
    end
  end

  assign entry_count_next = entry_count + {1'b0, push} - {1'b0, pull};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      ready <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pull) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= entry_count_next;
      ready <= ~entry_count_next[1];
    end
  end

  // unpacking
  assign beat_done = base_pop & (beat_remaining == 4'd0);
  assign pull = (entry_count != 2'd0) & (~beat_valid | beat_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (pull) begin
      beat_valid <= 1'b1;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pull) begin
      beat_data <= entry_data[read_pointer];
      beat_last <= entry_last[read_pointer];
      beat_remaining <= entry_last[read_pointer] ? entry_user[read_pointer] : 4'd15;
    end else if (base_pop) begin
      beat_data <= {2'b00, beat_data[31:2]};
      beat_remaining <= beat_remaining - 4'd1;
    end
  end

  assign base_valid = beat_valid;
  assign base = beat_data[1:0];
  assign base_tlast = beat_last & (beat_remaining == 4'd0);

  // bases that issue without further input
  // a beat waiting in the skid holds sixteen bases or ends with TLAST
  assign base_ahead = beat_last | (beat_remaining >= 4'(AHEAD - 1)) | (entry_count != 2'd0);

endmodule
