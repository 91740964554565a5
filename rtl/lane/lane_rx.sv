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
  // window (position 1 to 4), which happens twice in five cycles.
  logic [13:0] window;
  logic [3:0]  position;
  logic [1:0]  comma_count;
  logic [3:0]  comma_hit, at_position, other_hits;
  logic        take, comma_here, realign;
  logic [3:0]  realign_to;
  logic [9:0]  take_bits;
  logic        char_valid, char_locked;
  logic [9:0]  char_bits;
  logic        lose_lock;

  // look for a comma starting at window bits 1 to 4
  always_comb
    for (int q = 0; q < 4; q++) begin
      comma_hit[q]   = window[q+1 +: 7] == COMMA_MINUS || window[q+1 +: 7] == COMMA_PLUS;
      at_position[q] = position == 4'(q + 1);
    end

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
      window      <= '0;
      position    <= 4'd10;
      locked      <= 1'b0;
      comma_count <= '0;
      char_valid  <= 1'b0;
      char_locked <= 1'b0;
      char_bits   <= '0;
    end else begin
      // shift in four bits, newest at the top
      window <= {ddr_bits, window[13:4]};

      // step to the next character
      if (realign)   position <= realign_to + 4'd6;
      else if (take) position <= position + 4'd6;
      else           position <= position - 4'd4;

      char_valid  <= take && !realign;
      char_locked <= locked;
      char_bits   <= take_bits;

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
      term_bits   <= '0;
      disparity   <= 1'b0;
      dec_valid   <= 1'b0;
      dec_locked  <= 1'b0;
      dec_error   <= 1'b0;
      dec_k       <= 1'b0;
      dec_sof     <= 1'b0;
      dec_eof     <= 1'b0;
      dec_idle    <= 1'b0;
      dec_data    <= '0;
    end else begin
      // register the terms that need no disparity
      term_valid  <= char_valid;
      term_locked <= char_locked;
      term_bits   <= char_terms;

      // pick the terms with the running disparity
      if (term_valid) disparity <= disparity_next;
      dec_valid   <= term_valid;
      dec_locked  <= term_locked;
      dec_error   <= decoded_error;
      dec_k       <= decoded_k && !decoded_error;
      dec_sof     <= decoded_k && !decoded_error && decoded == K27_7;
      dec_eof     <= decoded_k && !decoded_error && decoded == K29_7;
      dec_idle    <= decoded_k && !decoded_error && decoded == K28_5;
      dec_data    <= decoded;
    end

  // Loss of lock, counted in blocks of 256 characters
  logic [7:0] block_chars;
  logic [3:0] violations;

  assign lose_lock = dec_valid && dec_locked && dec_error && violations == 4'd15;

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      block_chars <= '0;
      violations  <= '0;
    end else if (!dec_locked || lose_lock) begin
      block_chars <= '0;
      violations  <= '0;
    end else if (dec_valid) begin
      block_chars <= block_chars + 8'd1;
      if (block_chars == 8'd255) violations <= '0;
      else                       violations <= violations + 4'(dec_error);
    end

  // Framer
  logic        in_frag, length_known;
  logic [10:0] count, expected;
  logic [7:0]  length_high;
  logic [15:0] length_value;
  logic        length_bad;
  logic [31:0] crc, crc_next;
  logic [63:0] accum;

  crc32_byte u_crc (.crc_in(crc), .data(dec_data), .crc_out(crc_next));

  assign length_value = {length_high, dec_data};
  assign length_bad   = length_value < 16'd56 || length_value > 16'd1024;

  always_ff @(posedge dclk or posedge dclk_rst)
    if (dclk_rst) begin
      in_frag      <= 1'b0;
      length_known <= 1'b0;
      count        <= '0;
      expected     <= '0;
      length_high  <= '0;
      crc          <= '1;
      accum        <= '0;
      word_valid   <= 1'b0;
      word         <= '0;
      frag_commit  <= 1'b0;
      frag_drop    <= 1'b0;
      crc_error    <= 1'b0;
      len_error    <= 1'b0;
      code_error   <= 1'b0;
    end else begin
      word_valid  <= 1'b0;
      frag_commit <= 1'b0;
      frag_drop   <= 1'b0;
      crc_error   <= 1'b0;
      len_error   <= 1'b0;
      code_error  <= 1'b0;

      if (in_frag && !dec_locked) begin
        // drop on lost lock
        in_frag    <= 1'b0;
        frag_drop  <= 1'b1;
        code_error <= 1'b1;
      end else if (dec_valid && dec_locked) begin
        if (dec_error) begin
          // drop on a code or disparity violation
          if (in_frag) begin
            in_frag    <= 1'b0;
            frag_drop  <= 1'b1;
            code_error <= 1'b1;
          end

        end else if (dec_sof) begin
          // start a fragment, dropping one still open
          if (in_frag) begin
            frag_drop <= 1'b1;
            len_error <= 1'b1;
          end
          in_frag      <= 1'b1;
          length_known <= 1'b0;
          count        <= '0;
          crc          <= '1;
          accum        <= '0;

        end else if (dec_eof) begin
          // check length and CRC, then commit with the padded last word
          if (in_frag) begin
            in_frag <= 1'b0;
            if (!length_known || count != expected) begin
              frag_drop <= 1'b1;
              len_error <= 1'b1;
            end else if (crc != CRC_RESIDUE) begin
              frag_drop <= 1'b1;
              crc_error <= 1'b1;
            end else begin
              frag_commit <= 1'b1;
              if (count[2:0] != 3'd0) begin
                word_valid <= 1'b1;
                word       <= accum;
              end
            end
          end

        end else if (dec_k) begin
          // drop on an idle or a stray control character inside
          if (in_frag) begin
            in_frag    <= 1'b0;
            frag_drop  <= 1'b1;
            len_error  <= dec_idle;
            code_error <= !dec_idle;
          end

        end else if (in_frag) begin
          if (length_known && count == expected) begin
            // drop on a byte past the end
            in_frag   <= 1'b0;
            frag_drop <= 1'b1;
            len_error <= 1'b1;
          end else begin
            // pack the byte and run the CRC
            count <= count + 11'd1;
            crc   <= crc_next;
            accum[8*count[2:0] +: 8] <= dec_data;
            if (count[2:0] == 3'd7) begin
              word_valid <= 1'b1;
              word       <= {dec_data, accum[55:0]};
              accum      <= '0;
            end

            // take the length from bytes 2 and 3
            if (count == 11'd2) length_high <= dec_data;
            if (count == 11'd3) begin
              if (length_bad) begin
                in_frag   <= 1'b0;
                frag_drop <= 1'b1;
                len_error <= 1'b1;
              end else begin
                length_known <= 1'b1;
                expected     <= 11'(length_value) + 11'd8;
              end
            end
          end
        end
      end
    end

endmodule
