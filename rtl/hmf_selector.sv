// Best match of the current position and the greedy step to the next position.
module hmf_selector (
  input  logic        clk,
  input  logic        rst_n,

  // SEARCH CONTROL
  input  logic        start,
  input  logic [12:0] block_len,
  output logic        active,
  output logic [11:0] cur,
  output logic [11:0] anchor,
  output logic        flush,           // a match is taken in this cycle
  output logic [11:0] restart_pos,     // and the search goes on here
  output logic        search_end,      // one cycle after the last position is decided

  // CANDIDATE RESULTS, IN WALK ORDER
  input  logic        result_valid,
  input  logic [11:0] result_pos,
  input  logic [12:0] result_length,
  input  logic [11:0] result_end,
  input  logic        result_last,
  input  logic [11:0] result_start,
  input  logic [11:0] result_offset,

  // PROGRESS OF THE CANDIDATES BEHIND
  input  logic        queue_empty,
  input  logic [11:0] queue_head_pos,
  input  logic        ext_busy,
  input  logic [11:0] ext_pos,
  input  logic [11:0] walk_pos,
  input  logic        walk_last,

  // MATCH TAKEN
  output logic [11:0] match_start,
  output logic [11:0] match_offset,
  output logic [12:0] match_length,
  output logic [12:0] match_literals
);

  logic        best_valid;
  logic [12:0] best_length;
  logic [11:0] best_end;
  logic        best_last;
  logic [11:0] best_start;
  logic [11:0] best_offset;

  logic        result_here;
  logic        result_later;
  logic        result_better;
  logic        merged_valid;
  logic        complete;
  logic [11:0] next_pos;
  logic [11:0] new_cur;
  logic        last;

  // MERGE
  // Results of one position can arrive in any order, so a tie goes to the smaller offset, which is
  // the nearer candidate.
  assign result_here   = result_valid && (result_pos == cur);
  assign result_later  = result_valid && (result_pos != cur);
  assign result_better = result_here && (!best_valid || (result_length > best_length)
                                         || ((result_length == best_length) && (result_offset < best_offset)));
  assign merged_valid  = best_valid || result_here;

  assign match_start    = result_better ? result_start : best_start;
  assign match_offset   = result_better ? result_offset : best_offset;
  assign match_length   = result_better ? result_length : best_length;
  assign restart_pos    = result_better ? result_end : best_end;
  assign match_literals = {1'b0, match_start - anchor};

  // POSITION DECIDED
  // The position is decided once no extension, queued candidate or walk of it is left. A result
  // of a later position shows that every candidate of this one is done.
  assign complete = active
                    && !(ext_busy && ext_pos == cur)
                    && !(!queue_empty && queue_head_pos == cur)
                    && (walk_pos != cur);

  always_comb begin
    if (result_later) begin
      next_pos = result_pos;
    end else if (ext_busy) begin
      next_pos = ext_pos;
    end else if (!queue_empty) begin
      next_pos = queue_head_pos;
    end else begin
      next_pos = walk_pos;
    end
  end

  // Only the walk position can be past the last position, because every queued or extended
  // candidate belongs to a searched position.
  assign flush   = complete && merged_valid;
  assign new_cur = flush ? restart_pos : next_pos;
  assign last    = flush ? (result_better ? result_last : best_last)
                         : (!result_later && !ext_busy && queue_empty && walk_last);

  // SEARCH STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      search_end <= 1'b0;
      cur        <= 12'd0;
      anchor     <= 12'd0;
      best_valid <= 1'b0;
    end else if (start) begin
      active     <= block_len >= 13'd12;
      search_end <= block_len < 13'd12;
      cur        <= 12'd0;
      anchor     <= 12'd0;
      best_valid <= 1'b0;
    end else begin
      search_end <= complete && last;
      if (complete) begin
        cur        <= new_cur;
        best_valid <= result_later && !flush;
        if (flush) begin
          anchor <= restart_pos;
        end
        if (last) begin
          active <= 1'b0;
        end
      end else begin
        best_valid <= merged_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_better || (complete && result_later)) begin
      best_length <= result_length;
      best_end    <= result_end;
      best_last   <= result_last;
      best_start  <= result_start;
      best_offset <= result_offset;
    end
  end

endmodule
