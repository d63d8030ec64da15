// Unaligned 8-byte reads of window copy B for the merger.
module hmf_drain_port (
  input  logic        clk,            // drain port gated clock
  // MERGER SIDE
  input  logic        rd_en,
  input  logic [11:0] rd_addr,        // byte address
  output logic [63:0] rd_data,        // bytes rd_addr..rd_addr+7, three cycles after the request
  // COPY B
  output logic        win_en_even,
  output logic        win_en_odd,
  output logic [7:0]  win_addr_even,
  output logic [7:0]  win_addr_odd,
  input  logic [63:0] win_dout_even,
  input  logic [63:0] win_dout_odd
);

  // BANK ADDRESSES
  // Words w and w+1 hold the eight bytes. The odd bank always holds word w[8:1]*2+1, and the even bank
  // holds word w+1 when w is odd. An aligned read needs only the bank of word w.
  logic [8:0] word;
  logic       unaligned;

  assign word = rd_addr[11:3];
  assign unaligned = |rd_addr[2:0];
  assign win_en_even = rd_en & (~word[0] | unaligned);
  assign win_en_odd = rd_en & (word[0] | unaligned);
  assign win_addr_odd = word[8:1];
  assign win_addr_even = word[8:1] + {7'd0, word[0]};

  // CAPTURE
  logic [3:0]  offset_access;         // byte offset of rd_addr in the 16 bytes {odd, even}
  logic [3:0]  offset_capture;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  always_ff @(posedge clk) begin
    offset_access  <= rd_addr[3:0];
    offset_capture <= offset_access;
    even_word      <= win_dout_even;
    odd_word       <= win_dout_odd;
  end

  // BYTE ROTATE
  logic [255:0] pair_twice;

  assign pair_twice = {odd_word, even_word, odd_word, even_word};

  always_ff @(posedge clk) begin
    rd_data <= pair_twice[{1'b0, offset_capture, 3'b000} +: 64];
  end

endmodule
