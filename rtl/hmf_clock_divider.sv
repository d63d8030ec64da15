// Divide-by-two AXI4-Lite clock made by a clock gate on the core clock.
module hmf_clock_divider (
  input  logic clk,
  input  logic joint_rst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic axil_phase
);

  logic div_q;

  // Only the joint reset clears the divider, so a reset of one domain keeps the phase.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= !div_q;
    end
  end

  hmf_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (div_q),
    .test_enable (test_mode),
    .clk_out     (axil_clk)
  );

  assign axil_phase = div_q;

endmodule
