// Drain controller, LZ4 sequence packer and output stream.
module hmf_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             joint_rst_n,
  input  logic             test_mode,
  input  logic             mbist_mode,

  // lanes
  input  logic [1:0]       lane_out_ready,
  input  logic [1:0][12:0] lane_block_len,
  input  logic [1:0][12:0] lane_first_lits,
  output logic [1:0]       drain_start,
  output logic [1:0]       drain_rd_en,
  output logic [11:0]      drain_rd_addr,
  input  logic [1:0][63:0] lane_rd_data,
  output logic [1:0]       drain_done,

  // stream out
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,

  output logic [15:0]      blocks_out
);

  localparam int READ_STAGES = 3;

  // One word for every item in the read pipeline and one for the item being issued, so that a
  // stalled sink never loses a read.
  localparam int FIFO_DEPTH = 4;

  // Extension bytes of an LZ4 length field: count bytes of 255, then rem. size counts the
  // constant bytes in all, with the token byte or the two offset bytes in front.
  typedef struct packed {
    logic       on;
    logic [4:0] count;
    logic [7:0] rem;
    logic [4:0] size;
  } ext_t;

  // An item carries the bytes of one output word from position low to high - 1.
  typedef struct packed {
    logic        item;
    logic        lit;      // bytes come from the copy B read
    logic        token;    // copy B read of a token
    logic        lane;
    logic        last;     // last bytes of the block
    logic [2:0]  low;
    logic [3:0]  high;
    logic [15:0] prefix;   // token byte, or the offset
    logic        two;      // two prefix bytes
    logic [4:0]  count;
    logic [7:0]  rem;
    logic [5:0]  first;    // constant byte index at word position 0
  } stage_t;

  typedef enum logic [2:0] {
    RESYNC,
    IDLE,
    OPEN,
    SEQUENCE,
    HEADER,
    LITERAL,
    TRAILER
  } state_t;

  // Splits value - 15 into 255s and a remainder. For value - 15 below 4096 the quotient by 255
  // is (r + (r >> 8) + 1) >> 8, and the remainder is r + quotient modulo 256.
  function automatic ext_t ext_code(input logic [12:0] value, input logic two);
    logic [11:0] excess;
    logic [4:0] quotient;
    ext_t code;
    excess = 12'(value - 13'd15);
    quotient = 5'(({1'b0, excess} + {9'd0, excess[11:8]} + 13'd1) >> 8);
    code.on = (value >= 13'd15);
    code.count = quotient;
    code.rem = excess[7:0] + {3'd0, quotient};
    code.size = (two ? 5'd2 : 5'd1) + (code.on ? quotient + 5'd1 : 5'd0);
    return code;
  endfunction

  function automatic logic [7:0] low_bytes(input logic [3:0] count);
    logic [7:0] mask;
    for (int j = 0; j < 8; j++) begin
      mask[j] = (4'(j) < count);
    end
    return mask;
  endfunction

  logic gclk;

  // drain control
  state_t      state_q;
  logic        lane_q;            // lane drained now, in block order
  logic        gap_q;
  logic [1:0]  drain_start_q;
  logic [1:0]  drain_done_q;
  logic [12:0] block_len_q;
  logic [2:0]  fill_q;            // output bytes already in the current word

  // next sequence
  logic [12:0] pend_pos_q;        // first literal byte
  logic [12:0] pend_lits_q;
  ext_t        pend_ext_q;
  logic        pend_last_q;       // literals only, no match

  // token of the next sequence
  logic [12:0] tok_addr_q;
  logic [12:0] tok_end_q;         // end of its match
  logic [12:0] tok_next_q;        // address of the token after it
  logic        tok_valid_q;
  logic [11:0] tok_offset_q;
  logic [12:0] tok_length_q;
  logic [12:0] tok_after_q;

  // sequence being emitted
  logic [12:0] lit_addr_q;
  logic [12:0] seq_lits_q;
  logic        seq_last_q;
  logic [7:0]  hdr_token_q;
  ext_t        hdr_ext_q;
  logic [11:0] seq_offset_q;
  ext_t        seq_ext_q;
  logic [4:0]  const_index_q;

  // read pipeline and word assembly
  stage_t [READ_STAGES-1:0] stage_q;
  logic [63:0] acc_q;

  // output buffer and port register
  logic [FIFO_DEPTH-1:0][63:0] fifo_data_q;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_bytes_q;
  logic [FIFO_DEPTH-1:0]       fifo_last_q;
  logic [1:0]  wr_ptr_q;
  logic [1:0]  rd_ptr_q;
  logic [2:0]  count_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_keep_q;
  logic        out_last_q;
  logic        out_in_block_q;
  logic [15:0] blocks_out_q;

  state_t      state_next;
  logic [1:0]  in_flight;
  logic        credit_ok;
  logic        more_tokens;
  logic        start_block;
  logic        start_seq;
  logic        term_load;
  logic        token_read;
  logic        lit_read;
  logic        item_valid;
  logic        item_lit;
  logic        item_last;
  logic [3:0]  item_bytes;
  logic [3:0]  room;
  logic        lit_final;
  logic [3:0]  lit_bytes;
  logic [7:0]  start_token;
  logic [15:0] const_prefix;
  logic        const_two;
  ext_t        const_ext;
  logic [4:0]  const_base;
  logic [4:0]  const_left;
  logic        const_final;
  logic [3:0]  const_bytes;
  stage_t      stage_in;
  stage_t      stage_out;
  logic [63:0] read_data;
  logic [63:0] word_data;
  logic        word_write;
  logic        out_free;
  logic        head_valid;
  logic        load;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_last;
  logic        transfer;

  // CLOCK GATE
  hmf_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (lane_out_ready[lane_q] | (state_q != IDLE) | stage_q[0].item | stage_q[0].token
                  | stage_q[1].item | stage_q[1].token | stage_q[2].item | stage_q[2].token
                  | (count_q != '0) | out_valid_q | (|drain_start_q) | (|drain_done_q)),
    .test_enable (test_mode),
    .clk_out     (gclk)
  );

  // ITEM SIZE
  // An item never crosses an output word. Literal reads start fill_q bytes early, so the lane's
  // rotator places every byte at its position in the word.
  assign start_token = {pend_ext_q.on ? 4'hF : pend_lits_q[3:0],
                        pend_last_q ? 4'h0 : (tok_length_q >= 13'd19) ? 4'hF : tok_length_q[3:0] - 4'd4};

  always_comb begin
    case (state_q)
      HEADER: begin
        const_prefix = {8'h00, hdr_token_q};
        const_two = 1'b0;
        const_ext = hdr_ext_q;
        const_base = const_index_q;
      end
      TRAILER: begin
        const_prefix = {4'h0, seq_offset_q};
        const_two = 1'b1;
        const_ext = seq_ext_q;
        const_base = const_index_q;
      end
      default: begin
        const_prefix = {8'h00, start_token};
        const_two = 1'b0;
        const_ext = pend_ext_q;
        const_base = 5'd0;
      end
    endcase
    room = 4'd8 - {1'b0, fill_q};
    const_left = const_ext.size - const_base;
    const_final = (const_left <= {1'b0, room});
    const_bytes = const_final ? const_left[3:0] : room;
    lit_final = (seq_lits_q <= {9'd0, room});
    lit_bytes = lit_final ? seq_lits_q[3:0] : room;
  end

  // DRAIN SEQUENCER
  // The token of the following sequence is read while this one's token byte is issued, because
  // its address depends on the token before it.
  assign in_flight = 2'(stage_q[0].item) + 2'(stage_q[1].item) + 2'(stage_q[2].item);
  assign credit_ok = ({1'b0, count_q} + {2'd0, in_flight}) < 4'(FIFO_DEPTH);
  assign more_tokens = tok_next_q < block_len_q;

  always_comb begin
    state_next = state_q;
    start_block = 1'b0;
    start_seq = 1'b0;
    term_load = 1'b0;
    token_read = 1'b0;
    lit_read = 1'b0;
    item_valid = 1'b0;
    item_lit = 1'b0;
    item_last = 1'b0;
    item_bytes = const_bytes;
    case (state_q)
      RESYNC: begin
        if (!out_in_block_q) begin
          state_next = IDLE;
        end else if (!mbist_mode) begin
          term_load = 1'b1;
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (!mbist_mode && lane_out_ready[lane_q]) begin
          start_block = 1'b1;
          state_next = OPEN;
        end
      end
      // The first read waits a cycle after drain_start, so that the lane has handed copy B to
      // its drain port.
      OPEN: begin
        if (gap_q) begin
          token_read = !pend_last_q;
          state_next = SEQUENCE;
        end
      end
      SEQUENCE: begin
        if ((pend_last_q || tok_valid_q) && credit_ok) begin
          start_seq = 1'b1;
          item_valid = 1'b1;
          token_read = !pend_last_q && more_tokens;
          if (!const_final) begin
            state_next = HEADER;
          end else if (pend_lits_q != '0 || pend_last_q) begin
            state_next = LITERAL;
          end else begin
            state_next = TRAILER;
          end
        end
      end
      HEADER: begin
        if (credit_ok) begin
          item_valid = 1'b1;
          if (const_final && (seq_lits_q != '0 || seq_last_q)) begin
            state_next = LITERAL;
          end else if (const_final) begin
            state_next = TRAILER;
          end
        end
      end
      LITERAL: begin
        if (credit_ok) begin
          item_valid = 1'b1;
          item_lit = 1'b1;
          lit_read = 1'b1;
          item_bytes = lit_bytes;
          if (lit_final && seq_last_q) begin
            item_last = 1'b1;
            state_next = IDLE;
          end else if (lit_final) begin
            state_next = TRAILER;
          end
        end
      end
      TRAILER: begin
        if (credit_ok) begin
          item_valid = 1'b1;
          if (const_final) begin
            state_next = SEQUENCE;
          end
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RESYNC;
      lane_q <= 1'b0;
      gap_q <= 1'b0;
      drain_start_q <= '0;
      block_len_q <= '0;
      fill_q <= '0;
      pend_pos_q <= '0;
      pend_lits_q <= '0;
      pend_ext_q <= '0;
      pend_last_q <= 1'b0;
      tok_addr_q <= '0;
      tok_end_q <= '0;
      tok_next_q <= '0;
      tok_valid_q <= 1'b0;
      tok_offset_q <= '0;
      tok_length_q <= '0;
      tok_after_q <= '0;
      lit_addr_q <= '0;
      seq_lits_q <= '0;
      seq_last_q <= 1'b0;
      hdr_token_q <= '0;
      hdr_ext_q <= '0;
      seq_offset_q <= '0;
      seq_ext_q <= '0;
      const_index_q <= '0;
    end else begin
      state_q <= state_next;
      drain_start_q <= {start_block & lane_q, start_block & !lane_q};
      gap_q <= (state_q == OPEN);
      if (item_last) begin
        lane_q <= !lane_q;
      end
      if (item_valid) begin
        fill_q <= item_last ? 3'd0 : fill_q + item_bytes[2:0];
      end

      // block start
      if (start_block) begin
        block_len_q <= lane_block_len[lane_q];
        pend_pos_q <= '0;
        pend_lits_q <= lane_first_lits[lane_q];
        pend_ext_q <= ext_code(lane_first_lits[lane_q], 1'b0);
        pend_last_q <= (lane_first_lits[lane_q] >= lane_block_len[lane_q]);
        tok_next_q <= lane_first_lits[lane_q];
        tok_valid_q <= 1'b0;
      end

      // sequence start
      if (start_seq) begin
        tok_valid_q <= 1'b0;
        lit_addr_q <= pend_pos_q;
        seq_lits_q <= pend_lits_q;
        seq_last_q <= pend_last_q;
        hdr_token_q <= start_token;
        hdr_ext_q <= pend_ext_q;
        seq_offset_q <= tok_offset_q;
        seq_ext_q <= ext_code(tok_length_q - 13'd4, 1'b1);
        if (!pend_last_q) begin
          pend_pos_q <= tok_end_q;
          pend_lits_q <= tok_after_q;
          pend_ext_q <= ext_code(tok_after_q, 1'b0);
          pend_last_q <= !more_tokens;
        end
      end

      if (item_valid && !item_lit) begin
        const_index_q <= const_final ? 5'd0 : const_base + {1'b0, const_bytes};
      end
      if (lit_read) begin
        lit_addr_q <= lit_addr_q + {9'd0, lit_bytes};
        seq_lits_q <= seq_lits_q - {9'd0, lit_bytes};
      end
      if (token_read) begin
        tok_addr_q <= tok_next_q;
      end

      // token capture: T = {lits_after[12:0], length[12:0], offset[11:0]}
      if (stage_out.token) begin
        tok_valid_q <= 1'b1;
        tok_offset_q <= read_data[11:0];
        tok_length_q <= read_data[24:12];
        tok_after_q <= read_data[37:25];
        tok_end_q <= tok_addr_q + read_data[24:12];
        tok_next_q <= tok_addr_q + read_data[24:12] + read_data[37:25];
      end
    end
  end

  // READ PIPELINE
  // Items travel with the copy B read latency, so constant and literal bytes stay in order.
  always_comb begin
    stage_in.item = item_valid;
    stage_in.lit = item_lit;
    stage_in.token = token_read;
    stage_in.lane = lane_q;
    stage_in.last = item_last;
    stage_in.low = fill_q;
    stage_in.high = {1'b0, fill_q} + item_bytes;
    stage_in.prefix = const_prefix;
    stage_in.two = const_two;
    stage_in.count = const_ext.count;
    stage_in.rem = const_ext.rem;
    stage_in.first = {1'b0, const_base} - {3'd0, fill_q};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
      drain_done_q <= '0;
    end else begin
      stage_q <= {stage_q[READ_STAGES-2:0], stage_in};
      drain_done_q[0] <= stage_out.item & stage_out.last & !stage_out.lane;
      drain_done_q[1] <= stage_out.item & stage_out.last & stage_out.lane;
    end
  end

  // WORD ASSEMBLY
  // Constant bytes are a prefix (token byte, or the two offset bytes) followed by the extension.
  assign stage_out = stage_q[READ_STAGES-1];
  assign read_data = lane_rd_data[stage_out.lane];

  always_comb begin
    logic [5:0] index;
    logic [5:0] ext_index;
    logic [7:0] value;
    for (int k = 0; k < 8; k++) begin
      index = stage_out.first + 6'(k);
      ext_index = index - (stage_out.two ? 6'd2 : 6'd1);
      if (stage_out.lit) begin
        value = read_data[8*k +: 8];
      end else if (index == 6'd0) begin
        value = stage_out.prefix[7:0];
      end else if (stage_out.two && index == 6'd1) begin
        value = stage_out.prefix[15:8];
      end else if (ext_index < {1'b0, stage_out.count}) begin
        value = 8'hFF;
      end else begin
        value = stage_out.rem;
      end
      if (4'(k) < {1'b0, stage_out.low}) begin
        word_data[8*k +: 8] = acc_q[8*k +: 8];
      end else if (4'(k) < stage_out.high) begin
        word_data[8*k +: 8] = value;
      end else begin
        word_data[8*k +: 8] = 8'h00;
      end
    end
  end

  assign word_write = stage_out.item & (stage_out.high[3] | stage_out.last);

  always_ff @(posedge gclk) begin
    if (stage_out.item) begin
      acc_q <= word_data;
    end
  end

  // OUTPUT BUFFER
  // Every word is written into the buffer. When the buffer holds nothing older, the port
  // register takes the word directly, so m_axis_tready only loads the port register and the
  // read pointer.
  assign out_free = !out_valid_q || m_axis_tready;
  assign head_valid = (count_q != '0) || word_write;
  assign load = out_free && head_valid;
  assign transfer = out_valid_q & m_axis_tready;

  always_comb begin
    if (count_q == '0) begin
      head_data = word_data;
      head_bytes = stage_out.high;
      head_last = stage_out.last;
    end else begin
      head_data = fifo_data_q[rd_ptr_q];
      head_bytes = fifo_bytes_q[rd_ptr_q];
      head_last = fifo_last_q[rd_ptr_q];
    end
  end

  always_ff @(posedge gclk) begin
    if (word_write) begin
      fifo_data_q[wr_ptr_q] <= word_data;
      fifo_bytes_q[wr_ptr_q] <= stage_out.high;
      fifo_last_q[wr_ptr_q] <= stage_out.last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_keep_q <= '0;
      out_last_q <= 1'b0;
      blocks_out_q <= '0;
    end else begin
      if (word_write) begin
        wr_ptr_q <= wr_ptr_q + 2'd1;
      end
      if (load) begin
        rd_ptr_q <= rd_ptr_q + 2'd1;
      end
      count_q <= count_q + 3'(word_write) - 3'(load);

      // The terminator beat ends an output block cut by a core reset.
      if (term_load) begin
        out_valid_q <= 1'b1;
        out_data_q <= '0;
        out_keep_q <= '0;
        out_last_q <= 1'b1;
      end else if (load) begin
        out_valid_q <= 1'b1;
        out_data_q <= head_data;
        out_keep_q <= low_bytes(head_bytes);
        out_last_q <= head_last;
      end else if (m_axis_tready) begin
        out_valid_q <= 1'b0;
      end

      if (transfer && out_last_q && out_keep_q[0]) begin
        blocks_out_q <= blocks_out_q + 16'd1;
      end
    end
  end

  // Cleared by the joint reset alone, so that a core reset knows an output block was cut.
  always_ff @(posedge gclk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      out_in_block_q <= 1'b0;
    end else if (transfer) begin
      out_in_block_q <= !out_last_q;
    end
  end

  // CHECKS
  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!(word_write && count_q == 3'(FIFO_DEPTH)));
      assert (!(state_q == LITERAL && seq_last_q && seq_lits_q == '0));
    end
  end

  assign drain_start = drain_start_q;
  assign drain_done = drain_done_q;
  assign drain_rd_en[0] = (token_read | lit_read) & !lane_q;
  assign drain_rd_en[1] = (token_read | lit_read) & lane_q;
  assign drain_rd_addr = lit_read ? lit_addr_q[11:0] - {9'd0, fill_q} : tok_next_q[11:0];
  assign m_axis_tdata = out_data_q;
  assign m_axis_tkeep = out_keep_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;
  assign blocks_out = blocks_out_q;

endmodule
