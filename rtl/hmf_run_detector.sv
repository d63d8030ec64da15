// Run test for periods 1, 2 and 4 at the four positions covered by the current bytes.
module hmf_run_detector (
  input  logic         clk_run,
  input  logic         rst_n,

  // CURRENT BYTES
  input  logic         window_valid,
  input  logic [11:0]  window_pos,      // window byte 4 is this position
  input  logic [119:0] window_bytes,    // 15 bytes from window_pos - 4

  // RESULT, ONE CYCLE LATER
  output logic         run_valid,
  output logic [47:0]  run_pos,         // position run_pos[12*d +: 12] for offset d = 0..3
  output logic [7:0]   run_period       // per offset d: 0 none, 1, 2, 3 (period 4)
);

  logic [7:0]  window [15];
  logic [14:4] equal_1;
  logic [14:4] equal_2;
  logic [14:4] equal_4;
  logic [7:0]  period_next;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      window[i] = window_bytes[8*i +: 8];
    end
  end

  // BYTE EQUALITY AT EACH SHIFT
  always_comb begin
    for (int j = 4; j < 15; j++) begin
      equal_1[j] = window[j] == window[j-1];
      equal_2[j] = window[j] == window[j-2];
      equal_4[j] = window[j] == window[j-4];
    end
  end

  // PERIOD PER POSITION
  // A period P counts only at positions at or above P, so the candidate is never below position 0.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [11:0] position;
      position = window_pos + 12'(d);
      if (&equal_1[d+4 +: 8] && position >= 12'd1) begin
        period_next[2*d +: 2] = 2'd1;
      end else if (&equal_2[d+4 +: 8] && position >= 12'd2) begin
        period_next[2*d +: 2] = 2'd2;
      end else if (&equal_4[d+4 +: 8] && position >= 12'd4) begin
        period_next[2*d +: 2] = 2'd3;
      end else begin
        period_next[2*d +: 2] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk_run or negedge rst_n) begin
    if (!rst_n) begin
      run_valid  <= 1'b0;
      run_pos    <= 48'd0;
      run_period <= 8'd0;
    end else begin
      run_valid  <= window_valid;
      run_period <= period_next;
      for (int d = 0; d < 4; d++) begin
        run_pos[12*d +: 12] <= window_pos + 12'(d);
      end
    end
  end

endmodule
