// Window bank wrapper around the 256x64 single-port SRAM macro.
module hmf_sram_window (
  input  logic        clk,
  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,             // read when low
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,           // 1 = write this bit
  output logic [63:0] rdata,
  // BIST
  input  logic        bist_en,
  input  logic        bist_a_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  // Read enable stays low on writes so that a write leaves the last read data on DOUT.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_en),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
