// One compression lane: control, hash unit, search unit, drain port, BIST collar and eight SRAM macros.
module hmf_lane #(parameter int CMP_BYTES = 8) (
  input  logic        clk,            // core clock, ungated root
  input  logic        rst_n,          // synchronised core reset
  input  logic        test_mode,
  input  logic [4:0]  depth,
  // BLOCK INPUT
  output logic        lane_free,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  // OUTPUT
  output logic        out_ready,
  output logic [12:0] out_block_len,
  output logic [12:0] out_first_lits,
  input  logic        drain_start,
  input  logic        drain_rd_en,
  input  logic [11:0] drain_rd_addr,
  output logic [63:0] drain_rd_data,
  input  logic        drain_done,
  output logic        busy,
  // MEMORY BIST
  input  logic        bist_active,
  input  logic        bist_port,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [7:0]  bist_fail_map
);

  // CONTROL
  logic        fill_enable;
  logic        fill_done;
  logic        load_start;
  logic        load_done;
  logic [9:0]  beats;
  logic [3:0]  tag;
  logic        search_start;
  logic        search_done;
  logic [4:0]  search_depth;
  logic        collar_active;
  logic        load_phase;
  logic        search_phase;
  logic        lane_clock_en;
  logic        hash_clock_en;
  logic        search_clock_en;
  logic        drain_clock_en;
  logic        collar_clock_en;

  hmf_lane_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .depth           (depth),
    .lane_free       (lane_free),
    .in_valid        (in_valid),
    .out_ready       (out_ready),
    .out_block_len   (out_block_len),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .busy            (busy),
    .fill_enable     (fill_enable),
    .fill_done       (fill_done),
    .load_start      (load_start),
    .load_done       (load_done),
    .beats           (beats),
    .tag             (tag),
    .search_start    (search_start),
    .search_done     (search_done),
    .search_depth    (search_depth),
    .bist_active     (bist_active),
    .collar_active   (collar_active),
    .load_phase      (load_phase),
    .search_phase    (search_phase),
    .lane_clock_en   (lane_clock_en),
    .hash_clock_en   (hash_clock_en),
    .search_clock_en (search_clock_en),
    .drain_clock_en  (drain_clock_en),
    .collar_clock_en (collar_clock_en)
  );

  // CLOCK GATES
  // The macros hang on a gate of their own at the root, with the lane gate's enable, so that the unit gates
  // do not wait for a tree across the macro rows.
  logic clk_lane;
  logic clk_macro;
  logic clk_hash;
  logic clk_walk;
  logic clk_run;
  logic clk_drain;
  logic clk_collar;

  hmf_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_lane)
  );

  hmf_clock_gate u_macro_gate (
    .clk_in      (clk),
    .enable      (lane_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_macro)
  );

  hmf_clock_gate u_hash_gate (
    .clk_in      (clk_lane),
    .enable      (hash_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_hash)
  );

  hmf_clock_gate u_walk_gate (
    .clk_in      (clk_lane),
    .enable      (search_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_walk)
  );

  hmf_clock_gate u_run_gate (
    .clk_in      (clk_lane),
    .enable      (search_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_run)
  );

  hmf_clock_gate u_drain_gate (
    .clk_in      (clk_lane),
    .enable      (drain_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_drain)
  );

  hmf_clock_gate u_collar_gate (
    .clk_in      (clk_lane),
    .enable      (collar_clock_en),
    .test_enable (test_mode),
    .clk_out     (clk_collar)
  );

  // HASH UNIT
  logic        head_wr_en;
  logic [8:0]  head_wr_addr;
  logic [15:0] head_wr_data;
  logic        head_rd_en;
  logic [8:0]  head_rd_addr;
  logic [15:0] head_rd_data;
  logic [2:0]  chain_wr_en;
  logic [8:0]  chain_wr_addr;
  logic [95:0] chain_wr_data;
  logic [95:0] chain_wr_mask;
  logic        hash_win_en_even;
  logic        hash_win_en_odd;
  logic [7:0]  hash_win_addr;
  logic [63:0] hash_win_data;

  hmf_hash_unit u_hash (
    .clk            (clk_hash),
    .rst_n          (rst_n),
    .tag            (tag),
    .fill_enable    (fill_enable),
    .fill_done      (fill_done),
    .load_start     (load_start),
    .load_done      (load_done),
    .beats          (beats),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .head_wr_en     (head_wr_en),
    .head_wr_addr   (head_wr_addr),
    .head_wr_data   (head_wr_data),
    .head_rd_en     (head_rd_en),
    .head_rd_addr   (head_rd_addr),
    .head_rd_data   (head_rd_data),
    .chain_wr_en    (chain_wr_en),
    .chain_wr_addr  (chain_wr_addr),
    .chain_wr_data  (chain_wr_data),
    .chain_wr_mask  (chain_wr_mask),
    .win_wr_en_even (hash_win_en_even),
    .win_wr_en_odd  (hash_win_en_odd),
    .win_wr_addr    (hash_win_addr),
    .win_wr_data    (hash_win_data)
  );

  // SEARCH UNIT
  logic        search_chain_en;
  logic [8:0]  search_chain_addr;
  logic [95:0] chain_b_dout;
  logic        search_a_en_even;
  logic        search_a_en_odd;
  logic [7:0]  search_a_addr_even;
  logic [7:0]  search_a_addr_odd;
  logic        search_b_en_even;
  logic        search_b_en_odd;
  logic        search_b_we;
  logic [7:0]  search_b_addr_even;
  logic [7:0]  search_b_addr_odd;
  logic [63:0] search_b_wdata_even;
  logic [63:0] search_b_wdata_odd;
  logic [63:0] search_b_mask_even;
  logic [63:0] search_b_mask_odd;
  logic [63:0] win_a_even_dout;
  logic [63:0] win_a_odd_dout;
  logic [63:0] win_b_even_dout;
  logic [63:0] win_b_odd_dout;

  hmf_search #(.CMP_BYTES(CMP_BYTES)) u_search (
    .clk_walk         (clk_walk),
    .clk_run          (clk_run),
    .rst_n            (rst_n),
    .start            (search_start),
    .block_len        (out_block_len),
    .depth            (search_depth),
    .done             (search_done),
    .first_lits       (out_first_lits),
    .chain_rd_en      (search_chain_en),
    .chain_rd_addr    (search_chain_addr),
    .chain_rd_data    (chain_b_dout),
    .win_a_en_even    (search_a_en_even),
    .win_a_en_odd     (search_a_en_odd),
    .win_a_addr_even  (search_a_addr_even),
    .win_a_addr_odd   (search_a_addr_odd),
    .win_a_dout_even  (win_a_even_dout),
    .win_a_dout_odd   (win_a_odd_dout),
    .win_b_en_even    (search_b_en_even),
    .win_b_en_odd     (search_b_en_odd),
    .win_b_we         (search_b_we),
    .win_b_addr_even  (search_b_addr_even),
    .win_b_addr_odd   (search_b_addr_odd),
    .win_b_wdata_even (search_b_wdata_even),
    .win_b_wdata_odd  (search_b_wdata_odd),
    .win_b_bm_even    (search_b_mask_even),
    .win_b_bm_odd     (search_b_mask_odd),
    .win_b_dout_even  (win_b_even_dout),
    .win_b_dout_odd   (win_b_odd_dout)
  );

  // DRAIN PORT
  logic       drain_win_en_even;
  logic       drain_win_en_odd;
  logic [7:0] drain_win_addr_even;
  logic [7:0] drain_win_addr_odd;

  hmf_drain_port u_drain (
    .clk           (clk_drain),
    .rd_en         (drain_rd_en),
    .rd_addr       (drain_rd_addr),
    .rd_data       (drain_rd_data),
    .win_en_even   (drain_win_en_even),
    .win_en_odd    (drain_win_en_odd),
    .win_addr_even (drain_win_addr_even),
    .win_addr_odd  (drain_win_addr_odd),
    .win_dout_even (win_b_even_dout),
    .win_dout_odd  (win_b_odd_dout)
  );

  // BIST COLLAR
  logic        bist_macro_en;
  logic        bist_port_a_en;
  logic        bist_port_b_en;
  logic        bist_window_en;
  logic        bist_macro_write;
  logic        bist_macro_read;
  logic [8:0]  bist_macro_addr;
  logic        bist_macro_data;
  logic [15:0] head_a_dout;
  logic [95:0] chain_a_dout;

  hmf_bist_collar u_collar (
    .clk             (clk_collar),
    .rst_n           (rst_n),
    .bist_active     (bist_active),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .fail_map        (bist_fail_map),
    .active          (collar_active),
    .macro_bist_en   (bist_macro_en),
    .port_a_en       (bist_port_a_en),
    .port_b_en       (bist_port_b_en),
    .window_en       (bist_window_en),
    .write           (bist_macro_write),
    .read            (bist_macro_read),
    .addr            (bist_macro_addr),
    .data            (bist_macro_data),
    .head_a_dout     (head_a_dout),
    .head_b_dout     (head_rd_data),
    .chain_a_dout    (chain_a_dout),
    .chain_b_dout    (chain_b_dout),
    .win_a_even_dout (win_a_even_dout),
    .win_a_odd_dout  (win_a_odd_dout),
    .win_b_even_dout (win_b_even_dout),
    .win_b_odd_dout  (win_b_odd_dout)
  );

  // HEAD TABLE (hash unit only)
  hmf_sram_head u_head (
    .clk        (clk_macro),
    .a_en       (head_wr_en),
    .a_addr     (head_wr_addr),
    .a_wdata    (head_wr_data),
    .a_rdata    (head_a_dout),
    .b_en       (head_rd_en),
    .b_addr     (head_rd_addr),
    .b_rdata    (head_rd_data),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_port_a_en),
    .bist_b_en  (bist_port_b_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr),
    .bist_data  (bist_macro_data)
  );

  // CHAIN TABLE (port A hash unit, port B search unit)
  logic chain_b_en;

  assign chain_b_en = search_phase & search_chain_en;

  hmf_sram_chain u_chain0 (
    .clk        (clk_macro),
    .a_en       (chain_wr_en[0]),
    .a_addr     (chain_wr_addr),
    .a_wdata    (chain_wr_data[31:0]),
    .a_mask     (chain_wr_mask[31:0]),
    .a_rdata    (chain_a_dout[31:0]),
    .b_en       (chain_b_en),
    .b_addr     (search_chain_addr),
    .b_rdata    (chain_b_dout[31:0]),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_port_a_en),
    .bist_b_en  (bist_port_b_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr),
    .bist_data  (bist_macro_data)
  );

  hmf_sram_chain u_chain1 (
    .clk        (clk_macro),
    .a_en       (chain_wr_en[1]),
    .a_addr     (chain_wr_addr),
    .a_wdata    (chain_wr_data[63:32]),
    .a_mask     (chain_wr_mask[63:32]),
    .a_rdata    (chain_a_dout[63:32]),
    .b_en       (chain_b_en),
    .b_addr     (search_chain_addr),
    .b_rdata    (chain_b_dout[63:32]),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_port_a_en),
    .bist_b_en  (bist_port_b_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr),
    .bist_data  (bist_macro_data)
  );

  hmf_sram_chain u_chain2 (
    .clk        (clk_macro),
    .a_en       (chain_wr_en[2]),
    .a_addr     (chain_wr_addr),
    .a_wdata    (chain_wr_data[95:64]),
    .a_mask     (chain_wr_mask[95:64]),
    .a_rdata    (chain_a_dout[95:64]),
    .b_en       (chain_b_en),
    .b_addr     (search_chain_addr),
    .b_rdata    (chain_b_dout[95:64]),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_port_a_en),
    .bist_b_en  (bist_port_b_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr),
    .bist_data  (bist_macro_data)
  );

  // COPY A (hash unit writes in LOAD, search unit reads in SEARCH)
  logic       a_even_en;
  logic       a_odd_en;
  logic [7:0] a_even_addr;
  logic [7:0] a_odd_addr;

  assign a_even_en = (load_phase & hash_win_en_even) | (search_phase & search_a_en_even);
  assign a_odd_en = (load_phase & hash_win_en_odd) | (search_phase & search_a_en_odd);
  assign a_even_addr = search_phase ? search_a_addr_even : hash_win_addr;
  assign a_odd_addr = search_phase ? search_a_addr_odd : hash_win_addr;

  hmf_sram_window u_win_a_even (
    .clk        (clk_macro),
    .en         (a_even_en),
    .we         (load_phase),
    .addr       (a_even_addr),
    .wdata      (hash_win_data),
    .mask       ({64{1'b1}}),
    .rdata      (win_a_even_dout),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_window_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr[7:0]),
    .bist_data  (bist_macro_data)
  );

  hmf_sram_window u_win_a_odd (
    .clk        (clk_macro),
    .en         (a_odd_en),
    .we         (load_phase),
    .addr       (a_odd_addr),
    .wdata      (hash_win_data),
    .mask       ({64{1'b1}}),
    .rdata      (win_a_odd_dout),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_window_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr[7:0]),
    .bist_data  (bist_macro_data)
  );

  // COPY B (hash unit writes in LOAD, search unit reads and writes tokens in SEARCH, drain port reads otherwise)
  logic        drain_owner;
  logic        b_even_en;
  logic        b_odd_en;
  logic        b_we;
  logic [7:0]  b_even_addr;
  logic [7:0]  b_odd_addr;
  logic [63:0] b_even_wdata;
  logic [63:0] b_odd_wdata;
  logic [63:0] b_even_mask;
  logic [63:0] b_odd_mask;

  assign drain_owner = ~load_phase & ~search_phase;
  assign b_even_en = (load_phase & hash_win_en_even) | (search_phase & search_b_en_even)
                     | (drain_owner & drain_win_en_even);
  assign b_odd_en = (load_phase & hash_win_en_odd) | (search_phase & search_b_en_odd)
                    | (drain_owner & drain_win_en_odd);
  assign b_we = search_phase ? search_b_we : load_phase;

  always_comb begin
    if (search_phase) begin
      b_even_addr = search_b_addr_even;
      b_odd_addr  = search_b_addr_odd;
    end else if (load_phase) begin
      b_even_addr = hash_win_addr;
      b_odd_addr  = hash_win_addr;
    end else begin
      b_even_addr = drain_win_addr_even;
      b_odd_addr  = drain_win_addr_odd;
    end
  end

  assign b_even_wdata = search_phase ? search_b_wdata_even : hash_win_data;
  assign b_odd_wdata = search_phase ? search_b_wdata_odd : hash_win_data;
  assign b_even_mask = search_phase ? search_b_mask_even : {64{1'b1}};
  assign b_odd_mask = search_phase ? search_b_mask_odd : {64{1'b1}};

  hmf_sram_window u_win_b_even (
    .clk        (clk_macro),
    .en         (b_even_en),
    .we         (b_we),
    .addr       (b_even_addr),
    .wdata      (b_even_wdata),
    .mask       (b_even_mask),
    .rdata      (win_b_even_dout),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_window_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr[7:0]),
    .bist_data  (bist_macro_data)
  );

  hmf_sram_window u_win_b_odd (
    .clk        (clk_macro),
    .en         (b_odd_en),
    .we         (b_we),
    .addr       (b_odd_addr),
    .wdata      (b_odd_wdata),
    .mask       (b_odd_mask),
    .rdata      (win_b_odd_dout),
    .bist_en    (bist_macro_en),
    .bist_a_en  (bist_window_en),
    .bist_write (bist_macro_write),
    .bist_read  (bist_macro_read),
    .bist_addr  (bist_macro_addr[7:0]),
    .bist_data  (bist_macro_data)
  );

endmodule
