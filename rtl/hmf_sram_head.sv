// Head table wrapper around the 512x16 two-port SRAM macro.
module hmf_sram_head (
  input  logic        clk,
  // PORT A WRITE
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,        // BIST reads only
  // PORT B READ
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata,
  // BIST
  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_b_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_en),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_en),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({16{bist_data}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  // The macro has no collision handling, so the hash unit must never read an entry at the edge that writes it.
  always @(posedge clk) begin
    assert (!(a_en === 1'b1 && b_en === 1'b1 && a_addr == b_addr))
      else $error("head table: port A write and port B read of address %0d at one edge", a_addr);
  end

endmodule
