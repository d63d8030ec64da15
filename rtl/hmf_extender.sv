// Candidate verdicts and forward and backward match extension, CMP_BYTES per cycle.
module hmf_extender #(
  parameter int CMP_BYTES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // SEARCH CONTROL
  input  logic                       start,
  input  logic                       flush,
  input  logic [12:0]                block_len,
  input  logic [11:0]                anchor,

  // CANDIDATE QUEUE
  input  logic                       issue_valid,
  input  logic [11:0]                issue_candidate,
  input  logic [11:0]                issue_pos,
  input  logic [11:0]                issue_read_addr,
  output logic                       issue_take,
  output logic                       commit,
  output logic                       squash,

  // COPY A READS
  output logic                       a_rd_valid,
  output logic [11:0]                a_rd_addr,
  input  logic [8*(CMP_BYTES+1)-1:0] a_bytes,

  // COPY B READS AND CURRENT BYTES
  output logic                       b_rd_valid,
  output logic [11:0]                b_rd_addr,
  input  logic [8*(CMP_BYTES+1)-1:0] b_bytes,
  output logic [11:0]                rotate_pos,
  input  logic [8*(CMP_BYTES+1)-1:0] cur_bytes,
  input  logic                       cur_bytes_ok,

  // EXTENSION STATE AND RESULTS
  output logic                       ext_busy,
  output logic [11:0]                ext_pos,
  output logic                       result_valid,
  output logic [11:0]                result_pos,
  output logic [12:0]                result_length,
  output logic [11:0]                result_end,
  output logic                       result_last,    // result_end is past the last position
  output logic [11:0]                result_start,
  output logic [11:0]                result_offset
);

  localparam int MIN_MATCH = 5;
  localparam logic [3:0] CMP = 4'(CMP_BYTES);
  localparam logic signed [13:0] CMP_SIGNED = 14'(CMP_BYTES);

  typedef enum logic [1:0] {
    OP_FIRST,
    OP_FORWARD,
    OP_BACKWARD
  } op_kind_t;

  // An operation is one compare of CMP_BYTES bytes. A first verdict compares the candidate's first
  // bytes and the byte before it. A chunk continues the extension of one candidate, forward or
  // backward, and carries that candidate's state, so the chunks of several candidates of one
  // position can be in the pipeline together.
  typedef struct packed {
    op_kind_t    kind;
    logic        stream;        // issued ahead by the forward stream
    logic        generation;    // stream generation, stale chunks are dropped
    logic [11:0] candidate;
    logic [11:0] pos;
    logic [12:0] forward;       // bytes matched forward before this chunk
    logic [11:0] backward;      // bytes matched backward before this chunk
    logic        back_equal;    // the byte before the candidate matches
    logic [11:0] back_max;      // backward limit: candidate position and bytes since the anchor
  } op_t;

  // PIPELINE REGISTERS
  logic               op1_valid;
  op_t                op1;
  logic               op2_valid;
  op_t                op2;
  logic               op3_valid;
  op_t                op3;
  logic signed [13:0] op3_rem;
  logic               v_valid;
  op_t                v;
  logic [3:0]         v_count;
  logic               v_more;
  logic               v_replay;
  logic [11:0]        v_next_a;       // next chunk of this candidate if it comes back full
  logic [11:0]        v_next_b;
  logic [12:0]        v_forward_next;
  logic               v_back_possible;  // backward extension beyond the first byte is allowed
  logic [11:0]        v_backward_next;

  // RECIRCULATION AND STREAM
  logic               recirc_valid;
  logic               recirc_streamable;  // forward chunk after at least one full chunk
  op_t                recirc;
  logic [11:0]        recirc_a;
  logic [11:0]        recirc_b;
  op_t                recirc_next;
  op_t                direct_op;
  logic [12:0]        recirc_forward;
  logic [11:0]        recirc_backward;
  logic               stream_active;
  logic               stream_begin;     // the stream's first chunk is in stage 1
  logic               stream_generation;
  op_t                stream;
  logic [11:0]        stream_a;
  logic [11:0]        stream_b;
  logic signed [13:0] stream_rem;

  logic [3:0]         ext_count;

  // STAGE 2: LIMITS
  logic [12:0]        limit;
  logic [11:0]        behind;
  logic [11:0]        back_max;
  logic signed [13:0] rem;

  assign rotate_pos = op2.pos;
  assign limit      = block_len - 13'd5 - {1'b0, op2.pos};
  assign behind     = op2.pos - anchor;
  assign back_max   = (op2.candidate < behind) ? op2.candidate : behind;
  assign rem        = (op2.kind == OP_BACKWARD) ? signed'({2'd0, op2.back_max}) - signed'({2'd0, op2.backward})
                                                : signed'({1'b0, limit}) - signed'({1'b0, op2.forward});

  // STAGE 3: COMPARE
  logic [CMP_BYTES:0]         equal;
  logic [3:0]                 count_forward;
  logic [3:0]                 count_backward;
  logic [3:0]                 count;
  logic [3:0]                 count_limited;
  logic                       more;
  logic [8*(CMP_BYTES+1)-1:0] other_bytes;

  assign other_bytes = (op3.kind == OP_FIRST) ? cur_bytes : b_bytes;

  always_comb begin
    for (int i = 0; i <= CMP_BYTES; i++) begin
      equal[i] = a_bytes[8*i +: 8] == other_bytes[8*i +: 8];
    end
  end

  always_comb begin
    logic run_forward;
    logic run_backward;
    count_forward  = 4'd0;
    count_backward = 4'd0;
    run_forward    = 1'b1;
    run_backward   = 1'b1;
    for (int i = 1; i <= CMP_BYTES; i++) begin
      run_forward  = run_forward & equal[i];
      run_backward = run_backward & equal[CMP_BYTES+1-i];
      if (run_forward) begin
        count_forward = 4'(i);
      end
      if (run_backward) begin
        count_backward = 4'(i);
      end
    end
  end

  assign count         = (op3.kind == OP_BACKWARD) ? count_backward : count_forward;
  assign count_limited = (op3_rem < signed'({10'd0, count})) ? op3_rem[3:0] : count;
  assign more          = (count == CMP) && (op3_rem > CMP_SIGNED);

  // STAGE 4: VERDICT EVENTS
  logic        v_first;
  logic        v_chunk;
  logic        first_ok;
  logic        replay;
  logic        forward_phase;
  logic [12:0] forward_total;
  logic [11:0] backward_total;
  logic        back_possible;
  logic        forward_more;
  logic        forward_done;
  logic        back_needed;
  logic        forward_result;
  logic        backward_more;
  logic        backward_result;
  logic        recirc_load;
  logic        first_start;
  logic        chunk_finish;
  logic        stream_end;
  logic        squash_first;

  assign v_first = v_valid && (v.kind == OP_FIRST);
  assign v_chunk = v_valid && (v.kind != OP_FIRST) && !(v.stream && v.generation != stream_generation);
  assign first_ok = v_first && !v_replay;
  assign replay   = v_first && v_replay;

  assign forward_phase   = first_ok || (v_chunk && v.kind == OP_FORWARD);
  assign forward_total   = v.forward + {9'd0, v_count};
  assign backward_total  = v.backward + {8'd0, v_count};
  assign back_possible   = v_back_possible;
  assign forward_more    = forward_phase && v_more;
  assign forward_done    = forward_phase && !v_more;
  assign back_needed     = forward_done && (forward_total >= 13'(MIN_MATCH)) && back_possible;
  assign forward_result  = forward_done && (forward_total >= 13'(MIN_MATCH)) && !back_possible;
  assign backward_more   = v_chunk && (v.kind == OP_BACKWARD) && v_more;
  assign backward_result = v_chunk && (v.kind == OP_BACKWARD) && !v_more;

  assign recirc_load  = (forward_more && !v.stream) || back_needed || backward_more;
  assign first_start  = first_ok && (v_more || ((v_count >= 4'(MIN_MATCH)) && back_possible));
  assign chunk_finish = v_chunk && !recirc_load && !(forward_more && v.stream);
  assign stream_end   = v_chunk && v.stream && forward_done;

  // The first extension of a position squashes the first verdicts behind it, which may belong to
  // later positions. While extensions are open, only candidates of their position are issued.
  assign squash_first = replay || (first_start && ext_count == 4'd0);
  assign commit       = first_ok;
  assign squash       = squash_first;

  // STAGE 0: ISSUE
  // A chunk that comes back full is issued again in the same cycle, unless the recirculation
  // register holds an older one. A match that needs its backward bytes goes through the register.
  logic        direct;
  logic        issue_chunk;
  logic        issue_stream;
  logic        issue_first;
  logic        stream_start;
  op_t         chunk_op;
  logic [11:0] chunk_a;
  logic [11:0] chunk_b;
  op_t         issue_op;

  assign direct       = ((forward_more && !v.stream) || backward_more) && !recirc_valid;
  assign issue_chunk  = recirc_valid || direct;
  assign chunk_op     = recirc_valid ? recirc : direct_op;
  assign chunk_a      = recirc_valid ? recirc_a : v_next_a;
  assign chunk_b      = recirc_valid ? recirc_b : v_next_b;
  assign issue_stream = !issue_chunk && stream_active && !stream_begin && (stream_rem > 14'sd0) && !stream_end;
  assign issue_first  = !issue_chunk && !issue_stream && issue_valid && !squash_first
                        && ((ext_count == 4'd0) || (issue_pos == ext_pos));
  assign stream_start = !stream_active && (recirc_valid ? recirc_streamable
                                                         : (direct && v.kind == OP_FORWARD));

  always_comb begin
    issue_op            = chunk_op;
    a_rd_addr           = chunk_a;
    b_rd_addr           = chunk_b;
    issue_op.stream     = stream_start;
    issue_op.generation = stream_generation;
    if (issue_stream) begin
      issue_op  = stream;
      a_rd_addr = stream_a;
      b_rd_addr = stream_b;
    end else if (!issue_chunk) begin
      issue_op            = '0;
      issue_op.kind       = OP_FIRST;
      issue_op.candidate  = issue_candidate;
      issue_op.pos        = issue_pos;
      a_rd_addr           = issue_read_addr;
    end
  end

  assign issue_take = issue_first;
  assign a_rd_valid = (issue_chunk || issue_stream || issue_first) && !start;
  assign b_rd_valid = (issue_chunk || issue_stream) && !start;

  // OPERATION PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
      v_valid   <= 1'b0;
    end else if (start || flush) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
      v_valid   <= 1'b0;
    end else begin
      op1_valid <= a_rd_valid;
      op2_valid <= op1_valid && !(squash_first && op1.kind == OP_FIRST);
      op3_valid <= op2_valid && !(squash_first && op2.kind == OP_FIRST);
      v_valid   <= op3_valid && !(squash_first && op3.kind == OP_FIRST);
    end
  end

  always_ff @(posedge clk) begin
    op1          <= issue_op;
    op2          <= op1;
    op3          <= op2;
    op3_rem      <= rem;
    if (op2.kind == OP_FIRST) begin
      op3.back_max <= back_max;
    end
    v            <= op3;
    v_count      <= count_limited;
    v_more       <= more;
    v_replay     <= !cur_bytes_ok;
    if (op3.kind == OP_FIRST) begin
      v.back_equal <= equal[0] && (op3.back_max != 12'd0);
    end
    v_forward_next  <= op3.forward + 13'(CMP_BYTES);
    if (op3.kind == OP_FIRST) begin
      v_back_possible <= equal[0] && (op3.back_max > 12'd1);
    end else begin
      v_back_possible <= op3.back_equal && (op3.back_max > 12'd1);
    end
    v_backward_next <= op3.backward + 12'(CMP_BYTES);
    if (op3.kind == OP_BACKWARD) begin
      v_next_a <= op3.candidate - op3.backward - 12'(2 * CMP_BYTES + 1);
      v_next_b <= op3.pos - op3.backward - 12'(2 * CMP_BYTES + 1);
    end else begin
      v_next_a <= op3.candidate + op3.forward[11:0] + 12'(CMP_BYTES - 1);
      v_next_b <= op3.pos + op3.forward[11:0] + 12'(CMP_BYTES - 1);
    end
  end

  // RECIRCULATION
  assign recirc_forward  = back_needed ? forward_total : (forward_more ? v_forward_next : v.forward);
  assign recirc_backward = back_needed ? 12'd1 : v_backward_next;

  always_comb begin
    recirc_next          = v;
    recirc_next.kind     = OP_BACKWARD;
    recirc_next.stream   = 1'b0;
    if (forward_more) begin
      recirc_next.kind = OP_FORWARD;
    end
    recirc_next.forward  = recirc_forward;
    recirc_next.backward = recirc_backward;
  end

  // The chunk issued in the cycle of its verdict takes no sum of this cycle's count.
  always_comb begin
    direct_op          = v;
    direct_op.kind     = OP_FORWARD;
    direct_op.stream   = 1'b0;
    if (v.kind == OP_BACKWARD) begin
      direct_op.kind = OP_BACKWARD;
    end
    direct_op.forward  = (v.kind == OP_BACKWARD) ? v.forward : v_forward_next;
    direct_op.backward = (v.kind == OP_BACKWARD) ? v_backward_next : v.backward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recirc_valid <= 1'b0;
    end else if (start || flush) begin
      recirc_valid <= 1'b0;
    end else begin
      recirc_valid <= recirc_load && !direct;
    end
  end

  always_ff @(posedge clk) begin
    if (recirc_load) begin
      recirc            <= recirc_next;
      recirc_streamable <= forward_more && (v.kind == OP_FORWARD);
      if (back_needed) begin
        recirc_a <= v.candidate - 12'(CMP_BYTES + 2);
        recirc_b <= v.pos - 12'(CMP_BYTES + 2);
      end else begin
        recirc_a <= v_next_a;
        recirc_b <= v_next_b;
      end
    end
  end

  // FORWARD STREAM
  // A candidate still matching after two chunks goes on at one chunk per cycle. The stream
  // registers load from the chunk that started it, one cycle later, to keep the load enable off
  // the verdict path. Chunks issued past the end of the match come back with the old generation
  // and are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active     <= 1'b0;
      stream_begin      <= 1'b0;
      stream_generation <= 1'b0;
    end else if (start || flush) begin
      stream_active     <= 1'b0;
      stream_begin      <= 1'b0;
      stream_generation <= !stream_generation;
    end else begin
      stream_begin <= stream_start;
      if (stream_start) begin
        stream_active <= 1'b1;
      end
      if (stream_end) begin
        stream_active     <= 1'b0;
        stream_generation <= !stream_generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_begin) begin
      stream            <= op1;
      stream.forward    <= op1.forward + 13'(CMP_BYTES);
      stream_a          <= op1.candidate + op1.forward[11:0] + 12'(CMP_BYTES - 1);
      stream_b          <= op1.pos + op1.forward[11:0] + 12'(CMP_BYTES - 1);
      stream_rem        <= signed'({1'b0, block_len}) - 14'sd5 - signed'({2'd0, op1.pos})
                           - signed'({1'b0, op1.forward}) - CMP_SIGNED;
    end else if (issue_stream) begin
      stream.forward <= stream.forward + 13'(CMP_BYTES);
      stream_a       <= stream_a + 12'(CMP_BYTES);
      stream_b       <= stream_b + 12'(CMP_BYTES);
      stream_rem     <= stream_rem - CMP_SIGNED;
    end
  end

  // OPEN EXTENSIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_count <= 4'd0;
      ext_pos   <= 12'd0;
    end else if (start || flush) begin
      ext_count <= 4'd0;
    end else begin
      ext_count <= ext_count + {3'd0, first_start} - {3'd0, chunk_finish};
      if (first_start && ext_count == 4'd0) begin
        ext_pos <= v.pos;
      end
    end
  end

  assign ext_busy = ext_count != 4'd0;

  // RESULTS
  logic        result_next;
  logic [12:0] final_forward;
  logic [11:0] final_backward;

  assign result_next    = (first_ok && forward_result) || (chunk_finish && (forward_result || backward_result));
  assign final_forward  = (v.kind == OP_BACKWARD) ? v.forward : forward_total;
  assign final_backward = (v.kind == OP_BACKWARD) ? backward_total : {11'd0, v.back_equal};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (start || flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next;
    end
  end

  always_ff @(posedge clk) begin
    result_pos    <= v.pos;
    result_length <= final_forward + {1'b0, final_backward};
    result_end    <= v.pos + final_forward[11:0];
    result_last   <= ({1'b0, v.pos + final_forward[11:0]} + 13'd12) > block_len;
    result_start  <= v.pos - final_backward;
    result_offset <= v.pos - v.candidate;
  end

endmodule
