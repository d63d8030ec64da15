package hmf_tb_lz4_pkg;

  // LENGTH EXTENSION
  function automatic int read_extension(const ref byte unsigned src[$], ref int index, ref string message);
    int total = 0;
    byte unsigned value;
    do begin
      if (index >= src.size()) begin
        message = "length extension runs past the end of the block";
        return total;
      end
      value = src[index];
      index++;
      total += value;
    end while (value == 8'hFF);
    return total;
  endfunction

  // BLOCK DECODER
  // Decodes one LZ4 block into result and returns an empty string, or the first rule it breaks.
  // Besides the format it checks the block's own limits: match length at least 5, offset 1..4095,
  // no match starting after position length - 12 and the last 5 bytes always literals.
  function automatic string decode_block(const ref byte unsigned src[$], ref byte unsigned result[$], input int length);
    int index = 0;
    int literals;
    int match_length;
    int offset;
    int start;
    byte unsigned token;
    string message = "";
    result.delete();
    forever begin
      if (index >= src.size())
        return "block ends without a final literal sequence";
      token = src[index];
      index++;

      // literal run
      literals = int'(token >> 4);
      if (literals == 15) begin
        literals += read_extension(src, index, message);
        if (message != "")
          return message;
      end
      if (index + literals > src.size())
        return $sformatf("literal run of %0d bytes at output byte %0d runs past the end of the block", literals, result.size());
      for (int i = 0; i < literals; i++)
        result.push_back(src[index + i]);
      index += literals;

      // last sequence
      if (index == src.size()) begin
        if ((token & 8'h0F) != 0)
          return "final sequence token has a nonzero match length";
        if (result.size() != length)
          return $sformatf("decoded %0d bytes, block has %0d", result.size(), length);
        return "";
      end

      // match
      if (index + 2 > src.size())
        return "offset runs past the end of the block";
      offset = int'(src[index]) | (int'(src[index + 1]) << 8);
      index += 2;
      match_length = int'(token & 8'h0F) + 4;
      if ((token & 8'h0F) == 15) begin
        match_length += read_extension(src, index, message);
        if (message != "")
          return message;
      end
      start = result.size();
      if (offset == 0 || offset > 4095 || offset > start)
        return $sformatf("match at output byte %0d has offset %0d", start, offset);
      if (match_length < 5)
        return $sformatf("match at output byte %0d has length %0d", start, match_length);
      if (start > length - 12 || start + match_length > length - 5)
        return $sformatf("match at output byte %0d, length %0d, breaks the end rules for %0d bytes", start, match_length, length);
      for (int i = 0; i < match_length; i++)
        result.push_back(result[start - offset + i]);
    end
  endfunction

  // REFERENCE ENCODER
  // The block search and LZ4 encoding of a lane whose tables hold nothing of earlier blocks, which is the
  // case for every block while fewer than 16 blocks per lane have passed since a core reset.
  function automatic int hash5(const ref byte unsigned data[$], input int position);
    logic [39:0] value;
    value = {data[position + 4], data[position + 3], data[position + 2], data[position + 1], data[position]};
    return int'((value ^ (value >> 9) ^ (value >> 18) ^ (value >> 27) ^ (value >> 36)) & 40'h1FF);
  endfunction

  function automatic void put_length(ref byte unsigned result[$], input int value);
    while (value >= 255) begin
      result.push_back(8'hFF);
      value -= 255;
    end
    result.push_back(8'(value));
  endfunction

  function automatic void encode_block(const ref byte unsigned data[$], input int depth, ref byte unsigned result[$]);
    int head [512];
    int link [4096];
    int candidates [$];
    int length;
    int current;
    int anchor;
    int limit;
    int period;
    int previous;
    int next;
    int forward;
    int backward;
    int best_length;
    int best_candidate;
    int best_forward;
    int best_backward;
    int start;
    int literals;
    int offset;
    bit equal;
    length = data.size();
    result.delete();

    // insertion
    foreach (head[i])
      head[i] = -1;
    for (int position = 0; position <= length - 5; position++) begin
      int hash;
      hash = hash5(data, position);
      link[position] = head[hash] >= 0 ? head[hash] : position;
      head[hash] = position;
    end

    // search, with each sequence written as soon as its match is taken
    anchor = 0;
    current = 0;
    while (current <= length - 12) begin
      limit = length - 5 - current;
      candidates.delete();
      period = 0;
      for (int shift = 1; shift <= 4 && period == 0; shift *= 2) begin
        if (current >= shift) begin
          equal = 1'b1;
          for (int i = 0; i < 8; i++)
            if (data[current + i] != data[current + i - shift])
              equal = 1'b0;
          if (equal)
            period = shift;
        end
      end
      if (period != 0)
        candidates.push_back(current - period);
      else begin
        previous = current;
        next = link[current];
        for (int hop = 0; hop < depth && next < previous; hop++) begin
          candidates.push_back(next);
          previous = next;
          next = link[next];
        end
      end
      best_length = 0;
      best_candidate = 0;
      best_forward = 0;
      best_backward = 0;
      foreach (candidates[j]) begin
        forward = 0;
        while (forward < limit && data[candidates[j] + forward] == data[current + forward])
          forward++;
        if (forward >= 5) begin
          backward = 0;
          while (candidates[j] - 1 - backward >= 0 && current - 1 - backward >= anchor
                 && data[candidates[j] - 1 - backward] == data[current - 1 - backward])
            backward++;
          if (forward + backward > best_length) begin
            best_length = forward + backward;
            best_candidate = candidates[j];
            best_forward = forward;
            best_backward = backward;
          end
        end
      end
      if (best_length != 0) begin
        start = current - best_backward;
        offset = current - best_candidate;
        literals = start - anchor;
        result.push_back(8'(((literals > 15 ? 15 : literals) << 4) | (best_length - 4 > 15 ? 15 : best_length - 4)));
        if (literals >= 15)
          put_length(result, literals - 15);
        for (int i = anchor; i < start; i++)
          result.push_back(data[i]);
        result.push_back(8'(offset));
        result.push_back(8'(offset >> 8));
        if (best_length - 4 >= 15)
          put_length(result, best_length - 4 - 15);
        current += best_forward;
        anchor = current;
      end else
        current++;
    end

    // last literals
    literals = length - anchor;
    result.push_back(8'((literals > 15 ? 15 : literals) << 4));
    if (literals >= 15)
      put_length(result, literals - 15);
    for (int i = anchor; i < length; i++)
      result.push_back(data[i]);
  endfunction

endpackage
