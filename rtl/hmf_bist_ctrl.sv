// March C- sequencer for the memory BIST of both lanes.
module hmf_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        mbist_mode,

  // command bus to the lane collars
  output logic        bist_active,
  output logic        bist_port,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_data,
  output logic        bist_expect,
  input  logic [1:0][7:0] lane_fail_map,

  // result
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] mbist_map
);

  // Wait for the last reads to be compared in the collars before the map is taken.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  typedef enum logic [1:0] {
    MARCH,
    SETTLE,
    DONE
  } phase_t;

  phase_t      phase_q;
  logic        port_q;
  logic [2:0]  element_q;
  logic [8:0]  index_q;
  logic        second_q;    // second operation of a two-operation element
  logic [3:0]  settle_q;

  logic        active_q;
  logic        port_out_q;
  logic [8:0]  addr_q;
  logic        write_q;
  logic        read_q;
  logic        value_q;     // write data and expected read data
  logic        done_q;
  logic        fail_q;
  logic [15:0] map_q;

  logic        gclk;
  logic        down;
  logic        two_ops;
  logic        op_read;
  logic        op_value;
  logic        element_end;
  logic        pass_end;

  hmf_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (mbist_mode & !done_q),
    .test_enable (test_mode),
    .clk_out     (gclk)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    down = (element_q == 3'd3) | (element_q == 3'd4);
    two_ops = (element_q != 3'd0) & (element_q != 3'd5);
    op_read = (element_q != 3'd0) & !second_q;
    case (element_q)
      3'd1: op_value = second_q;
      3'd2: op_value = !second_q;
      3'd3: op_value = second_q;
      3'd4: op_value = !second_q;
      default: op_value = 1'b0;
    endcase
  end

  assign element_end = (index_q == 9'd511) & (!two_ops | second_q);
  assign pass_end = element_end & (element_q == 3'd5);

  // SEQUENCER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= MARCH;
      port_q <= 1'b0;
      element_q <= '0;
      index_q <= '0;
      second_q <= 1'b0;
      settle_q <= '0;
    end else begin
      case (phase_q)
        MARCH: begin
          second_q <= two_ops & !second_q;
          if (!two_ops | second_q) begin
            index_q <= index_q + 9'd1;
          end
          if (element_end) begin
            element_q <= (element_q == 3'd5) ? 3'd0 : element_q + 3'd1;
          end
          if (pass_end) begin
            port_q <= 1'b1;
            if (port_q) begin
              phase_q <= SETTLE;
            end
          end
        end
        SETTLE: begin
          settle_q <= settle_q + 4'd1;
          if (settle_q == SETTLE_CYCLES) begin
            phase_q <= DONE;
          end
        end
        default: phase_q <= DONE;
      endcase
    end
  end

  // COMMAND BUS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      port_out_q <= 1'b0;
      addr_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      value_q <= 1'b0;
    end else begin
      active_q <= 1'b1;
      write_q <= (phase_q == MARCH) & !op_read;
      read_q <= (phase_q == MARCH) & op_read;
      if (phase_q == MARCH) begin
        port_out_q <= port_q;
        addr_q <= down ? ~index_q : index_q;
        value_q <= op_value;
      end
    end
  end

  // RESULT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      map_q <= '0;
    end else if (phase_q == SETTLE && settle_q == SETTLE_CYCLES) begin
      done_q <= 1'b1;
      fail_q <= |lane_fail_map;
      map_q <= lane_fail_map;
    end
  end

  assign bist_active = active_q;
  assign bist_port = port_out_q;
  assign bist_addr = addr_q;
  assign bist_write = write_q;
  assign bist_read = read_q;
  assign bist_data = value_q;
  assign bist_expect = value_q;
  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign mbist_map = map_q;

endmodule
