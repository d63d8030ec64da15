// Hash unit: head table fill, block load into both window copies, head and chain insertion.
module hmf_hash_unit (
  input  logic        clk,            // hash unit gated clock
  input  logic        rst_n,
  input  logic [3:0]  tag,
  // SEQUENCING
  input  logic        fill_enable,
  output logic        fill_done,
  input  logic        load_start,
  output logic        load_done,
  output logic [9:0]  beats,
  // BLOCK INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  // HEAD TABLE
  output logic        head_wr_en,
  output logic [8:0]  head_wr_addr,
  output logic [15:0] head_wr_data,
  output logic        head_rd_en,
  output logic [8:0]  head_rd_addr,
  input  logic [15:0] head_rd_data,
  // CHAIN TABLE PORT A, {chain2, chain1, chain0}
  output logic [2:0]  chain_wr_en,
  output logic [8:0]  chain_wr_addr,
  output logic [95:0] chain_wr_data,
  output logic [95:0] chain_wr_mask,
  // WINDOW COPIES A AND B
  output logic        win_wr_en_even,
  output logic        win_wr_en_odd,
  output logic [7:0]  win_wr_addr,
  output logic [63:0] win_wr_data
);

  // INPUT WORDS
  logic        accept;
  logic        last_beat;
  logic [63:0] word_new;              // newest beat
  logic [63:0] word_old;              // beat before it

  assign accept = in_valid & in_ready;
  assign last_beat = in_last | (beats == 10'd511);

  always_ff @(posedge clk) begin
    if (accept) begin
      word_new <= in_data;
      word_old <= word_new;
    end
  end

  // BLOCK SEQUENCING
  // After each beat, slots 0..7 insert the positions of the word before it. After the last beat,
  // slots 8..11 insert the first four positions of the last word.
  logic        block_open;
  logic        last_taken;
  logic        slots_on;
  logic [3:0]  slot;
  logic        insert_low;
  logic        insert_tail;
  logic        slot_insert;
  logic        slot_final;
  logic [11:0] position;
  logic        win_write;
  logic [8:0]  win_index;
  logic        s1_valid;
  logic        s2_write;
  logic        s2_insert;
  logic        s3_valid;
  logic        finish;

  assign slot_insert = slots_on & (slot[3] ? insert_tail : insert_low);
  assign slot_final = insert_tail ? (slot == 4'd11) : (slot == 4'd7);
  assign finish = block_open & last_taken & ~slots_on & ~win_write & ~s1_valid & ~s2_write & ~s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open  <= 1'b0;
      in_ready    <= 1'b0;
      last_taken  <= 1'b0;
      beats       <= 10'd0;
      slots_on    <= 1'b0;
      slot        <= 4'd0;
      insert_low  <= 1'b0;
      insert_tail <= 1'b0;
      position    <= 12'd0;
      win_write   <= 1'b0;
      load_done   <= 1'b0;
    end else begin
      win_write <= accept;
      load_done <= finish;

      if (load_start) begin
        block_open <= 1'b1;
      end else if (finish) begin
        block_open <= 1'b0;
      end

      if (load_start) begin
        in_ready <= 1'b1;
      end else if (accept) begin
        in_ready <= 1'b0;
      end else if (slots_on && slot == 4'd6 && !last_taken) begin
        in_ready <= 1'b1;
      end

      if (load_start) begin
        last_taken <= 1'b0;
        beats      <= 10'd0;
        position   <= 12'd0;
      end else begin
        if (accept) begin
          last_taken <= last_beat;
          beats      <= beats + 10'd1;
        end
        if (slot_insert) begin
          position <= position + 12'd1;
        end
      end

      if (accept) begin
        slots_on    <= 1'b1;
        slot        <= 4'd0;
        insert_low  <= (beats != 10'd0);
        insert_tail <= last_beat;
      end else if (slots_on) begin
        slots_on <= ~slot_final;
        slot     <= slot + 4'd1;
      end
    end
  end

  // WINDOW WRITE
  always_ff @(posedge clk) begin
    if (accept) begin
      win_index <= beats[8:0];
    end
  end

  assign win_wr_en_even = win_write & ~win_index[0];
  assign win_wr_en_odd = win_write & win_index[0];
  assign win_wr_addr = win_index[8:1];
  assign win_wr_data = word_new;

  // HASH (stage 1 registers)
  logic [127:0] window_bytes;
  logic [39:0]  key;
  logic [8:0]   hash;
  logic [8:0]   s1_hash;
  logic [11:0]  s1_pos;

  assign window_bytes = {word_new, word_old};
  assign key = window_bytes[{slot, 3'b000} +: 40];
  assign hash = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {5'd0, key[39:36]};

  always_ff @(posedge clk) begin
    s1_hash <= hash;
    s1_pos  <= position;
  end

  // HEAD READ (stage 1) AND HEAD WRITE (stage 2)
  // The entry written in stage 2 is read back in the same cycle when the hashes match. That read is
  // served from the stage 2 registers instead, and port B stays disabled to avoid the collision.
  logic        fill_go;
  logic        fill_issued;
  logic [8:0]  fill_count;
  logic [8:0]  s2_addr;
  logic [15:0] s2_data;
  logic        s2_bypass;
  logic        bypass;

  assign fill_go = fill_enable & ~fill_issued;
  assign bypass = s2_write & (s2_addr == s1_hash);
  assign fill_done = fill_issued & ~s2_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_write    <= 1'b0;
      s2_insert   <= 1'b0;
      s3_valid    <= 1'b0;
      fill_issued <= 1'b0;
      fill_count  <= 9'd0;
    end else begin
      s1_valid  <= slot_insert;
      s2_write  <= fill_go | s1_valid;
      s2_insert <= s1_valid;
      s3_valid  <= s2_insert;
      if (fill_go) begin
        fill_count  <= fill_count + 9'd1;
        fill_issued <= (fill_count == 9'd511);
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_addr   <= fill_go ? fill_count : s1_hash;
    s2_data   <= fill_go ? 16'hF000 : {tag, s1_pos};
    s2_bypass <= bypass;
  end

  assign head_rd_en = s1_valid & ~bypass;
  assign head_rd_addr = s1_hash;
  assign head_wr_en = s2_write;
  assign head_wr_addr = s2_addr;
  assign head_wr_data = s2_data;

  // LINK (stage 3)
  logic [15:0] head_entry;            // raw head DOUT
  logic [11:0] s3_pos;
  logic        s3_bypass;
  logic [11:0] link;
  logic [7:0]  link_slot;

  always_ff @(posedge clk) begin
    head_entry <= head_rd_data;
    s3_pos     <= s2_data[11:0];
    s3_bypass  <= s2_bypass;
  end

  // A bypassed entry is the previous position of this block
  always_comb begin
    if (s3_bypass) begin
      link = s3_pos - 12'd1;
    end else if (head_entry[15:12] == tag) begin
      link = head_entry[11:0];
    end else begin
      link = s3_pos;
    end
  end

  assign link_slot = 8'd1 << s3_pos[2:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chain_wr_data[12*i +: 12] = link;
      chain_wr_mask[12*i +: 12] = {12{link_slot[i]}};
    end
  end

  // Slot 2 spans chain0 and chain1, slot 5 spans chain1 and chain2
  assign chain_wr_en[0] = s3_valid & (|link_slot[2:0]);
  assign chain_wr_en[1] = s3_valid & (|link_slot[5:2]);
  assign chain_wr_en[2] = s3_valid & (|link_slot[7:5]);
  assign chain_wr_addr = s3_pos[11:3];

endmodule
