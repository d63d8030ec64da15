// Reset synchroniser on the core clock with a test-mode bypass.
module hmf_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] sync_q;

  // The chain samples the port for assertion and release alike, so it has no asynchronous clear.
  always_ff @(posedge clk) begin
    sync_q[0] <= rst_in_n;
    for (int i = 1; i < STAGES; i++) begin
      sync_q[i] <= sync_q[i-1];
    end
  end

  // Scan shift must not reset the domain, so test mode takes the port itself.
  assign rst_out_n = test_mode ? rst_in_n : sync_q[STAGES-1];

endmodule
