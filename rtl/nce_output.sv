module nce_output #(
  parameter int MODELS = 6,
  parameter int WORD_BITS = 3,
  parameter int TRAILER_BITS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fired,
  input  logic        ov0,
  input  logic [63:0] obytes0,
  input  logic [3:0]  ocount0,
  input  logic        oend0,
  input  logic        ov1,
  input  logic [63:0] obytes1,
  input  logic [3:0]  ocount1,
  input  logic        oend1,
  input  logic        tr_push,
  input  logic [63:0] tr_word,
  output logic        room,
  output logic [3:0]  bytes0_add,
  output logic [3:0]  bytes1_add,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tid
);

  localparam int WORDS = 1 << WORD_BITS;
  localparam int TRAILERS = 1 << TRAILER_BITS;
  localparam logic [63:0] ABORT_WORD = (64'd1 << 63) | (64'd1 << 52) | (64'(MODELS) << 49);

  // two takes of one coder add at most three words: a full word, a partial
  // word and a full word that closes the block
  localparam int WORDS_PER_ROOM = 3;
  localparam int TRAILERS_PER_ROOM = 2;

  logic [1:0]       coder_valid;
  logic [1:0][63:0] coder_bytes;
  logic [1:0][3:0]  coder_count;
  logic [1:0]       coder_end;

  logic [1:0]       request;
  logic [1:0][63:0] offer_data;
  logic [1:0][2:0]  offer_size;
  logic [1:0]       offer_last;
  logic [1:0]       granted;
  logic [1:0]       lane_room;

  logic [63:0] trailer_data [TRAILERS];
  logic [TRAILER_BITS-1:0] trailer_write;

  logic        pick;
  logic        last_pick;
  logic        accept;
  logic        load;
  logic [63:0] pick_data;
  logic [7:0]  pick_keep;
  logic        pick_last;

  logic        out_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        skid_tid;

  assign coder_valid = {ov1, ov0};
  assign coder_bytes = {obytes1, obytes0};
  assign coder_count = {ocount1, ocount0};
  assign coder_end = {oend1, oend0};

  // trailer storage
  // both coders close the same blocks in the same order, so one array with a
  // read pointer per coder holds the trailers of both
  always_ff @(posedge clk) begin
    if (tr_push) begin
      trailer_data[trailer_write] <= tr_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_write <= '0;
    end else if (tr_push) begin
      trailer_write <= trailer_write + 1'b1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : coder_lane
    logic         take;
    logic [63:0]  incoming;
    logic [119:0] shifted;
    logic [119:0] merged;
    logic [3:0]   total;

    logic [55:0] pack_data;
    logic [2:0]  pack_count;
    logic        pack_close;
    logic        pack_close_next;

    logic        push;
    logic [63:0] push_data;
    logic [2:0]  push_size;
    logic        push_close;

    logic [63:0] buffer_data [WORDS];
    logic [2:0]  buffer_size [WORDS];
    logic        buffer_close [WORDS];
    logic [WORD_BITS-1:0] write_pointer;
    logic [WORD_BITS-1:0] read_pointer;
    logic [WORD_BITS:0]   buffer_count;
    logic [WORD_BITS:0]   buffer_count_next;
    logic [WORD_BITS+1:0] buffer_used_next;

    logic                  abort_pending;
    logic                  trailer_due;
    logic                  pop_word;
    logic                  pop_trailer;
    logic [TRAILER_BITS:0] trailer_count;
    logic [TRAILER_BITS:0] trailer_count_next;
    logic [TRAILER_BITS-1:0] trailer_pointer;

    assign take = fired & coder_valid[lane];

    // byte packer
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        if (j < coder_count[lane]) begin
          incoming[8*j +: 8] = coder_bytes[lane][8*j +: 8];
        end else begin
          incoming[8*j +: 8] = 8'd0;
        end
      end
    end

    assign shifted = {56'd0, incoming} << {pack_count, 3'b000};
    assign merged = shifted | {64'd0, pack_data};
    assign total = {1'b0, pack_count} + coder_count[lane];

    // word to the buffer
    // a take that ends a block beyond a full word leaves the partial word in
    // the packer with pack_close set, and it is pushed in the next cycle,
    // which never holds a take of the same coder
    always_comb begin
      push = 1'b0;
      push_data = merged[63:0];
      push_size = 3'd7;
      push_close = 1'b0;
      if (pack_close) begin
        push = 1'b1;
        push_data = {8'd0, pack_data};
        push_size = pack_count - 3'd1;
        push_close = 1'b1;
      end else if (take & total[3]) begin
        push = 1'b1;
        push_close = coder_end[lane] & (total[2:0] == 3'd0);
      end else if (take & coder_end[lane]) begin
        push = 1'b1;
        push_size = total[2:0] - 3'd1;
        push_close = 1'b1;
      end
    end

    assign pack_close_next = ~pack_close & take & total[3] & coder_end[lane] & (total[2:0] != 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        pack_data <= '0;
        pack_count <= '0;
        pack_close <= 1'b0;
      end else if (pack_close) begin
        pack_data <= '0;
        pack_count <= '0;
        pack_close <= 1'b0;
      end else if (take) begin
        pack_close <= pack_close_next;
        if (total[3]) begin
          pack_data <= merged[119:64];
          pack_count <= total[2:0];
        end else if (coder_end[lane]) begin
          pack_data <= '0;
          pack_count <= '0;
        end else begin
          pack_data <= merged[55:0];
          pack_count <= total[2:0];
        end
      end
    end

    // word buffer
    always_ff @(posedge clk) begin
      if (push) begin
        buffer_data[write_pointer] <= push_data;
        buffer_close[write_pointer] <= push_close;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < WORDS; k++) begin
          buffer_size[k] <= 3'd7;
        end
      end else if (push) begin
        buffer_size[write_pointer] <= push_size;
      end
    end

    assign pop_word = granted[lane] & ~abort_pending & ~trailer_due;
    assign buffer_count_next = buffer_count + {{WORD_BITS{1'b0}}, push} - {{WORD_BITS{1'b0}}, pop_word};
    assign buffer_used_next = {1'b0, buffer_count_next} + {{(WORD_BITS+1){1'b0}}, pack_close_next};

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        buffer_count <= '0;
      end else begin
        buffer_count <= buffer_count_next;
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop_word) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    // trailer and abort order
    assign pop_trailer = granted[lane] & ~abort_pending & trailer_due;
    assign trailer_count_next = trailer_count + {{TRAILER_BITS{1'b0}}, tr_push} - {{TRAILER_BITS{1'b0}}, pop_trailer};

    always_ff @(posedge clk) begin
      if (rst) begin
        abort_pending <= 1'b1;
        trailer_due <= 1'b0;
        trailer_pointer <= '0;
        trailer_count <= '0;
      end else begin
        trailer_count <= trailer_count_next;
        if (pop_trailer) begin
          trailer_pointer <= trailer_pointer + 1'b1;
        end
        if (granted[lane]) begin
          if (abort_pending) begin
            abort_pending <= 1'b0;
          end else if (trailer_due) begin
            trailer_due <= 1'b0;
          end else begin
            trailer_due <= buffer_close[read_pointer];
          end
        end
      end
    end

    // offer to the port
    always_comb begin
      if (abort_pending) begin
        request[lane] = 1'b1;
        offer_data[lane] = ABORT_WORD;
        offer_size[lane] = 3'd7;
        offer_last[lane] = 1'b1;
      end else if (trailer_due) begin
        request[lane] = trailer_count != '0;
        offer_data[lane] = trailer_data[trailer_pointer];
        offer_size[lane] = 3'd7;
        offer_last[lane] = 1'b1;
      end else begin
        request[lane] = buffer_count != '0;
        offer_data[lane] = buffer_data[read_pointer];
        offer_size[lane] = buffer_size[read_pointer];
        offer_last[lane] = 1'b0;
      end
    end

    assign lane_room[lane] = (buffer_used_next <= (WORD_BITS+2)'(WORDS - WORDS_PER_ROOM))
                           & (trailer_count_next <= (TRAILER_BITS+1)'(TRAILERS - TRAILERS_PER_ROOM));

    // overflow checks
    always @(posedge clk) begin
      if (!rst) begin
        assert (!(push & (buffer_count == (WORD_BITS+1)'(WORDS))));
        assert (!(tr_push & (trailer_count == (TRAILER_BITS+1)'(TRAILERS))));
        assert (!(pack_close & take));
      end
    end
  end

  // room for two more steps
  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b1;
    end else begin
      room <= &lane_room;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst) begin
      bytes0_add <= 4'd0;
      bytes1_add <= 4'd0;
    end else begin
      bytes0_add <= (fired & ov0) ? ocount0 : 4'd0;
      bytes1_add <= (fired & ov1) ? ocount1 : 4'd0;
    end
  end

  // round-robin arbitration
  assign pick = request[1] & (~request[0] | ~last_pick);
  assign accept = (|request) & ~skid_valid;
  assign granted = accept ? {pick, ~pick} : 2'b00;
  assign pick_data = offer_data[pick];
  assign pick_keep = 8'((9'd2 << offer_size[pick]) - 9'd1);
  assign pick_last = offer_last[pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pick <= 1'b1;
    end else if (accept) begin
      last_pick <= pick;
    end
  end

  // port stage
  // m_axis_tready drives only the load enable of the port register. The skid
  // entry loads on every accept, which does not depend on it.
  assign load = m_axis_tready | ~out_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= pick_data;
      skid_keep <= pick_keep;
      skid_last <= pick_last;
      skid_tid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tid <= skid_tid;
      end else begin
        m_axis_tdata <= pick_data;
        m_axis_tkeep <= pick_keep;
        m_axis_tlast <= pick_last;
        m_axis_tid <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | accept;
    end
  end

  assign m_axis_tvalid = out_valid & ~rst;

endmodule
