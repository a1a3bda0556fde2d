// Event builder testbench types
`timescale 1ns/1ps

package evb_tb_pkg;

  // group (3), row (9), column (6), tot (4)
  typedef bit [21:0] hit_key_t;

  localparam int NEAR_BITS = 16;
  localparam int FAR_BITS  = 23;

  // Random numbers
  // The bench keeps its own generator so that every simulator sees the same traffic.
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      mixed = state * 64'h2545_F491_4F6C_DD1D;
      return mixed[63:32];
    endfunction

    // value in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic bit [31:0] hit_word(int bunch, int row, int column, int tot);
    return {1'b0, bunch[11:0], row[8:0], column[5:0], tot[3:0]};
  endfunction

  function automatic bit [31:0] eob_word(int bunch);
    return {1'b1, bunch[11:0], 19'd0};
  endfunction

  function automatic hit_key_t key_of(int group, bit [31:0] word);
    return {group[2:0], word[18:0]};
  endfunction

  function automatic string key_text(hit_key_t key);
    return $sformatf("group %0d row %0d column %0d tot %0d", key[21:19], key[18:10], key[9:4], key[3:0]);
  endfunction

  // 0 equal, 1 newer, -1 older, 2 undefined (2048 apart)
  function automatic int bunch_age(int word_bunch, int slot_bunch);
    int distance;
    distance = (word_bunch - slot_bunch) & 12'hFFF;
    if (distance == 0)
      return 0;
    if (distance <= 2047)
      return 1;
    if (distance >= 2049)
      return -1;
    return 2;
  endfunction

  // Frame words carry their type in bits 63:62 and data in 61:0
  localparam int DATA_BITS = 62;
  localparam bit [1:0] TYPE_HEADER = 2'b11;
  localparam bit [1:0] TYPE_PAYLOAD = 2'b10;
  localparam bit [1:0] TYPE_LAST = 2'b01;

  // Run the CRC over the top bits of a word's data field
  function automatic bit [15:0] crc_word(bit [15:0] crc, bit [63:0] word, int bits);
    bit feedback;
    for (int i = DATA_BITS - 1; i > DATA_BITS - 1 - bits; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic int frame_length(int code_bits);
    return 1 + (code_bits + 16 + DATA_BITS - 1) / DATA_BITS;
  endfunction

  // Expected bunch
  class BunchRecord;
    int          id;
    int          index;
    hit_key_t    sent[$];
    longint      sent_edge[$];
    int unsigned sent_count[hit_key_t];
    bit [7:0]    closed;
    bit [7:0]    missing;

    // allowances
    bit          may_be_absent;
    bit          loose_all;
    bit          missing_any;
    bit [7:0]    loose_hits;
    bit [7:0]    missing_ok;
    bit [7:0]    prefix_only;
    longint      loose_edge[8];
    int          limit_low;
    int          limit_high;
    bit          limit_moved;
    bit          overflow_ok;
    bit          bx_unknown;

    // groups whose first word since a core reset or an enable landed here, surely or perhaps
    bit [7:0]    first_sure;
    bit [7:0]    first_maybe;

    // hits kept under the limits in force at each transfer
    int          kept;
    bit          kept_known;

    // observations
    longint      first_edge;
    longint      close_edge;
    longint      header_edge;
    bit          received;
    int          count_seen;
    bit          partial_seen;
    bit [7:0]    missing_seen;

    function new(int bunch, int position, longint at_edge);
      id = bunch;
      index = position;
      first_edge = at_edge;
      closed = 8'd0;
      missing = 8'd0;
      may_be_absent = 0;
      loose_all = 0;
      missing_any = 0;
      loose_hits = 8'd0;
      missing_ok = 8'd0;
      prefix_only = 8'd0;
      foreach (loose_edge[g])
        loose_edge[g] = at_edge;
      limit_low = 4096;
      limit_high = 4096;
      limit_moved = 0;
      overflow_ok = 0;
      bx_unknown = 0;
      first_sure = 8'd0;
      first_maybe = 8'd0;
      kept = 0;
      kept_known = 1;
      close_edge = 0;
      header_edge = 0;
      received = 0;
      count_seen = 0;
      partial_seen = 0;
      missing_seen = 8'd0;
    endfunction

    function void add_hit(hit_key_t key, longint at_edge);
      sent.push_back(key);
      sent_edge.push_back(at_edge);
      if (sent_count.exists(key))
        sent_count[key]++;
      else
        sent_count[key] = 1;
    endfunction

    function int group_sent(int group);
      int count = 0;
      foreach (sent[i])
        if (sent[i][21:19] == group)
          count++;
      return count;
    endfunction
  endclass

  // Frame decoder
  // Words arrive one by one, and codes are decoded as soon as their bits are in.
  class FrameDecoder;
    bit [63:0] words[$];
    hit_key_t  codes[$];
    bit        near[$];
    int        hits;
    int        position;
    string     error;
    bit        have_previous[8];
    int        previous_row[8];
    int        previous_column[8];

    function void clear();
      foreach (previous_row[g]) begin
        previous_row[g] = 0;
        previous_column[g] = 0;
      end
      words.delete();
      codes.delete();
      near.delete();
      hits = 0;
      position = 0;
      error = "";
      foreach (have_previous[g])
        have_previous[g] = 0;
    endfunction

    function new();
      clear();
    endfunction

    function bit get_bit(int at);
      return words[1 + at / DATA_BITS][DATA_BITS - 1 - at % DATA_BITS];
    endfunction

    function int take(int count);
      int value = 0;
      for (int i = 0; i < count; i++)
        value = (value << 1) | get_bit(position + i);
      position += count;
      return value;
    endfunction

    function bit started();
      return words.size() != 0;
    endfunction

    // Returns 1 when the word completes the frame
    function bit push(bit [63:0] word);
      int available;
      int group;
      int row;
      int column;
      int tot;
      int row_step;
      int column_step;
      bit is_near;
      bit done;

      words.push_back(word);
      if (words.size() == 1) begin
        hits = int'(word[37:25]);
        if (word[63:62] != TYPE_HEADER && error == "")
          error = $sformatf("first word has type %b, not a header's", word[63:62]);
        if (hits > 4096 && error == "")
          error = $sformatf("header counts %0d hits, above 4096", hits);
        if (word[13:0] != 0 && error == "")
          error = "header bits 13:0 are not 0";
      end

      // decode what has arrived
      available = DATA_BITS * (words.size() - 1);
      while (codes.size() < hits && position < available) begin
        is_near = get_bit(position);
        if (position + (is_near ? NEAR_BITS : FAR_BITS) > available)
          break;
        void'(take(1));
        group = take(3);
        if (is_near) begin
          row_step = take(4);
          column_step = take(4);
          if (row_step >= 8)
            row_step -= 16;
          if (column_step >= 8)
            column_step -= 16;
          if (!have_previous[group] && error == "")
            error = $sformatf("hit %0d of group %0d coded near without a previous hit", codes.size(), group);
          row = previous_row[group] + row_step;
          column = previous_column[group] + column_step;
          if ((row < 0 || row > 511 || column < 0 || column > 63) && error == "")
            error = $sformatf("near code %0d leaves the pixel range", codes.size());
        end else begin
          row = take(9);
          column = take(6);
          if (have_previous[group] && error == ""
              && row - previous_row[group] >= -8 && row - previous_row[group] <= 7
              && column - previous_column[group] >= -8 && column - previous_column[group] <= 7)
            error = $sformatf("hit %0d of group %0d coded far where near fits", codes.size(), group);
        end
        tot = take(4);
        have_previous[group] = 1;
        previous_row[group] = row;
        previous_column[group] = column;
        codes.push_back({group[2:0], row[8:0], column[5:0], tot[3:0]});
        near.push_back(is_near);
      end

      // only the word that ends the frame has the last word's type
      done = codes.size() >= hits && words.size() >= frame_length(position);
      if (words.size() > 1 && word[63:62] != (done ? TYPE_LAST : TYPE_PAYLOAD) && error == "")
        error = $sformatf("word %0d has type %b, expected %b", words.size() - 1, word[63:62],
                          done ? TYPE_LAST : TYPE_PAYLOAD);
      return done;
    endfunction

    // Length, padding and CRC of a complete frame
    function string check_whole();
      bit [15:0] crc;
      int last;
      int crc_start;
      if (error != "")
        return error;
      last = words.size() - 1;
      if (words.size() != frame_length(position))
        return $sformatf("frame of %0d words, %0d code bits need %0d", words.size(), position,
                         frame_length(position));
      crc_start = DATA_BITS * last - 16;
      for (int at = position; at < crc_start; at++)
        if (get_bit(at))
          return $sformatf("bit %0d after the last code is 1", at);
      crc = 16'hFFFF;
      for (int i = 0; i < last; i++)
        crc = crc_word(crc, words[i], DATA_BITS);
      crc = crc_word(crc, words[last], DATA_BITS - 16);
      if (crc != words[last][15:0])
        return $sformatf("CRC %04h, expected %04h", words[last][15:0], crc);
      return "";
    endfunction
  endclass

  // Blind receiver
  // It sees only the words at the link port and knows nothing of resets, so it
  // finds every frame start from the type bits. A header that comes while a frame
  // is open cuts that frame, and the receiver starts again from the header.
  class BlindReceiver;
    FrameDecoder frame;
    bit          open;
    int          words_in_frame;
    longint      frames;
    longint      cut;
    bit [63:0]   last_header;
    string       error;

    function new();
      frame = new();
      open = 0;
      words_in_frame = 0;
      frames = 0;
      cut = 0;
      last_header = 64'd0;
      error = "";
    endfunction

    // Returns 1 when the word ends a frame
    function bit push(bit [63:0] word);
      bit done;

      // find the frame start
      case (word[63:62])
        2'b00: begin
          error = $sformatf("word %016h has type 00", word);
          return 0;
        end
        TYPE_HEADER: begin
          if (open)
            cut++;
          frame.clear();
          open = 1;
          words_in_frame = 0;
        end
        default: begin
          if (!open) begin
            error = $sformatf("word %016h of type %b outside a frame", word, word[63:62]);
            return 0;
          end
        end
      endcase

      // decode it and compare the end with the type
      words_in_frame++;
      done = frame.push(word);
      if (done && word[63:62] != TYPE_LAST) begin
        error = $sformatf("frame ends by its codes after %0d words, but word %016h has type %b",
                          words_in_frame, word, word[63:62]);
        return 0;
      end
      if (!done && word[63:62] == TYPE_LAST) begin
        error = $sformatf("word %0d of a frame has type 01, but its codes need more words", words_in_frame);
        return 0;
      end
      if (!done)
        return 0;

      // check the whole frame
      error = frame.check_whole();
      if (error != "")
        return 0;
      frames++;
      last_header = frame.words[0];
      open = 0;
      return 1;
    endfunction
  endclass

endpackage
