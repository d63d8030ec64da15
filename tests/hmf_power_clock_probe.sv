// Counts the clock edges of one macro clock pin by the state of its enables, for the power check.
module hmf_power_clock_probe #(
  parameter string PIN = "A_CLK"
) (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren
);

  longint rises [8];
  longint falls [8];

  initial
    for (int i = 0; i < 8; i++) begin
      rises[i] = 0;
      falls[i] = 0;
    end

  always @(posedge clk)
    if (hmf_power_tb.in_window)
      rises[{men, wen, ren}]++;

  always @(negedge clk)
    if (hmf_power_tb.in_window)
      falls[{men, wen, ren}]++;

  // One line per pin and state: MEN, WEN and REN as three bits, then rising and falling edges.
  final
    if (hmf_power_tb.window_used)
      for (int i = 0; i < 8; i++)
        if (rises[i] != 0 || falls[i] != 0)
          $display("MACRO_EDGES %m %s %03b %0d %0d", PIN, 3'(i), rises[i], falls[i]);

endmodule

// PROBES
bind RM_IHPSG13_2P_512x16_c2_bm_bist hmf_power_clock_probe #(.PIN("A_CLK")) probe_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist hmf_power_clock_probe #(.PIN("B_CLK")) probe_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist hmf_power_clock_probe #(.PIN("A_BIST_CLK")) probe_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_2P_512x16_c2_bm_bist hmf_power_clock_probe #(.PIN("B_BIST_CLK")) probe_b_bist (.clk(B_BIST_CLK), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist hmf_power_clock_probe #(.PIN("A_CLK")) probe_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist hmf_power_clock_probe #(.PIN("B_CLK")) probe_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist hmf_power_clock_probe #(.PIN("A_BIST_CLK")) probe_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist hmf_power_clock_probe #(.PIN("B_BIST_CLK")) probe_b_bist (.clk(B_BIST_CLK), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist hmf_power_clock_probe #(.PIN("A_CLK")) probe_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist hmf_power_clock_probe #(.PIN("A_BIST_CLK")) probe_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
