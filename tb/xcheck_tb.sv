`timescale 1ns/10ps
module xcheck_tb;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_BLOCKS = 256;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;          // after the release, before the checks start
  localparam int TAIL_CYCLES = 64;
  localparam int LIMIT_CYCLES = 40000;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BLOCKS_OUT = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h484D4601;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire axil_phase;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  hailsham_mf dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .axil_phase(axil_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Delays for the flops' clock-to-output paths, written by scripts/xcheck_sim.py.
  `include "xcheck_annotate.vh"

  always #4.3475 clk = ~clk;

  // RUN STATE
  int cycle = 0;
  bit sending = 1'b0;
  int beats;                                 // of the block under test
  int words;
  int check_from = 1 << 30;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("XCHECK FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  // Sampled at the falling edge, when every output has settled after the rising edge. Each
  // signal's first unknown cycle is printed, and a summary at the end.
  localparam int SIGNALS = 15;
  string names [SIGNALS];

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "m_axis_tkeep";
    names[4] = "s_axil_awready";
    names[5] = "s_axil_wready";
    names[6] = "s_axil_bvalid";
    names[7] = "s_axil_arready";
    names[8] = "s_axil_rvalid";
    names[9] = "axil_phase";
    names[10] = "mbist_done";
    names[11] = "mbist_fail";
    names[12] = "scan_out";
    names[13] = "m_axis_tdata while m_axis_tvalid";
    names[14] = "s_axil_rdata while s_axil_rvalid";
  end

  int unknown_count [SIGNALS];
  int unknown_first [SIGNALS];
  string unknown_value [SIGNALS];

  function automatic void check_known(input int index, input bit unknown, input string value);
    if (!unknown)
      return;
    if (unknown_count[index] == 0) begin
      unknown_first[index] = cycle;
      unknown_value[index] = value;
      $display("XCHECK FAIL: cycle %0d: %s is %s", cycle, names[index], value);
    end
    unknown_count[index]++;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle >= check_from) begin
      check_known(0, $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      check_known(1, $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      check_known(2, $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      check_known(3, $isunknown(m_axis_tkeep), $sformatf("%b", m_axis_tkeep));
      check_known(4, $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
      check_known(5, $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
      check_known(6, $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      check_known(7, $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
      check_known(8, $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
      check_known(9, $isunknown(axil_phase), $sformatf("%b", axil_phase));
      check_known(10, $isunknown(mbist_done), $sformatf("%b", mbist_done));
      check_known(11, $isunknown(mbist_fail), $sformatf("%b", mbist_fail));
      check_known(12, $isunknown(scan_out), $sformatf("%b", scan_out));
      check_known(13, m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
      check_known(14, s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata), $sformatf("%h", s_axil_rdata));
    end
    if (cycle >= LIMIT_CYCLES) begin
      fail($sformatf("the run did not end in %0d cycles", LIMIT_CYCLES));
      summary();
    end
  end

  function automatic void summary();
    int unknown = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] != 0) begin
        unknown++;
        $display("unknown: %s from cycle %0d (%s), in %0d cycles", names[i], unknown_first[i], unknown_value[i], unknown_count[i]);
      end
    end
    if (errors == 0 && unknown == 0)
      $display("XCHECK PASS: %0d cycles, %0d beats in, %0d words out, checks from cycle %0d", cycle, beats, words, check_from);
    else
      $display("XCHECK FAIL: %0d signals unknown, %0d other errors, %0d cycles", unknown, errors, cycle);
    $finish;
  endfunction

  // CASE DATA
  logic [67:0] in_mem [MAX_BEATS];           // {3'b000, tlast, tdata}
  logic [75:0] out_mem [MAX_WORDS];          // {3'b000, tlast, tkeep, tdata}
  logic [47:0] block_mem [MAX_BLOCKS + 1];   // count, then {in_beats, out_words, depth, flags}
  string case_path;
  int block;
  int first_beat = 0;
  int first_word = 0;
  logic [67:0] last_beat;
  logic [75:0] last_word;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("block=%d", block)) begin
      $display("XCHECK FAIL: +case=PATH and +block=N are needed");
      $finish;
    end
    for (int i = 0; i <= MAX_BLOCKS; i++)
      block_mem[i] = 'x;
    $readmemh({case_path, ".blocks.hex"}, block_mem);
    $readmemh({case_path, ".in.hex"}, in_mem);
    $readmemh({case_path, ".out.hex"}, out_mem);
    if ($isunknown(block_mem[0]) || block >= int'(block_mem[0]) || $isunknown(block_mem[block + 1])) begin
      $display("XCHECK FAIL: %s holds no block %0d", case_path, block);
      $finish;
    end
    for (int b = 0; b < block; b++) begin
      first_beat += int'(block_mem[b + 1][47:32]);
      first_word += int'(block_mem[b + 1][31:16]);
    end
    beats = int'(block_mem[block + 1][47:32]);
    words = int'(block_mem[block + 1][31:16]);
    if (block_mem[block + 1][15:8] != 8'd16) begin
      $display("XCHECK FAIL: block %0d has depth %0d, the reset depth is 16", block, block_mem[block + 1][15:8]);
      $finish;
    end
    last_beat = in_mem[first_beat + beats - 1];
    last_word = out_mem[first_word + words - 1];
    if ($isunknown(last_beat) || $isunknown(last_word) || last_beat[64] !== 1'b1 || last_word[72] !== 1'b1) begin
      $display("XCHECK FAIL: %s does not match its block table at block %0d", case_path, block);
      $finish;
    end
  endtask

  // STREAMS
  // Handshakes are taken at the rising edge. The design's outputs change only after their
  // clock-to-output delay, so the values seen here are the ones from before the edge.
  int sent = 0;
  int received = 0;

  logic [75:0] expected_word;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      sent <= sent + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      expected_word = out_mem[first_word + received];
      if (received >= words)
        fail("an output word after the block's last");
      else if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== expected_word[72:0])
        fail($sformatf("output word %0d is %b %h %h, expected %b %h %h", received, m_axis_tlast, m_axis_tkeep, m_axis_tdata,
                       expected_word[72], expected_word[71:64], expected_word[63:0]));
      received <= received + 1;
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid = sending && sent < beats;
    if (s_axis_tvalid)
      {s_axis_tlast, s_axis_tdata} = 65'(in_mem[first_beat + sent]);
    else
      {s_axis_tlast, s_axis_tdata} = '0;
  end

  // REGISTER READS
  // A transfer happens at a rising edge of axil_clk, that is a core edge with axil_phase high before it.
  bit read_accepted;
  bit read_returned;
  logic [31:0] read_data;

  always @(posedge clk) begin
    if (axil_phase === 1'b1 && s_axil_arvalid && s_axil_arready === 1'b1)
      read_accepted <= 1'b1;
    if (axil_phase === 1'b1 && s_axil_rvalid === 1'b1) begin
      read_returned <= 1'b1;
      read_data <= s_axil_rdata;
    end
  end

  task automatic register_read(input logic [7:0] address, input logic [31:0] expected, input string name);
    @(negedge clk);
    read_accepted = 1'b0;
    read_returned = 1'b0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!read_accepted)
      @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (!read_returned)
      @(negedge clk);
    if (read_data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, read_data, expected));
  endtask

  // SEQUENCE
  initial begin
    load_case();
    $display("case %s block %0d: %0d beats in, %0d words out", case_path, block, beats, words);

    // joint reset with the clock running
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    check_from = cycle + SETTLE_CYCLES;
    $display("reset released in cycle %0d, checks from cycle %0d", cycle, check_from);

    register_read(ADDR_ID, ID_VALUE, "ID");
    sending = 1'b1;
    while (received < words)
      @(negedge clk);
    $display("block out by cycle %0d", cycle);
    register_read(ADDR_BLOCKS_OUT, 32'd1, "BLOCKS_OUT");
    repeat (TAIL_CYCLES) @(negedge clk);
    summary();
  end
endmodule
