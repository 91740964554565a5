// Link receiver lane

module lane_rx (
  input  logic        dclk,
  input  logic        dclk_rst,
  input  logic [3:0]  ddr_bits,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        frag_commit,
  output logic        frag_drop,
  output logic        locked,
  output logic        crc_error,
  output logic        len_error,
  output logic        code_error
);

  localparam logic [7:0]  K28_5 = 8'hBC;
  localparam logic [7:0]  K27_7 = 8'hFB;
  localparam logic [7:0]  K29_7 = 8'hFD;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [6:0]  COMMA_MINUS = 7'b1111100;
  localparam logic [6:0]  COMMA_PLUS  = 7'b0000011;

  // Alignment and gearbox. Bit a of the next character sits at
  // window[position]. A character is taken when it lies wholly in the
  // window (position 1 to 4), which happens twice in five cycles, so two
  // characters are always at least two dclk cycles apart.
  logic [13:0] window, window_next;
  logic [3:0]  position;
  logic [1:0]  comma_count;
  logic [3:0]  comma_hit, at_position, other_hits;
  logic        take, comma_here, realign;
  logic [3:0]  realign_to;
  logic [9:0]  take_bits;
  logic        char_valid, char_locked;
  logic [9:0]  char_bits;
  logic        lose_lock;

  assign window_next = {ddr_bits, window[13:4]};

  // shift in four bits, newest at the top, and look for commas at bits 1 to 4
  always_ff @(posedge dclk) begin
    window <= window_next;
    for (int q = 0; q < 4; q++)
      comma_hit[q] <= window_next[q+1 +: 7] == COMMA_MINUS || window_next[q+1 +: 7] == COMMA_PLUS;
    char_bits <= take_bits;
  end

  always_comb
    for (int q = 0; q < 4; q++)
      at_position[q] = position == 4'(q + 1);

  assign take       = position <= 4'd4;
  assign comma_here = |(comma_hit & at_position);
  assign other_hits = comma_hit & ~at_position;
  assign realign    = !locked && |other_hits;

  always_comb begin
    realign_to = 4'd1;
    for (int q = 3; q >= 0; q--)
      if (other_hits[q]) realign_to = 4'(q + 1);
  end

  always_comb
    case (position)
      4'd1:    take_bits = window[10:1];
      4'd2:    take_bits = window[11:2];
      4'd3:    take_bits = window[12:3];
      4'd4:    take_bits = window[13:4];
      default: take_bits = window[9:0];
    endcase

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      position    <= 4'd10;
      locked      <= 1'b0;
      comma_count <= '0;
      char_valid  <= 1'b0;
      char_locked <= 1'b0;
    end else begin
      // step to the next character
      if (realign)   position <= realign_to + 4'd6;
      else if (take) position <= position + 4'd6;
      else           position <= position - 4'd4;

      char_valid  <= take && !realign;
      char_locked <= locked;

      // lock on three commas at one offset
      if (lose_lock) begin
        locked      <= 1'b0;
        comma_count <= '0;
      end else if (!locked) begin
        if (realign) begin
          comma_count <= 2'd1;
        end else if (take && comma_here) begin
          comma_count <= comma_count + 2'd1;
          if (comma_count == 2'd2) locked <= 1'b1;
        end
      end
    end

  // Decoder stages
  // The lookups are registered ahead of the disparity checks, because the
  // whole decode in one cycle misses dclk in the full device. The running
  // disparity is read and written in the second stage alone, so it needs
  // no bypass, even for characters on consecutive cycles.
  logic [21:0] char_terms, term_bits;
  logic        term_valid, term_locked;
  logic        disparity, disparity_next;
  logic [7:0]  decoded;
  logic        decoded_k, decoded_error;
  logic        dec_valid, dec_locked, dec_error, dec_k, dec_sof, dec_eof, dec_idle;
  logic [7:0]  dec_data;

  decoder_8b10b_classify u_classify (.code(char_bits), .terms(char_terms));

  decoder_8b10b_resolve u_resolve (
    .terms  (term_bits),
    .rd_in  (disparity),
    .data   (decoded),
    .is_k   (decoded_k),
    .error  (decoded_error),
    .rd_out (disparity_next)
  );

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      term_valid  <= 1'b0;
      term_locked <= 1'b0;
      disparity   <= 1'b0;
      dec_valid   <= 1'b0;
      dec_locked  <= 1'b0;
    end else begin
      term_valid  <= char_valid;
      term_locked <= char_locked;
      if (term_valid) disparity <= disparity_next;
      dec_valid   <= term_valid;
      dec_locked  <= term_locked;
    end

  // register the terms, then pick them with the running disparity
  always_ff @(posedge dclk) begin
    term_bits <= char_terms;
    dec_error <= decoded_error;
    dec_k     <= decoded_k && !decoded_error;
    dec_sof   <= decoded_k && !decoded_error && decoded == K27_7;
    dec_eof   <= decoded_k && !decoded_error && decoded == K29_7;
    dec_idle  <= decoded_k && !decoded_error && decoded == K28_5;
    dec_data  <= decoded;
  end

  // Character events
  // Each event is registered with its valid and lock terms folded in, so
  // that the framer's enables are one LUT deep and no lock bit fans out
  // into them.
  logic       ev_char, ev_data, ev_sof, ev_eof, ev_control, ev_error, ev_unlocked;
  logic       ev_idle;
  logic [7:0] ev_byte;

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      ev_char     <= 1'b0;
      ev_data     <= 1'b0;
      ev_sof      <= 1'b0;
      ev_eof      <= 1'b0;
      ev_control  <= 1'b0;
      ev_error    <= 1'b0;
      ev_unlocked <= 1'b1;
    end else begin
      ev_char     <= dec_valid && dec_locked;
      ev_data     <= dec_valid && dec_locked && !dec_error && !dec_k;
      ev_sof      <= dec_valid && dec_locked && dec_sof;
      ev_eof      <= dec_valid && dec_locked && dec_eof;
      ev_control  <= dec_valid && dec_locked && dec_k && !dec_sof && !dec_eof;
      ev_error    <= dec_valid && dec_locked && dec_error;
      ev_unlocked <= !dec_locked;
    end

  always_ff @(posedge dclk) begin
    ev_idle <= dec_idle;
    ev_byte <= dec_data;
  end

  // Loss of lock
  // The character index of each of the last 15 violations is kept in a
  // ring. An entry leaves the ring when it is exactly 256 characters old,
  // so a new violation with 15 entries held is the 16th within 256
  // characters. The compare with the oldest entry is registered in the
  // cycle after each character, which the character spacing allows.
  logic [7:0] violation_at [16];
  logic [7:0] char_index;
  logic [3:0] held, oldest, newest;
  logic       oldest_expires, expire, limit, record;

  assign expire = ev_char && oldest_expires;
  assign limit  = ev_error && held == 4'd15 && !oldest_expires;
  assign record = ev_error && !limit;

  always_ff @(posedge dclk)
    if (record) violation_at[newest] <= char_index;

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      char_index     <= '0;
      held           <= '0;
      oldest         <= '0;
      newest         <= '0;
      oldest_expires <= 1'b0;
      lose_lock      <= 1'b0;
    end else begin
      lose_lock <= limit;
      if (ev_unlocked || limit) begin
        held           <= '0;
        oldest         <= newest;
        oldest_expires <= 1'b0;
      end else begin
        oldest_expires <= held != 4'd0 && violation_at[oldest] == char_index;
        if (ev_char) char_index <= char_index + 8'd1;
        if (expire)  oldest <= oldest + 4'd1;
        if (record)  newest <= newest + 4'd1;
        held <= held + 4'(record) - 4'(expire);
      end
    end

  // Framer
  // Bytes land in accum by a one-hot byte lane, and bytes not yet written
  // in the last word are masked to zero when it is sent. The length check
  // and the CRC compare run in the cycle after their last byte, and a bad
  // length drops the fragment a cycle later still, together with whatever
  // character comes next.
  logic        in_frag, length_pending, length_reject, full, accept;
  logic [3:0]  header;
  logic [7:0]  lane, filled;
  logic [11:0] left;
  logic [7:0]  length_high, length_low;
  logic [15:0] length_value;
  logic        length_bad;
  logic [31:0] crc, crc_next;
  logic        crc_good;
  logic [63:0] accum, accum_masked;

  crc32_byte u_crc (.crc_in(crc), .data(ev_byte), .crc_out(crc_next));

  // Bytes still due, less one. Bit 11 is set once the fragment has all
  // 8 + L bytes, and stays clear until the length is known.
  assign full   = left[11];
  assign accept = ev_data && in_frag && !full;

  assign length_value = {length_high, length_low};
  assign length_bad   = length_value < 16'd56 || length_value > 16'd1024;

  always_comb
    for (int k = 0; k < 8; k++)
      accum_masked[8*k +: 8] = filled[k] ? accum[8*k +: 8] : 8'h00;

  // header, lane, filled and left are loaded at every K27.7 before use
  always_ff @(posedge dclk) begin
    crc_good <= crc == CRC_RESIDUE;

    if (ev_sof) begin
      crc    <= '1;
      header <= 4'b0001;
      lane   <= 8'h01;
      filled <= 8'h00;
      left   <= 12'h7FF;
    end else if (accept) begin
      crc    <= crc_next;
      header <= header << 1;
      lane   <= {lane[6:0], lane[7]};
      filled <= lane[7] ? 8'h00 : filled | lane;
      left   <= left - 12'd1;
    end else if (length_pending) begin
      left   <= 12'(length_value) + 12'd3;
    end

    // pack the byte and take the length from bytes 2 and 3
    for (int k = 0; k < 8; k++)
      if (accept && lane[k]) accum[8*k +: 8] <= ev_byte;
    if (accept && header[2]) length_high <= ev_byte;
    if (accept && header[3]) length_low <= ev_byte;

    // a full word, or the padded last word at K29.7
    if (accept && lane[7]) word <= {ev_byte, accum[55:0]};
    else if (ev_eof)       word <= accum_masked;
  end

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      in_frag        <= 1'b0;
      length_pending <= 1'b0;
      length_reject  <= 1'b0;
      word_valid     <= 1'b0;
      frag_commit    <= 1'b0;
      frag_drop      <= 1'b0;
      crc_error      <= 1'b0;
      len_error      <= 1'b0;
      code_error     <= 1'b0;
    end else begin
      word_valid     <= 1'b0;
      frag_commit    <= 1'b0;
      frag_drop      <= 1'b0;
      crc_error      <= 1'b0;
      len_error      <= 1'b0;
      code_error     <= 1'b0;
      length_pending <= 1'b0;
      length_reject  <= length_pending && length_bad;

      if (in_frag && length_reject) begin
        // drop on a length out of range, taking a K27.7 that comes now
        in_frag   <= ev_sof;
        frag_drop <= 1'b1;
        len_error <= 1'b1;

      end else if (in_frag && (ev_unlocked || ev_error)) begin
        // drop on lost lock or on a code or disparity violation
        in_frag    <= 1'b0;
        frag_drop  <= 1'b1;
        code_error <= 1'b1;

      end else if (ev_sof) begin
        // start a fragment, dropping one still open
        if (in_frag) begin
          frag_drop <= 1'b1;
          len_error <= 1'b1;
        end
        in_frag <= 1'b1;

      end else if (in_frag && ev_eof) begin
        // check length and CRC, then commit with the padded last word
        in_frag <= 1'b0;
        if (!full) begin
          frag_drop <= 1'b1;
          len_error <= 1'b1;
        end else if (!crc_good) begin
          frag_drop <= 1'b1;
          crc_error <= 1'b1;
        end else begin
          frag_commit <= 1'b1;
          word_valid  <= !lane[0];
        end

      end else if (in_frag && ev_control) begin
        // drop on an idle or a stray control character inside
        in_frag    <= 1'b0;
        frag_drop  <= 1'b1;
        len_error  <= ev_idle;
        code_error <= !ev_idle;

      end else if (in_frag && ev_data) begin
        if (full) begin
          // drop on a byte past the end
          in_frag   <= 1'b0;
          frag_drop <= 1'b1;
          len_error <= 1'b1;
        end else begin
          word_valid     <= lane[7];
          length_pending <= header[3];
        end
      end
    end

endmodule
