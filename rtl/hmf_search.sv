// Match search of one lane, from the chain walk to the token writes.
module hmf_search #(
  parameter int CMP_BYTES = 8
) (
  input  logic        clk_walk,
  input  logic        clk_run,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] block_len,
  input  logic [4:0]  depth,
  output logic        done,
  output logic [12:0] first_lits,

  // CHAIN TABLE
  output logic        chain_rd_en,
  output logic [8:0]  chain_rd_addr,
  input  logic [95:0] chain_rd_data,

  // COPY A
  output logic        win_a_en_even,
  output logic        win_a_en_odd,
  output logic [7:0]  win_a_addr_even,
  output logic [7:0]  win_a_addr_odd,
  input  logic [63:0] win_a_dout_even,
  input  logic [63:0] win_a_dout_odd,

  // COPY B
  output logic        win_b_en_even,
  output logic        win_b_en_odd,
  output logic        win_b_we,
  output logic [7:0]  win_b_addr_even,
  output logic [7:0]  win_b_addr_odd,
  output logic [63:0] win_b_wdata_even,
  output logic [63:0] win_b_wdata_odd,
  output logic [63:0] win_b_bm_even,
  output logic [63:0] win_b_bm_odd,
  input  logic [63:0] win_b_dout_even,
  input  logic [63:0] win_b_dout_odd
);

  localparam int VERDICT_BYTES = CMP_BYTES + 1;

  // SEARCH STATE
  logic        active;
  logic [11:0] cur;
  logic [11:0] anchor;
  logic        flush;
  logic [11:0] restart_pos;
  logic        search_end;

  // CANDIDATES
  logic        queue_clear;
  logic        queue_full;
  logic        queue_empty;
  logic [11:0] queue_head_pos;
  logic        push;
  logic [11:0] push_candidate;
  logic [11:0] push_pos;
  logic [11:0] push_read_addr;
  logic [11:0] walk_pos;
  logic        walk_last;
  logic        issue_valid;
  logic [11:0] issue_candidate;
  logic [11:0] issue_pos;
  logic [11:0] issue_read_addr;
  logic        issue_take;
  logic        commit;
  logic        squash;

  // RUN TEST
  logic         window_valid;
  logic [11:0]  window_pos;
  logic [119:0] window_bytes;
  logic         run_valid;
  logic [47:0]  run_pos;
  logic [7:0]   run_period;

  // READS AND VERDICTS
  logic                       a_rd_valid;
  logic [11:0]                a_rd_addr;
  logic [8*VERDICT_BYTES-1:0] a_bytes;
  logic [63:0]                unused_cap_even;   // copy A needs only the rotated bytes
  logic [63:0]                unused_cap_odd;
  logic                       b_rd_valid;
  logic [11:0]                b_rd_addr;
  logic [8*VERDICT_BYTES-1:0] b_bytes;
  logic [11:0]                rotate_pos;
  logic [8*VERDICT_BYTES-1:0] cur_bytes;
  logic                       cur_bytes_ok;
  logic                       ext_busy;
  logic [11:0]                ext_pos;
  logic                       result_valid;
  logic [11:0]                result_pos;
  logic [12:0]                result_length;
  logic [11:0]                result_end;
  logic                       result_last;
  logic [11:0]                result_start;
  logic [11:0]                result_offset;

  // MATCHES AND TOKENS
  logic [11:0] match_start;
  logic [11:0] match_offset;
  logic [12:0] match_length;
  logic [12:0] match_literals;
  logic        write_request;
  logic        write_grant;
  logic        write_en_even;
  logic        write_en_odd;
  logic [7:0]  write_addr_even;
  logic [7:0]  write_addr_odd;

  assign queue_clear = start || flush;

  hmf_selector u_selector (
    .clk              (clk_walk),
    .rst_n            (rst_n),
    .start            (start),
    .block_len        (block_len),
    .active           (active),
    .cur              (cur),
    .anchor           (anchor),
    .flush            (flush),
    .restart_pos      (restart_pos),
    .search_end       (search_end),
    .result_valid     (result_valid),
    .result_pos       (result_pos),
    .result_length    (result_length),
    .result_end       (result_end),
    .result_last      (result_last),
    .result_start     (result_start),
    .result_offset    (result_offset),
    .queue_empty      (queue_empty),
    .queue_head_pos   (queue_head_pos),
    .ext_busy         (ext_busy),
    .ext_pos          (ext_pos),
    .walk_pos         (walk_pos),
    .walk_last        (walk_last),
    .match_start      (match_start),
    .match_offset     (match_offset),
    .match_length     (match_length),
    .match_literals   (match_literals)
  );

  hmf_walker u_walker (
    .clk            (clk_walk),
    .rst_n          (rst_n),
    .start          (start),
    .flush          (flush),
    .restart_pos    (restart_pos),
    .block_len      (block_len),
    .depth          (depth),
    .run_valid      (run_valid),
    .run_pos        (run_pos),
    .run_period     (run_period),
    .chain_rd_en    (chain_rd_en),
    .chain_rd_addr  (chain_rd_addr),
    .chain_rd_data  (chain_rd_data),
    .queue_full     (queue_full),
    .push           (push),
    .push_candidate (push_candidate),
    .push_pos       (push_pos),
    .push_read_addr (push_read_addr),
    .walk_pos       (walk_pos),
    .walk_last      (walk_last)
  );

  hmf_candidate_queue u_queue (
    .clk             (clk_walk),
    .rst_n           (rst_n),
    .clear           (queue_clear),
    .push            (push),
    .push_candidate  (push_candidate),
    .push_pos        (push_pos),
    .push_read_addr  (push_read_addr),
    .full            (queue_full),
    .issue_valid     (issue_valid),
    .issue_candidate (issue_candidate),
    .issue_pos       (issue_pos),
    .issue_read_addr (issue_read_addr),
    .issue_take      (issue_take),
    .commit          (commit),
    .squash          (squash),
    .empty           (queue_empty),
    .head_pos        (queue_head_pos)
  );

  hmf_run_detector u_run_detector (
    .clk_run      (clk_run),
    .rst_n        (rst_n),
    .window_valid (window_valid),
    .window_pos   (window_pos),
    .window_bytes (window_bytes),
    .run_valid    (run_valid),
    .run_pos      (run_pos),
    .run_period   (run_period)
  );

  hmf_window_capture #(
    .ROT_BYTES (VERDICT_BYTES)
  ) u_capture_a (
    .clk       (clk_walk),
    .rst_n     (rst_n),
    .rd_valid  (a_rd_valid),
    .rd_addr   (a_rd_addr),
    .en_even   (win_a_en_even),
    .en_odd    (win_a_en_odd),
    .addr_even (win_a_addr_even),
    .addr_odd  (win_a_addr_odd),
    .dout_even (win_a_dout_even),
    .dout_odd  (win_a_dout_odd),
    .cap_even  (unused_cap_even),
    .cap_odd   (unused_cap_odd),
    .rot_data  (a_bytes)
  );

  hmf_extender #(
    .CMP_BYTES (CMP_BYTES)
  ) u_extender (
    .clk              (clk_walk),
    .rst_n            (rst_n),
    .start            (start),
    .flush            (flush),
    .block_len        (block_len),
    .anchor           (anchor),
    .issue_valid      (issue_valid),
    .issue_candidate  (issue_candidate),
    .issue_pos        (issue_pos),
    .issue_read_addr  (issue_read_addr),
    .issue_take       (issue_take),
    .commit           (commit),
    .squash           (squash),
    .a_rd_valid       (a_rd_valid),
    .a_rd_addr        (a_rd_addr),
    .a_bytes          (a_bytes),
    .b_rd_valid       (b_rd_valid),
    .b_rd_addr        (b_rd_addr),
    .b_bytes          (b_bytes),
    .rotate_pos       (rotate_pos),
    .cur_bytes        (cur_bytes),
    .cur_bytes_ok     (cur_bytes_ok),
    .ext_busy         (ext_busy),
    .ext_pos          (ext_pos),
    .result_valid     (result_valid),
    .result_pos       (result_pos),
    .result_length    (result_length),
    .result_end       (result_end),
    .result_last      (result_last),
    .result_start     (result_start),
    .result_offset    (result_offset)
  );

  hmf_current_side #(
    .CMP_BYTES (CMP_BYTES)
  ) u_current_side (
    .clk             (clk_walk),
    .rst_n           (rst_n),
    .start           (start),
    .flush           (flush),
    .active          (active),
    .cur             (cur),
    .ext_rd_valid    (b_rd_valid),
    .ext_rd_addr     (b_rd_addr),
    .ext_bytes       (b_bytes),
    .verdict_pos     (rotate_pos),
    .verdict_bytes   (cur_bytes),
    .verdict_ok      (cur_bytes_ok),
    .window_valid    (window_valid),
    .window_pos      (window_pos),
    .window_bytes    (window_bytes),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .write_en_even   (write_en_even),
    .write_en_odd    (write_en_odd),
    .write_addr_even (write_addr_even),
    .write_addr_odd  (write_addr_odd),
    .win_b_en_even   (win_b_en_even),
    .win_b_en_odd    (win_b_en_odd),
    .win_b_we        (win_b_we),
    .win_b_addr_even (win_b_addr_even),
    .win_b_addr_odd  (win_b_addr_odd),
    .win_b_dout_even (win_b_dout_even),
    .win_b_dout_odd  (win_b_dout_odd)
  );

  hmf_token_writer u_token_writer (
    .clk             (clk_walk),
    .rst_n           (rst_n),
    .start           (start),
    .block_len       (block_len),
    .search_end      (search_end),
    .done            (done),
    .first_lits      (first_lits),
    .match_valid     (flush),
    .match_start     (match_start),
    .match_offset    (match_offset),
    .match_length    (match_length),
    .match_literals  (match_literals),
    .write_request   (write_request),
    .write_grant     (write_grant),
    .write_en_even   (write_en_even),
    .write_en_odd    (write_en_odd),
    .write_addr_even (write_addr_even),
    .write_addr_odd  (write_addr_odd),
    .write_data_even (win_b_wdata_even),
    .write_data_odd  (win_b_wdata_odd),
    .write_mask_even (win_b_bm_even),
    .write_mask_odd  (win_b_bm_odd)
  );

endmodule
