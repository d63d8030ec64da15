// Runs the top-level testbench and records the block's switching activity over one window.
module hmf_power_tb;

  hailsham_mf_tb bench ();

  // WINDOW
  real from_ns;
  real to_ns;
  string saif_file;
  bit in_window = 1'b0;
  bit window_used = 1'b0;
  longint in_beats = 0;
  longint out_beats = 0;
  longint phase_cycles = 0;

  // The bench drives its inputs on the falling edge, so the handshakes are sampled a little after it,
  // when both sides have settled for the next rising edge.
  always @(negedge bench.clk) begin
    #0.5;
    if (in_window) begin
      if (bench.s_axis_tvalid && bench.s_axis_tready)
        in_beats++;
      if (bench.m_axis_tvalid && bench.m_axis_tready)
        out_beats++;
      if (bench.axil_phase)
        phase_cycles++;
    end
  end

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      if (to_ns <= from_ns) begin
        $display("POWER FAIL: window %0.1f to %0.1f ns is empty", from_ns, to_ns);
        $finish;
      end
      #(from_ns);
      // The netlist build limits the trace to the block's nets and cell pins (tests/hmf_power.vlt).
      if ($value$plusargs("power_saif=%s", saif_file)) begin
        $dumpfile(saif_file);
        $dumpvars;
      end
      in_window = 1'b1;
      window_used = 1'b1;
      #(to_ns - from_ns);
      in_window = 1'b0;
      $display("FIGURE window_from_ns %0.3f", from_ns);
      $display("FIGURE window_to_ns %0.3f", $realtime);
      $display("FIGURE window_in_beats %0d", in_beats);
      $display("FIGURE window_out_beats %0d", out_beats);
      $display("FIGURE window_phase_cycles %0d", phase_cycles);
      $display("FIGURE window_errors %0d", bench.error_count);
      $display("POWER WINDOW END");
      $finish;
    end
  end

endmodule
