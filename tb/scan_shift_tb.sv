module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 16384;
  localparam int MARGIN = 64;

  // PORTS
  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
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
  wire mbist_done;
  wire mbist_fail;

  hailsham_mf dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axil_aresetn(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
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
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .axil_phase(axil_phase),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // 25 MHz shift clock
  always #20 clk = ~clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;
  int first_random;
  int last_random;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", i);
        $finish;
      end
      if (length[i] > longest)
        longest = length[i];
    end

    // alternating bits, then the random sequence, then alternating bits until it is all out
    first_random = longest + MARGIN;
    last_random = first_random + longest + MARGIN;
    cycles = last_random + longest + MARGIN;
  end

  // PATTERN
  // Every chain gets its own 23-bit LFSR, so a chain that is long or short by an even
  // number of bits fails in the random part even where the alternating part passes.
  logic history [CHAINS][MAX_LENGTH * 4];
  logic [22:0] lfsr [CHAINS];
  int cycle = 0;
  int errors [CHAINS] = '{default: 0};
  int compared = 0;

  initial
    for (int i = 0; i < CHAINS; i++)
      lfsr[i] = 23'(32'h5A5A5 * (i + 1) + 1);

  function automatic logic pattern_bit(input int chain, input int c);
    if (c >= first_random && c < last_random)
      return lfsr[chain][22];
    return logic'((c + chain) % 2);
  endfunction

  // Cycle c runs from falling edge c to falling edge c + 1. scan_out is sampled at its start,
  // before scan_in changes, and must equal scan_in of cycle c - length.
  always @(negedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (cycle >= length[i]) begin
        compared++;
        if (scan_out[i] !== history[i][cycle - length[i]]) begin
          errors[i]++;
          if (errors[i] == 1)
            $display("SCAN FAIL: chain %0d (length %0d), cycle %0d: scan_out %b, expected %b (scan_in of cycle %0d)",
                     i, length[i], cycle, scan_out[i], history[i][cycle - length[i]], cycle - length[i]);
        end
      end
    end

    if (cycle == cycles) begin
      int failed = 0;
      for (int i = 0; i < CHAINS; i++) begin
        $display("chain %0d: length %0d, %0d bits differ", i, length[i], errors[i]);
        if (errors[i] != 0)
          failed++;
      end
      if (failed == 0)
        $display("SCAN PASS: %0d chains, %0d cycles, %0d bits compared", CHAINS, cycles, compared);
      else
        $display("SCAN FAIL: %0d of %0d chains differ", failed, CHAINS);
      $finish;
    end

    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = pattern_bit(i, cycle);
      history[i][cycle] = scan_in[i];
      if (cycle >= first_random)
        lfsr[i] = {lfsr[i][21:0], lfsr[i][22] ^ lfsr[i][17]};
    end
    cycle++;
  end
endmodule
