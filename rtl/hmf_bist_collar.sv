// Memory BIST collar of one lane: command registers, read capture and compare for the eight macros.
module hmf_bist_collar (
  input  logic        clk,            // collar gated clock
  input  logic        rst_n,
  // CONTROLLER BUS
  input  logic        bist_active,
  input  logic        bist_port,      // 0 port A, 1 port B
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [7:0]  fail_map,       // 0 head, 1..3 chain0..2, 4 a_even, 5 a_odd, 6 b_even, 7 b_odd
  // MACRO BIST PINS
  output logic        active,         // registered, held until the compares are done
  output logic        macro_bist_en,  // BIST enable of every macro
  output logic        port_a_en,      // two-port macros, port A
  output logic        port_b_en,      // two-port macros, port B
  output logic        window_en,      // window macros, port A and addr[8] = 0
  output logic        write,
  output logic        read,
  output logic [8:0]  addr,
  output logic        data,
  // READ DATA
  input  logic [15:0] head_a_dout,
  input  logic [15:0] head_b_dout,
  input  logic [95:0] chain_a_dout,   // {chain2, chain1, chain0}
  input  logic [95:0] chain_b_dout,
  input  logic [63:0] win_a_even_dout,
  input  logic [63:0] win_a_odd_dout,
  input  logic [63:0] win_b_even_dout,
  input  logic [63:0] win_b_odd_dout
);

  // BIST ENABLE
  // The enable follows bist_active without a register, so it is up one cycle before the first registered
  // command reaches the macros even when the controller issues that command with bist_active. The macros
  // allow no access in the cycle next to a change of their BIST enable.
  assign macro_bist_en = bist_active | active;

  // COMMAND (issue stage)
  // A read issued at edge n is executed at edge n+1, its DOUT is captured at edge n+2 and compared in the
  // cycle after that.
  logic access;
  logic check_port_a_dout;
  logic check_port_b_dout;
  logic check_window_dout;
  logic check_port_a_compare;
  logic check_port_b_compare;
  logic check_window_compare;
  logic expect_issue;
  logic expect_dout;
  logic expect_compare;

  assign access = bist_active & (bist_write | bist_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_en            <= 1'b0;
      port_b_en            <= 1'b0;
      window_en            <= 1'b0;
      write                <= 1'b0;
      read                 <= 1'b0;
      check_port_a_dout    <= 1'b0;
      check_port_b_dout    <= 1'b0;
      check_window_dout    <= 1'b0;
      check_port_a_compare <= 1'b0;
      check_port_b_compare <= 1'b0;
      check_window_compare <= 1'b0;
      active               <= 1'b0;
    end else begin
      port_a_en            <= access & ~bist_port;
      port_b_en            <= access & bist_port;
      window_en            <= access & ~bist_port & ~bist_addr[8];
      write                <= bist_active & bist_write;
      read                 <= bist_active & bist_read;
      check_port_a_dout    <= read & port_a_en;
      check_port_b_dout    <= read & port_b_en;
      check_window_dout    <= read & window_en;
      check_port_a_compare <= check_port_a_dout;
      check_port_b_compare <= check_port_b_dout;
      check_window_compare <= check_window_dout;
      active               <= bist_active | port_a_en | port_b_en | check_port_a_dout | check_port_b_dout
                              | check_port_a_compare | check_port_b_compare;
    end
  end

  always_ff @(posedge clk) begin
    addr           <= bist_addr;
    data           <= bist_data;
    expect_issue   <= bist_expect;
    expect_dout    <= expect_issue;
    expect_compare <= expect_dout;
  end

  // CAPTURE
  logic [15:0] head_a_word;
  logic [15:0] head_b_word;
  logic [95:0] chain_a_word;
  logic [95:0] chain_b_word;
  logic [63:0] win_a_even_word;
  logic [63:0] win_a_odd_word;
  logic [63:0] win_b_even_word;
  logic [63:0] win_b_odd_word;

  always_ff @(posedge clk) begin
    head_a_word     <= head_a_dout;
    head_b_word     <= head_b_dout;
    chain_a_word    <= chain_a_dout;
    chain_b_word    <= chain_b_dout;
    win_a_even_word <= win_a_even_dout;
    win_a_odd_word  <= win_a_odd_dout;
    win_b_even_word <= win_b_even_dout;
    win_b_odd_word  <= win_b_odd_dout;
  end

  // COMPARE
  // The background is one bit replicated, so a good word is all ones or all zeros.
  logic [3:0] fail_port_a;            // head, chain0..2
  logic [3:0] fail_port_b;
  logic [3:0] fail_window;            // a_even, a_odd, b_even, b_odd

  always_comb begin
    fail_port_a[0] = expect_compare ? ~&head_a_word : |head_a_word;
    fail_port_b[0] = expect_compare ? ~&head_b_word : |head_b_word;
    for (int i = 0; i < 3; i++) begin
      fail_port_a[1+i] = expect_compare ? ~&chain_a_word[32*i +: 32] : |chain_a_word[32*i +: 32];
      fail_port_b[1+i] = expect_compare ? ~&chain_b_word[32*i +: 32] : |chain_b_word[32*i +: 32];
    end
    fail_window[0] = expect_compare ? ~&win_a_even_word : |win_a_even_word;
    fail_window[1] = expect_compare ? ~&win_a_odd_word : |win_a_odd_word;
    fail_window[2] = expect_compare ? ~&win_b_even_word : |win_b_even_word;
    fail_window[3] = expect_compare ? ~&win_b_odd_word : |win_b_odd_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= 8'h00;
    end else begin
      fail_map[3:0] <= fail_map[3:0] | ({4{check_port_a_compare}} & fail_port_a)
                                     | ({4{check_port_b_compare}} & fail_port_b);
      fail_map[7:4] <= fail_map[7:4] | ({4{check_window_compare}} & fail_window);
    end
  end

endmodule
