// Current-side bytes from copy B and arbitration of the copy B port.
module hmf_current_side #(
  parameter int CMP_BYTES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // SEARCH CONTROL
  input  logic                       start,
  input  logic                       flush,          // a match was taken
  input  logic                       active,
  input  logic [11:0]                cur,

  // EXTENSION READS
  input  logic                       ext_rd_valid,
  input  logic [11:0]                ext_rd_addr,
  output logic [8*(CMP_BYTES+1)-1:0] ext_bytes,

  // CURRENT BYTES FOR THE RUN TEST AND FIRST VERDICTS
  input  logic [11:0]                verdict_pos,    // position of the candidate in the rotate stage
  output logic [8*(CMP_BYTES+1)-1:0] verdict_bytes,  // bytes verdict_pos - 1 onwards
  output logic                       verdict_ok,
  output logic                       window_valid,   // in this cycle, for the run test
  output logic [11:0]                window_pos,
  output logic [119:0]               window_bytes,   // 15 bytes from window_pos - 4

  // TOKEN WRITES
  input  logic                       write_request,
  output logic                       write_grant,
  input  logic                       write_en_even,
  input  logic                       write_en_odd,
  input  logic [7:0]                 write_addr_even,
  input  logic [7:0]                 write_addr_odd,

  // COPY B PORT
  output logic                       win_b_en_even,
  output logic                       win_b_en_odd,
  output logic                       win_b_we,
  output logic [7:0]                 win_b_addr_even,
  output logic [7:0]                 win_b_addr_odd,
  input  logic [63:0]                win_b_dout_even,
  input  logic [63:0]                win_b_dout_odd
);

  localparam int VERDICT_BYTES = CMP_BYTES + 1;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_EXTEND,
    READ_FILL
  } read_kind_t;

  // WORD RING
  // Slot s holds a word w with w[1:0] = s and records w, so the slots that are still good after
  // the current position moves, or jumps past a match, are kept.
  logic [63:0]  slot_data [4];
  logic [8:0]   slot_word [4];
  logic [3:0]   slot_valid;
  logic [3:0]   slot_pending;

  read_kind_t   kind_next;
  read_kind_t   kind_issue;
  read_kind_t   kind_capture;
  logic [8:0]   fill_word_issue;
  logic         fill_pair_issue;
  logic [8:0]   fill_word_capture;
  logic         fill_pair_capture;
  logic         cap_en_even;
  logic         cap_en_odd;
  logic [7:0]   cap_addr_even;
  logic [7:0]   cap_addr_odd;
  logic [63:0]  cap_even;
  logic [63:0]  cap_odd;

  logic [11:0]  cur_low;
  logic [8:0]   base;
  logic [8:0]   window_word [4];
  logic [3:0]   word_good;
  logic [3:0]   word_missing;
  logic [191:0] window_words;

  assign cur_low = cur - 12'd4;
  assign base    = cur_low[11:3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] slot;
      window_word[i]  = base + 9'(i);
      slot            = window_word[i][1:0];
      word_good[i]    = slot_valid[slot] && (slot_word[slot] == window_word[i]);
      word_missing[i] = !word_good[i] && !slot_pending[slot];
    end
  end

  // FILL REQUEST
  // The lowest missing word of the four from the current position is read next, with the word
  // above it in the same access when that one is missing too. The request is registered, and
  // no request is formed in the cycle of a fill read because its slots are not yet pending.
  logic       request_valid;
  logic [8:0] request_word;
  logic       request_pair;
  logic [8:0] request_word_next;
  logic       request_pair_next;

  always_comb begin
    request_word_next = window_word[3];
    request_pair_next = 1'b0;
    for (int i = 2; i >= 0; i--) begin
      if (word_missing[i]) begin
        request_word_next = window_word[i];
        request_pair_next = word_missing[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_word  <= 9'd0;
      request_pair  <= 1'b0;
    end else begin
      request_valid <= active && (|word_missing) && (kind_next != READ_FILL);
      request_word  <= request_word_next;
      request_pair  <= request_pair_next;
    end
  end

  // COPY B PORT ARBITRATION
  // Extension reads first, then token writes, then word fills. The extension read is selected
  // last, in front of the macro pins, because its request comes late in the cycle.
  logic        fill_grant;
  logic        fill_en_even;
  logic        fill_en_odd;
  logic [7:0]  fill_addr_even;
  logic [7:0]  fill_addr_odd;
  logic        other_en_even;
  logic        other_en_odd;
  logic [7:0]  other_addr_even;
  logic [7:0]  other_addr_odd;

  assign write_grant = !ext_rd_valid && write_request;
  assign fill_grant  = !ext_rd_valid && !write_request && active && request_valid;

  always_comb begin
    kind_next = READ_NONE;
    if (ext_rd_valid) begin
      kind_next = READ_EXTEND;
    end else if (fill_grant) begin
      kind_next = READ_FILL;
    end
  end

  assign fill_en_even   = active && request_valid && (!request_word[0] || request_pair);
  assign fill_en_odd    = active && request_valid && (request_word[0] || request_pair);
  assign fill_addr_odd  = request_word[8:1];
  assign fill_addr_even = request_word[8:1] + {7'd0, request_word[0]};

  assign other_en_even   = write_request ? write_en_even : fill_en_even;
  assign other_en_odd    = write_request ? write_en_odd : fill_en_odd;
  assign other_addr_even = write_request ? write_addr_even : fill_addr_even;
  assign other_addr_odd  = write_request ? write_addr_odd : fill_addr_odd;

  hmf_window_capture #(
    .ROT_BYTES (VERDICT_BYTES)
  ) u_capture_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (ext_rd_valid),
    .rd_addr   (ext_rd_addr),
    .en_even   (cap_en_even),
    .en_odd    (cap_en_odd),
    .addr_even (cap_addr_even),
    .addr_odd  (cap_addr_odd),
    .dout_even (win_b_dout_even),
    .dout_odd  (win_b_dout_odd),
    .cap_even  (cap_even),
    .cap_odd   (cap_odd),
    .rot_data  (ext_bytes)
  );

  assign win_b_en_even   = ext_rd_valid ? cap_en_even : other_en_even;
  assign win_b_en_odd    = ext_rd_valid ? cap_en_odd : other_en_odd;
  assign win_b_we        = write_grant;
  assign win_b_addr_even = ext_rd_valid ? cap_addr_even : other_addr_even;
  assign win_b_addr_odd  = ext_rd_valid ? cap_addr_odd : other_addr_odd;

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_issue        <= READ_NONE;
      kind_capture      <= READ_NONE;
      fill_word_issue   <= 9'd0;
      fill_pair_issue   <= 1'b0;
      fill_word_capture <= 9'd0;
      fill_pair_capture <= 1'b0;
    end else begin
      kind_issue        <= kind_next;
      kind_capture      <= kind_issue;
      fill_word_issue   <= request_word;
      fill_pair_issue   <= request_pair;
      fill_word_capture <= fill_word_issue;
      fill_pair_capture <= fill_pair_issue;
    end
  end

  // SLOT LOADS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= 4'd0;
      slot_pending <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        slot_word[s] <= 9'd0;
      end
    end else begin
      if (kind_next == READ_FILL) begin
        slot_pending[request_word[1:0]] <= 1'b1;
        if (request_pair) begin
          slot_pending[request_word[1:0] + 2'd1] <= 1'b1;
        end
      end
      if (kind_capture == READ_FILL) begin
        slot_pending[fill_word_capture[1:0]] <= 1'b0;
        slot_valid[fill_word_capture[1:0]]   <= !start;
        slot_word[fill_word_capture[1:0]]    <= fill_word_capture;
        if (fill_pair_capture) begin
          slot_pending[fill_word_capture[1:0] + 2'd1] <= 1'b0;
          slot_valid[fill_word_capture[1:0] + 2'd1]   <= !start;
          slot_word[fill_word_capture[1:0] + 2'd1]    <= fill_word_capture + 9'd1;
        end
      end
      if (start) begin
        slot_valid <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kind_capture == READ_FILL) begin
      slot_data[fill_word_capture[1:0]] <= fill_word_capture[0] ? cap_odd : cap_even;
      if (fill_pair_capture) begin
        slot_data[fill_word_capture[1:0] + 2'd1] <= fill_word_capture[0] ? cap_even : cap_odd;
      end
    end
  end

  // CURRENT WINDOW
  // The run detector registers the window in the cycle in which it is formed, and the candidate
  // verdicts take their bytes from a registered copy.
  logic         held_valid;
  logic [11:0]  held_pos;
  logic [119:0] held_bytes;
  logic [11:0]  verdict_offset;

  assign window_words = {slot_data[window_word[2][1:0]], slot_data[window_word[1][1:0]],
                         slot_data[window_word[0][1:0]]};
  assign window_valid = active && !flush && (&word_good[2:0]);
  assign window_pos   = cur;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      window_bytes[8*i +: 8] = window_words[8*(32'(cur_low[2:0]) + i) +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_pos   <= 12'd0;
    end else if (start) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= window_valid;
      held_pos   <= cur;
    end
  end

  always_ff @(posedge clk) begin
    held_bytes <= window_bytes;
  end

  // CURRENT BYTES OF THE CANDIDATE IN THE ROTATE STAGE
  assign verdict_offset = verdict_pos - held_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_ok <= 1'b0;
    end else begin
      verdict_ok <= held_valid && (verdict_offset < 12'd4);
    end
  end

  always_ff @(posedge clk) begin
    verdict_bytes <= held_bytes[8*(32'(verdict_offset[1:0]) + 3) +: 8*VERDICT_BYTES];
  end

endmodule
