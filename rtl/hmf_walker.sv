// Chain walk: candidates of each position, nearest first, up to the chain depth.
module hmf_walker (
  input  logic        clk,
  input  logic        rst_n,

  // SEARCH CONTROL
  input  logic        start,
  input  logic        flush,
  input  logic [11:0] restart_pos,
  input  logic [12:0] block_len,
  input  logic [4:0]  depth,

  // RUN TEST
  input  logic        run_valid,
  input  logic [47:0] run_pos,        // position run_pos[12*d +: 12] for offset d = 0..3
  input  logic [7:0]  run_period,

  // CHAIN TABLE
  output logic        chain_rd_en,
  output logic [8:0]  chain_rd_addr,
  input  logic [95:0] chain_rd_data,

  // CANDIDATES
  input  logic        queue_full,
  output logic        push,
  output logic [11:0] push_candidate,
  output logic [11:0] push_pos,
  output logic [11:0] push_read_addr, // push_candidate - 1, first byte of its copy A read
  output logic [11:0] walk_pos,       // every position below has all its candidates in the queue
  output logic        walk_last       // walk_pos is past the last position
);

  typedef enum logic [1:0] {
    WALK_POSITION,
    WALK_WAIT,
    WALK_HOP
  } walk_state_t;

  typedef enum logic [1:0] {
    CHAIN_NONE,
    CHAIN_FIRST,
    CHAIN_HOP
  } chain_kind_t;

  walk_state_t state;
  chain_kind_t kind_issue;
  chain_kind_t kind_data;
  chain_kind_t kind_next;
  logic [95:0] chain_word;         // chain macro output, registered with no logic in front
  logic [95:0] first_word;         // chain word of first_group
  logic [7:0]  first_lower;        // per slot: the link points below its own position
  logic [8:0]  first_group;
  logic        first_valid;
  logic [8:0]  group_issue;
  logic [8:0]  group_data;
  logic [11:0] pos;                // position walked, or next to start
  logic [11:0] next_pos;           // pos + 1
  logic [11:0] prev;
  logic [4:0]  count;
  logic [4:0]  depth_reg;
  logic [11:0] last_pos;           // N - 12, the last position searched
  logic        long_block;         // N is 12 or more

  logic        hop_more;
  logic        hop_end;
  logic [11:0] hop_link;
  logic [11:0] start_pos;
  logic        start_in_block;
  logic        pos_in_block;
  logic        restart_in_block;
  logic        restart_hit;
  logic        run_ready;
  logic [1:0]  period;
  logic [2:0]  run_step;
  logic [11:0] run_candidate;
  logic [11:0] run_read_addr;
  logic        first_hit;
  logic        first_pending;
  logic [11:0] first_link;
  logic        first_below;
  logic        start_step;
  logic        start_push;
  logic        start_walk;
  logic        start_next;

  // HOP
  assign hop_link = chain_word[12*prev[2:0] +: 12];
  assign hop_more = (state == WALK_HOP) && (hop_link < prev);
  assign hop_end  = (state == WALK_HOP) && (hop_link >= prev);

  // POSITION START
  // The position after a walk starts in the cycle in which its last link is found to end the
  // walk, so a walk costs no cycle between positions.
  assign start_pos        = (state == WALK_HOP) ? next_pos : pos;
  assign start_in_block   = long_block && (start_pos <= last_pos);
  assign pos_in_block     = long_block && (pos <= last_pos);
  assign restart_in_block = long_block && (restart_pos <= last_pos);
  assign restart_hit      = first_valid && (first_group == restart_pos[11:3]);
  assign run_step         = {period == 2'd3, period == 2'd2, period == 2'd1};
  assign run_candidate    = start_pos - {9'd0, run_step};
  assign run_read_addr    = start_pos - {9'd0, run_step} - 12'd1;
  assign first_hit        = first_valid && (first_group == start_pos[11:3]);
  assign first_pending    = ((kind_issue == CHAIN_FIRST) && (group_issue == start_pos[11:3]))
                            || ((kind_data == CHAIN_FIRST) && (group_data == start_pos[11:3]));
  assign first_link       = first_word[12*start_pos[2:0] +: 12];
  assign first_below      = first_lower[start_pos[2:0]];
  assign walk_pos         = pos;
  assign walk_last        = !pos_in_block;

  always_comb begin
    run_ready = 1'b0;
    period    = 2'd0;
    for (int d = 0; d < 4; d++) begin
      if (run_pos[12*d +: 12] == start_pos) begin
        run_ready = run_valid;
        period    = run_period[2*d +: 2];
      end
    end
  end

  assign start_step = ((state == WALK_POSITION) || hop_end) && start_in_block && !queue_full && run_ready
                      && (period != 2'd0 || depth_reg == 5'd0 || first_hit);
  assign start_push = start_step && (period != 2'd0 || (depth_reg != 5'd0 && first_below));
  assign start_walk = start_push && (period == 2'd0) && (depth_reg != 5'd1);
  assign start_next = start_step && !start_walk;

  // CHAIN WORD
  always_ff @(posedge clk) begin
    chain_word <= chain_rd_data;
  end

  // CHAIN READ AND PUSH
  always_comb begin
    kind_next      = CHAIN_NONE;
    chain_rd_addr  = first_link[11:3];
    push           = 1'b0;
    push_candidate = (period != 2'd0) ? run_candidate : first_link;
    push_read_addr = (period != 2'd0) ? run_read_addr : first_link - 12'd1;
    push_pos       = start_pos;
    if (hop_more) begin
      chain_rd_addr  = hop_link[11:3];
      push_candidate = hop_link;
      push_read_addr = hop_link - 12'd1;
      push_pos       = pos;
      if (!queue_full) begin
        push = 1'b1;
        if (count + 5'd1 != depth_reg) begin
          kind_next = CHAIN_HOP;
        end
      end
    end else if (start_push) begin
      push = 1'b1;
      if (start_walk) begin
        kind_next = CHAIN_HOP;
      end
    end else if (((state == WALK_POSITION) || hop_end) && start_in_block && depth_reg != 5'd0
                 && !first_hit && !first_pending) begin
      kind_next     = CHAIN_FIRST;
      chain_rd_addr = start_pos[11:3];
    end

    // The first word of the position after a match is read in the cycle of the match.
    if (flush) begin
      push          = 1'b0;
      kind_next     = CHAIN_NONE;
      chain_rd_addr = restart_pos[11:3];
      if (depth_reg != 5'd0 && !restart_hit && restart_in_block) begin
        kind_next = CHAIN_FIRST;
      end
    end
  end

  assign chain_rd_en = kind_next != CHAIN_NONE;

  // WALK STATE
  // A flush leaves the chain reads in flight alone: a hop read is only used from WALK_HOP, and a
  // first-word read still holds a valid chain word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WALK_POSITION;
      kind_issue  <= CHAIN_NONE;
      kind_data   <= CHAIN_NONE;
      first_valid <= 1'b0;
      first_group <= 9'd0;
      group_issue <= 9'd0;
      group_data  <= 9'd0;
      pos         <= 12'd0;
      next_pos    <= 12'd1;
      prev        <= 12'd0;
      count       <= 5'd0;
      depth_reg   <= 5'd0;
      last_pos    <= 12'd0;
      long_block  <= 1'b0;
    end else if (start) begin
      state       <= WALK_POSITION;
      kind_issue  <= CHAIN_NONE;
      kind_data   <= CHAIN_NONE;
      first_valid <= 1'b0;
      pos         <= 12'd0;
      next_pos    <= 12'd1;
      depth_reg   <= depth;
      last_pos    <= block_len[11:0] - 12'd12;
      long_block  <= block_len >= 13'd12;
    end else begin
      kind_issue  <= kind_next;
      kind_data   <= kind_issue;
      group_issue <= chain_rd_addr;
      group_data  <= group_issue;
      if (kind_data == CHAIN_FIRST) begin
        first_valid <= 1'b1;
        first_group <= group_data;
      end
      if (push) begin
        prev  <= push_candidate;
        count <= hop_more ? count + 5'd1 : 5'd1;
      end
      if (flush) begin
        state    <= WALK_POSITION;
        pos      <= restart_pos;
        next_pos <= restart_pos + 12'd1;
      end else if (kind_next == CHAIN_HOP) begin
        state <= WALK_WAIT;
        if (hop_end) begin
          pos      <= next_pos;
          next_pos <= next_pos + 12'd1;
        end
      end else if (state == WALK_WAIT) begin
        state <= WALK_HOP;
      end else if (hop_more) begin
        if (push) begin
          state    <= WALK_POSITION;
          pos      <= next_pos;
          next_pos <= next_pos + 12'd1;
        end
      end else if (start_next) begin
        state    <= WALK_POSITION;
        pos      <= hop_end ? next_pos + 12'd1 : next_pos;
        next_pos <= hop_end ? next_pos + 12'd2 : next_pos + 12'd1;
      end else if (hop_end) begin
        state    <= WALK_POSITION;
        pos      <= next_pos;
        next_pos <= next_pos + 12'd1;
      end
    end
  end

  // FIRST WORD
  // Each link is compared with its own position when the word arrives, which keeps that compare
  // out of the cycle that starts a position.
  always_ff @(posedge clk) begin
    if (kind_data == CHAIN_FIRST) begin
      first_word <= chain_word;
      for (int i = 0; i < 8; i++) begin
        first_lower[i] <= chain_word[12*i +: 12] < {group_data, 3'(i)};
      end
    end
  end

endmodule
