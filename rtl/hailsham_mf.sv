// Hailsham-MF top: two LZ4 hash-chain lanes with the shared input, output, register and test logic.
module hailsham_mf #(
  parameter int CMP_BYTES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axil_aresetn,

  // stream in
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // stream out
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // AXI4-Lite
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        axil_phase,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic        core_rst_n;
  logic        axil_rst_n;
  logic        joint_rst_n;
  logic        axil_clk;

  logic [4:0]  depth;
  logic        frame_err_clear;
  logic        frame_err;
  logic [15:0] blocks_in;
  logic [15:0] blocks_out;
  logic [15:0] mbist_map;

  logic [1:0]  lane_free;
  logic [1:0]  lane_in_valid;
  logic [1:0]  lane_in_ready;
  logic [63:0] lane_in_data;
  logic        lane_in_last;
  logic [1:0]  lane_out_ready;
  logic [1:0][12:0] lane_block_len;
  logic [1:0][12:0] lane_first_lits;
  logic [1:0]  drain_start;
  logic [1:0]  drain_rd_en;
  logic [11:0] drain_rd_addr;
  logic [1:0][63:0] drain_rd_data;
  logic [1:0]  drain_done;
  logic [1:0]  lane_busy;

  logic        bist_active;
  logic        bist_port;
  logic [8:0]  bist_addr;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic        bist_expect;
  logic [1:0][7:0] bist_fail_map;

  // RESETS AND CLOCKS
  hmf_reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  hmf_reset_sync u_axil_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (axil_rst_n)
  );

  // Low only while both domains are in reset.
  hmf_reset_sync #(
    .STAGES (1)
  ) u_joint_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n | axil_rst_n),
    .rst_out_n (joint_rst_n)
  );

  hmf_clock_divider u_clock_divider (
    .clk         (clk),
    .joint_rst_n (joint_rst_n),
    .test_mode   (test_mode),
    .axil_clk    (axil_clk),
    .axil_phase  (axil_phase)
  );

  // INPUT
  hmf_distributor u_distributor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .joint_rst_n     (joint_rst_n),
    .mbist_mode      (mbist_mode),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .lane_free       (lane_free),
    .lane_in_ready   (lane_in_ready),
    .lane_in_valid   (lane_in_valid),
    .lane_in_data    (lane_in_data),
    .lane_in_last    (lane_in_last),
    .frame_err_clear (frame_err_clear),
    .frame_err       (frame_err),
    .blocks_in       (blocks_in)
  );

  // LANES
  hmf_lane #(
    .CMP_BYTES (CMP_BYTES)
  ) u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .depth          (depth),
    .lane_free      (lane_free[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_data        (lane_in_data),
    .in_last        (lane_in_last),
    .out_ready      (lane_out_ready[0]),
    .out_block_len  (lane_block_len[0]),
    .out_first_lits (lane_first_lits[0]),
    .drain_start    (drain_start[0]),
    .drain_rd_en    (drain_rd_en[0]),
    .drain_rd_addr  (drain_rd_addr),
    .drain_rd_data  (drain_rd_data[0]),
    .drain_done     (drain_done[0]),
    .busy           (lane_busy[0]),
    .bist_active    (bist_active),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_fail_map  (bist_fail_map[0])
  );

  hmf_lane #(
    .CMP_BYTES (CMP_BYTES)
  ) u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .depth          (depth),
    .lane_free      (lane_free[1]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_data        (lane_in_data),
    .in_last        (lane_in_last),
    .out_ready      (lane_out_ready[1]),
    .out_block_len  (lane_block_len[1]),
    .out_first_lits (lane_first_lits[1]),
    .drain_start    (drain_start[1]),
    .drain_rd_en    (drain_rd_en[1]),
    .drain_rd_addr  (drain_rd_addr),
    .drain_rd_data  (drain_rd_data[1]),
    .drain_done     (drain_done[1]),
    .busy           (lane_busy[1]),
    .bist_active    (bist_active),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_fail_map  (bist_fail_map[1])
  );

  // OUTPUT
  hmf_merger u_merger (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .joint_rst_n     (joint_rst_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .lane_out_ready  (lane_out_ready),
    .lane_block_len  (lane_block_len),
    .lane_first_lits (lane_first_lits),
    .drain_start     (drain_start),
    .drain_rd_en     (drain_rd_en),
    .drain_rd_addr   (drain_rd_addr),
    .lane_rd_data    (drain_rd_data),
    .drain_done      (drain_done),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .blocks_out      (blocks_out)
  );

  // REGISTERS
  hmf_axil_regs u_regs (
    .axil_clk        (axil_clk),
    .rst_n           (axil_rst_n),
    .test_mode       (test_mode),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .depth           (depth),
    .frame_err_clear (frame_err_clear),
    .frame_err       (frame_err),
    .lane_busy       (lane_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_map       (mbist_map),
    .blocks_in       (blocks_in),
    .blocks_out      (blocks_out)
  );

  // MEMORY BIST
  hmf_bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .mbist_mode    (mbist_mode),
    .bist_active   (bist_active),
    .bist_port     (bist_port),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .lane_fail_map (bist_fail_map),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_map     (mbist_map)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

endmodule
