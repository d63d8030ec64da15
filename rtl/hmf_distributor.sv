// Input framing and block routing to the two lanes.
module hmf_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        joint_rst_n,
  input  logic        mbist_mode,

  // stream in
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // lanes
  input  logic [1:0]  lane_free,
  input  logic [1:0]  lane_in_ready,
  output logic [1:0]  lane_in_valid,
  output logic [63:0] lane_in_data,
  output logic        lane_in_last,

  // status
  input  logic        frame_err_clear,
  output logic        frame_err,
  output logic [15:0] blocks_in
);

  logic        ready_q;
  logic        block_active_q;  // a kept block is being received
  logic        in_block_q;      // the source is inside a block
  logic [8:0]  beat_count_q;
  logic        lane_sel_q;      // lane of the current or next block
  logic        hold_valid_q;
  logic        hold_lane_q;
  logic [63:0] hold_data_q;
  logic        hold_last_q;
  logic        frame_err_q;
  logic [15:0] blocks_in_q;

  logic accept;
  logic dropping;
  logic keep;
  logic final_beat;
  logic block_end;
  logic handoff;
  logic frame_set;
  logic block_active_next;
  logic in_block_next;
  logic hold_valid_next;
  logic lane_sel_next;
  logic ready_next;

  // BEAT CLASSIFICATION
  // Between kept blocks with the source still inside a block, beats are dropped up to tlast.
  // This covers beats after beat 512 and the remainder of a block cut by a core reset.
  assign accept = s_axis_tvalid & ready_q;
  assign dropping = !block_active_q & in_block_q;
  assign keep = accept & !dropping;
  assign final_beat = (beat_count_q == 9'd511);
  assign block_end = keep & (s_axis_tlast | final_beat);
  assign handoff = hold_valid_q & lane_in_ready[hold_lane_q];
  assign frame_set = (accept & dropping) | (keep & (s_axis_tlast ^ final_beat));

  // READY
  // The port takes a beat only into an empty holding register, and the first beat of a block
  // only when its lane is free. Dropped beats are taken every cycle.
  assign block_active_next = keep ? !block_end : block_active_q;
  assign in_block_next = accept ? !s_axis_tlast : in_block_q;
  assign hold_valid_next = keep | (hold_valid_q & !handoff);
  assign lane_sel_next = lane_sel_q ^ block_end;
  assign ready_next = !mbist_mode
                    & ((!block_active_next & in_block_next)
                    | (!hold_valid_next & (block_active_next | lane_free[lane_sel_next])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      block_active_q <= 1'b0;
      beat_count_q <= '0;
      lane_sel_q <= 1'b0;
      hold_valid_q <= 1'b0;
      hold_lane_q <= 1'b0;
      hold_last_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      block_active_q <= block_active_next;
      lane_sel_q <= lane_sel_next;
      hold_valid_q <= hold_valid_next;
      if (keep) begin
        beat_count_q <= block_end ? 9'd0 : beat_count_q + 9'd1;
        hold_lane_q <= lane_sel_q;
        hold_last_q <= s_axis_tlast | final_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      hold_data_q <= s_axis_tdata;
    end
  end

  // Cleared by the joint reset alone, so that a core reset knows where the source stands.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      in_block_q <= 1'b0;
    end else begin
      in_block_q <= in_block_next;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err_q <= 1'b0;
      blocks_in_q <= '0;
    end else begin
      if (frame_set) begin
        frame_err_q <= 1'b1;
      end else if (frame_err_clear) begin
        frame_err_q <= 1'b0;
      end
      if (block_end) begin
        blocks_in_q <= blocks_in_q + 16'd1;
      end
    end
  end

  assign s_axis_tready = ready_q;
  assign lane_in_valid[0] = hold_valid_q & !hold_lane_q;
  assign lane_in_valid[1] = hold_valid_q & hold_lane_q;
  assign lane_in_data = hold_data_q;
  assign lane_in_last = hold_last_q;
  assign frame_err = frame_err_q;
  assign blocks_in = blocks_in_q;

endmodule
