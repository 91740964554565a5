// Lane fragment FIFO

module lane_fifo (
  input  logic        dclk,
  input  logic        dclk_rst,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        frag_commit,
  input  logic        frag_drop,
  output logic        overflow,

  input  logic        clk125,
  input  logic        rst125,
  output logic        frag_ready,
  input  logic        rd_req,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_frag_end,
  output logic [9:0]  level
);


  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    // each bit from an XOR tree of the bits above it, not a ripple
    for (int i = 0; i <= 9; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Write side

  // The commit state takes only the board reset. A cable reset clears
  // the fragment in progress and leaves committed records to be drained.
  logic keep_rst, front_rst;

  reset_sync u_keep_rst (.clk(dclk), .rst_in(rst125), .rst_out(keep_rst));

  assign front_rst = dclk_rst | keep_rst;

  logic [9:0] read_gray, read_gray_at_write, read_base;
  logic [9:0] commit_ptr, commit_count, commit_gray;
  logic [9:0] filled_ptr, filled_gray;
  logic [9:0] frag_words, write_ptr, used;
  logic       overflowed, room, write;

  sync_bit #(.WIDTH(10)) u_read_gray (
    .clk(dclk), .rst(keep_rst), .d(read_gray), .q(read_gray_at_write));

  always_ff @(posedge dclk or posedge keep_rst)
    if (keep_rst) read_base <= '0;
    else          read_base <= from_gray(read_gray_at_write);

  assign write_ptr = commit_ptr + frag_words;
  assign used      = write_ptr - read_base;
  assign room      = used < 10'd512;
  assign write     = word_valid && room && !overflowed;


  // track the fragment in progress
  always_ff @(posedge dclk or posedge front_rst)
    if (front_rst) begin
      frag_words <= '0;
      overflowed <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      overflow <= 1'b0;
      if (frag_drop) begin
        frag_words <= '0;
        overflowed <= 1'b0;
      end else if (frag_commit) begin
        frag_words <= '0;
        overflowed <= 1'b0;
        overflow   <= overflowed || (word_valid && !room);
      end else if (word_valid) begin
        if (write) frag_words <= frag_words + 10'd1;
        else       overflowed <= 1'b1;
      end
    end

  // commit whole fragments
  always_ff @(posedge dclk or posedge keep_rst)
    if (keep_rst) begin
      commit_ptr   <= '0;
      commit_count <= '0;
      commit_gray  <= '0;
    end else if (frag_commit && !frag_drop && !overflowed && !(word_valid && !room)) begin
      commit_ptr   <= write_ptr + 10'(word_valid);
      commit_count <= commit_count + 10'd1;
      commit_gray  <= to_gray(commit_count + 10'd1);
    end

  // Walk a copy of the commit pointer up one word per cycle, so that it
  // crosses Gray-coded for the level. It lags a commit by at most one record.
  always_ff @(posedge dclk or posedge keep_rst)
    if (keep_rst) begin
      filled_ptr  <= '0;
      filled_gray <= '0;
    end else if (filled_ptr != commit_ptr) begin
      filled_ptr  <= filled_ptr + 10'd1;
      filled_gray <= to_gray(filled_ptr + 10'd1);
    end

  // Read side
  logic [9:0] commit_gray_at_read, filled_gray_at_read;
  logic [9:0] commits_seen, filled_seen, frags_read, read_ptr, held;
  logic       accept, req_q, frag_end_q;
  logic [1:0] read_pipe;

  sync_bit #(.WIDTH(10)) u_commit_gray (
    .clk(clk125), .rst(rst125), .d(commit_gray), .q(commit_gray_at_read));
  sync_bit #(.WIDTH(10)) u_filled_gray (
    .clk(clk125), .rst(rst125), .d(filled_gray), .q(filled_gray_at_read));

  // Register the request on entry, because it comes from the router on
  // the far side of the device through the top level's pipe stages.
  always_ff @(posedge clk125 or posedge rst125)
    if (rst125) begin
      req_q      <= 1'b0;
      frag_end_q <= 1'b0;
    end else begin
      req_q      <= rd_req;
      frag_end_q <= rd_frag_end;
    end

  assign accept = req_q && frag_ready;

  always_ff @(posedge clk125 or posedge rst125)
    if (rst125) begin
      commits_seen <= '0;
      filled_seen  <= '0;
      frags_read   <= '0;
      frag_ready   <= 1'b0;
      read_ptr     <= '0;
      read_gray    <= '0;
      read_pipe    <= '0;
      held         <= '0;
      level        <= '0;
    end else begin
      commits_seen <= from_gray(commit_gray_at_read);
      filled_seen  <= from_gray(filled_gray_at_read);
      read_pipe    <= {read_pipe[0], accept};

      if (accept) begin
        read_ptr  <= read_ptr + 10'd1;
        read_gray <= to_gray(read_ptr + 10'd1);
      end

      // count whole records read, and register ready for the EBR enable
      if (accept && frag_end_q) begin
        frags_read <= frags_read + 10'd1;
        frag_ready <= commits_seen != frags_read + 10'd1;
      end else begin
        frag_ready <= commits_seen != frags_read;
      end

      // clamp the short negative excursion while the copy catches up
      held  <= filled_seen - read_ptr;
      level <= held > 10'd512 ? 10'd0 : held;
    end

  // storage, read through the EBR output register
  ebr_sdp #(.WIDTH(64), .ADDR_BITS(9)) u_ram (
    .wr_clk(dclk), .wr_en(write), .wr_addr(write_ptr[8:0]), .wr_data(word),
    .rd_clk(clk125), .rd_en(accept), .rd_addr(read_ptr[8:0]), .rd_data(rd_data)
  );

  assign rd_valid = read_pipe[1];

endmodule
