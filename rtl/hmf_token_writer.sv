// Sequence tokens written into copy B at their match starts, and the first literal run.
module hmf_token_writer (
  input  logic        clk,
  input  logic        rst_n,

  // SEARCH CONTROL
  input  logic        start,
  input  logic [12:0] block_len,
  input  logic        search_end,
  output logic        done,
  output logic [12:0] first_lits,

  // MATCH TAKEN
  input  logic        match_valid,
  input  logic [11:0] match_start,
  input  logic [11:0] match_offset,
  input  logic [12:0] match_length,
  input  logic [12:0] match_literals,

  // COPY B WRITE
  output logic        write_request,
  input  logic        write_grant,
  output logic        write_en_even,
  output logic        write_en_odd,
  output logic [7:0]  write_addr_even,
  output logic [7:0]  write_addr_odd,
  output logic [63:0] write_data_even,
  output logic [63:0] write_data_odd,
  output logic [63:0] write_mask_even,
  output logic [63:0] write_mask_odd
);

  logic        taken_valid;        // match registered on its way in
  logic [11:0] taken_start;
  logic [11:0] taken_offset;
  logic [12:0] taken_length;
  logic [12:0] taken_literals;
  logic        newest_valid;
  logic [11:0] newest_start;
  logic [11:0] newest_offset;
  logic [12:0] newest_length;
  logic [12:0] newest_literals_after;
  logic        pending_valid;
  logic [11:0] pending_start;
  logic [39:0] pending_token;
  logic        ending;

  logic [8:0]  word;
  logic        second_word;

  assign newest_literals_after = block_len - ({1'b0, newest_start} + newest_length);

  // MATCH INPUT
  // The match is registered first, which keeps the decision of the selector away from the token
  // registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= match_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    taken_start    <= match_start;
    taken_offset   <= match_offset;
    taken_length   <= match_length;
    taken_literals <= match_literals;
  end

  // TOKEN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid  <= 1'b0;
      pending_valid <= 1'b0;
      ending        <= 1'b0;
      done          <= 1'b0;
      first_lits    <= 13'd0;
    end else if (start) begin
      newest_valid  <= 1'b0;
      pending_valid <= 1'b0;
      ending        <= 1'b0;
      done          <= 1'b0;
      first_lits    <= block_len;
    end else begin
      if (write_grant) begin
        pending_valid <= 1'b0;
      end
      if (taken_valid) begin
        assert (taken_start >= taken_offset)
          else $error("match at %0d has offset %0d, source below position 0", taken_start, taken_offset);
        if (newest_valid) begin
          pending_valid <= 1'b1;
        end else begin
          first_lits <= taken_literals;
        end
        newest_valid <= 1'b1;
      end
      if (search_end) begin
        ending <= 1'b1;
      end
      if (ending && newest_valid && !pending_valid) begin
        pending_valid <= 1'b1;
        newest_valid  <= 1'b0;
      end
      if (ending && !newest_valid && !pending_valid) begin
        ending <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken_valid) begin
      newest_start  <= taken_start;
      newest_offset <= taken_offset;
      newest_length <= taken_length;
      if (newest_valid) begin
        pending_start <= newest_start;
        pending_token <= {2'b00, taken_literals, newest_length, newest_offset};
      end
    end else if (ending && newest_valid && !pending_valid) begin
      pending_start <= newest_start;
      pending_token <= {2'b00, newest_literals_after, newest_length, newest_offset};
    end
  end

  // WRITE PORT
  // The token bytes span one word, or two when the start is in the last four bytes of a word.
  // The token rotated by the start offset serves as write data for both banks, because byte k
  // of either word then holds token byte (k - offset) mod 8, and the masks select the five bytes.
  logic [2:0]  offset;
  logic [63:0] token_word;
  logic [63:0] rotated;
  logic [7:0]  bytes_low;          // bytes written in the word of the start
  logic [7:0]  bytes_high;         // bytes written in the word after it

  assign offset      = pending_start[2:0];
  assign word        = pending_start[11:3];
  assign second_word = offset > 3'd3;
  assign token_word  = {24'd0, pending_token};
  assign rotated     = (token_word << (8 * offset)) | (token_word >> (8 * (4'd8 - {1'b0, offset})));

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bytes_low[k]  = (3'(k) >= offset) && (4'(k) < {1'b0, offset} + 4'd5);
      bytes_high[k] = (4'(k) + 4'd8) < ({1'b0, offset} + 4'd5);
    end
  end

  assign write_request   = pending_valid;
  assign write_en_even   = !word[0] || second_word;
  assign write_en_odd    = word[0] || second_word;
  assign write_addr_odd  = word[8:1];
  assign write_addr_even = word[8:1] + {7'd0, word[0]};
  assign write_data_even = rotated;
  assign write_data_odd  = rotated;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_mask_even[8*k +: 8] = {8{word[0] ? bytes_high[k] : bytes_low[k]}};
      write_mask_odd[8*k +: 8]  = {8{word[0] ? bytes_low[k] : bytes_high[k]}};
    end
  end

endmodule
