// Unaligned read of one window copy: bank addressing, word pair capture and byte rotation.
module hmf_window_capture #(
  parameter int ROT_BYTES = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // READ REQUEST
  input  logic                   rd_valid,
  input  logic [11:0]            rd_addr,     // first of the ROT_BYTES bytes read

  // MACRO PORTS
  output logic                   en_even,
  output logic                   en_odd,
  output logic [7:0]             addr_even,
  output logic [7:0]             addr_odd,
  input  logic [63:0]            dout_even,
  input  logic [63:0]            dout_odd,

  // CAPTURED DATA
  output logic [63:0]            cap_even,
  output logic [63:0]            cap_odd,
  output logic [8*ROT_BYTES-1:0] rot_data    // bytes rd_addr onwards, two edges after the read edge
);

  logic [8:0]   first_word;
  logic         second_word;
  logic [2:0]   offset_issue;
  logic         odd_issue;
  logic [2:0]   offset_capture;
  logic         odd_capture;
  logic [127:0] pair;

  // BANK ADDRESSING
  assign first_word  = rd_addr[11:3];
  assign second_word = ({2'b00, rd_addr[2:0]} + 5'(ROT_BYTES)) > 5'd8;

  assign en_even   = rd_valid & (~first_word[0] | second_word);
  assign en_odd    = rd_valid & (first_word[0] | second_word);
  assign addr_odd  = first_word[8:1];
  assign addr_even = first_word[8:1] + {7'd0, first_word[0]};

  // READ ALIGNMENT, ONE STAGE PER EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_issue   <= 3'd0;
      odd_issue      <= 1'b0;
      offset_capture <= 3'd0;
      odd_capture    <= 1'b0;
    end else begin
      if (rd_valid) begin
        offset_issue <= rd_addr[2:0];
        odd_issue    <= first_word[0];
      end
      offset_capture <= offset_issue;
      odd_capture    <= odd_issue;
    end
  end

  // CAPTURE
  // The macros hold DOUT between reads, so the capture registers load every cycle without an enable.
  always_ff @(posedge clk) begin
    cap_even <= dout_even;
    cap_odd  <= dout_odd;
  end

  // ROTATE
  assign pair = odd_capture ? {cap_even, cap_odd} : {cap_odd, cap_even};

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROT_BYTES; i++) begin
      rot_data[8*i +: 8] <= pair[8*(32'(offset_capture) + i) +: 8];
    end
  end

endmodule
