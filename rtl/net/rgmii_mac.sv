// RGMII MAC

module rgmii_mac
  import net_pkg::*;
(
  input  logic       clk125,
  input  logic       rst,

  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd,

  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,

  input  logic       a_valid,
  output logic       a_ready,
  input  logic [7:0] a_data,
  input  logic       a_last,

  input  logic       b_valid,
  output logic       b_ready,
  input  logic [7:0] b_data,
  input  logic       b_last,

  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,
  output logic       rx_last,

  input  logic       rx_rst_req,

  output logic       cnt_tx_frames,
  output logic       cnt_rx_frames,
  output logic       cnt_fcs_errors,
  output logic       cnt_len_errors,
  output logic       cnt_overflows
);

  localparam int FIFO_BITS   = 12;
  localparam int LENGTH_BITS = 5;
  localparam int MIN_FRAME   = 64;
  localparam int MAX_FRAME   = 1518;

  // ---------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------

  typedef enum logic [2:0] {TX_IDLE, TX_PREAMBLE, TX_DATA, TX_PAD, TX_FCS, TX_GAP} tx_state_t;

  tx_state_t   tx_state;
  logic        use_b;
  logic [3:0]  tx_count;
  logic [5:0]  tx_length;
  logic [31:0] tx_crc;
  logic [7:0]  tx_byte;
  logic        tx_enable, tx_error;

  // take both byte streams through a register stage
  logic       stager_valid, stager_ready, stager_last;
  logic       reply_valid, reply_ready, reply_last;
  logic [7:0] stager_data, reply_data;

  skid_buffer #(.WIDTH(9)) u_a_in (
    .clk(clk125), .rst(rst),
    .in_valid(a_valid), .in_ready(a_ready), .in_data({a_last, a_data}),
    .out_valid(stager_valid), .out_ready(stager_ready), .out_data({stager_last, stager_data}));

  skid_buffer #(.WIDTH(9)) u_b_in (
    .clk(clk125), .rst(rst),
    .in_valid(b_valid), .in_ready(b_ready), .in_data({b_last, b_data}),
    .out_valid(reply_valid), .out_ready(reply_ready), .out_data({reply_last, reply_data}));

  logic       source_valid, source_last;
  logic [7:0] source_data;
  assign source_valid = use_b ? reply_valid : stager_valid;
  assign source_data  = use_b ? reply_data  : stager_data;
  assign source_last  = use_b ? reply_last  : stager_last;

  assign stager_ready = tx_state == TX_DATA && !use_b;
  assign reply_ready  = tx_state == TX_DATA &&  use_b;

  // A reset can cut a frame on the wire, so the first state after it is
  // the inter-frame gap.
  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      tx_state      <= TX_GAP;
      tx_count      <= '0;
      tx_enable     <= 1'b0;
      tx_error      <= 1'b0;
      cnt_tx_frames <= 1'b0;
    end else begin
      cnt_tx_frames <= 1'b0;
      tx_error      <= 1'b0;
      case (tx_state)
        // pick a source at the frame boundary, parser first
        TX_IDLE: begin
          tx_enable <= 1'b0;
          tx_count  <= '0;
          if (reply_valid || stager_valid) tx_state <= TX_PREAMBLE;
        end

        TX_PREAMBLE: begin
          tx_enable <= 1'b1;
          tx_count  <= tx_count + 1'b1;
          if (tx_count == 4'd7) tx_state <= TX_DATA;
        end

        // A gap from the source is sent as a transmit error, so the frame is
        // discarded by the host rather than sent short with a good FCS.
        TX_DATA:
          if (source_valid) begin
            if (source_last) begin
              tx_count <= '0;
              tx_state <= (tx_length < 6'd59) ? TX_PAD : TX_FCS;
            end
          end else begin
            tx_error <= 1'b1;
          end

        TX_PAD:
          if (tx_length == 6'd59) tx_state <= TX_FCS;

        TX_FCS: begin
          tx_count <= tx_count + 1'b1;
          if (tx_count == 4'd3) begin
            tx_count      <= '0;
            cnt_tx_frames <= 1'b1;
            tx_state      <= TX_GAP;
          end
        end

        TX_GAP: begin
          tx_enable <= 1'b0;
          tx_count  <= tx_count + 1'b1;
          if (tx_count == 4'd11) tx_state <= TX_IDLE;
        end

        default: tx_state <= TX_IDLE;
      endcase
    end

  // transmit datapath, started again in TX_IDLE
  always_ff @(posedge clk125)
    case (tx_state)
      TX_IDLE: begin
        tx_length <= '0;
        tx_crc    <= '1;
        use_b     <= reply_valid;
      end

      TX_PREAMBLE: tx_byte <= (tx_count == 4'd7) ? 8'hD5 : 8'h55;

      TX_DATA:
        if (source_valid) begin
          tx_byte <= source_data;
          tx_crc  <= crc32_byte(tx_crc, source_data);
          if (tx_length != 6'd63) tx_length <= tx_length + 1'b1;
        end else begin
          tx_byte <= '0;
        end

      TX_PAD: begin
        tx_byte   <= '0;
        tx_crc    <= crc32_byte(tx_crc, 8'h00);
        tx_length <= tx_length + 1'b1;
      end

      TX_FCS: tx_byte <= ~tx_crc[8*tx_count[1:0] +: 8];

      default: tx_byte <= '0;
    endcase

  // DDR outputs, clock edge-aligned with data
  ODDRX1F u_txc (.SCLK(clk125), .RST(rst), .D0(1'b1), .D1(1'b0), .Q(txc));
  ODDRX1F u_tx_ctl (.SCLK(clk125), .RST(rst), .D0(tx_enable), .D1(tx_enable ^ tx_error), .Q(tx_ctl));

  for (genvar k = 0; k < 4; k++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk125), .RST(rst), .D0(tx_byte[k]), .D1(tx_byte[k+4]), .Q(txd[k]));
  end

  // ---------------------------------------------------------------
  // Receive resets
  // ---------------------------------------------------------------

  // A clk125 reset clears both sides of the FIFO together. The receive reset
  // request alone only drops the frame in progress, and it is sampled on rxc,
  // so it can never land in the middle of a commit.
  logic rx_rst, rx_drop;
  reset_sync u_rx_rst (.clk(rxc), .rst_in(rst), .rst_out(rx_rst));
  sync_bit u_rx_drop (.clk(rxc), .rst(rx_rst), .d(rx_rst_req), .q(rx_drop));

  // ---------------------------------------------------------------
  // Receive capture
  // ---------------------------------------------------------------

  logic [3:0] rise_nibble, fall_nibble;
  logic       ctl_rise, ctl_fall;

  for (genvar k = 0; k < 4; k++) begin : g_rxd
    IDDRX1F u_rxd (.D(rxd[k]), .SCLK(rxc), .RST(rx_rst), .Q0(rise_nibble[k]), .Q1(fall_nibble[k]));
  end
  IDDRX1F u_rx_ctl (.D(rx_ctl), .SCLK(rxc), .RST(rx_rst), .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] in_byte;
  logic       in_valid, in_error;

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) in_valid <= 1'b0;
    else        in_valid <= ctl_rise;

  always_ff @(posedge rxc) begin
    in_byte  <= {fall_nibble, rise_nibble};
    in_error <= ctl_rise ^ ctl_fall;
  end

  // ---------------------------------------------------------------
  // Receive FIFO, write side (rxc)
  // ---------------------------------------------------------------

  logic [10:0]            length_mem [1 << LENGTH_BITS];

  typedef enum logic [2:0] {RX_IDLE, RX_PREAMBLE, RX_FRAME, RX_END, RX_SKIP} rx_state_t;

  rx_state_t              rx_state;
  logic [FIFO_BITS:0]     wr_ptr, commit_ptr, commit_next;
  logic [LENGTH_BITS:0]   commit_count, commit_gray;
  logic [10:0]            rx_length;
  logic                   below_max;
  logic [31:0]            rx_crc;
  logic                   rx_bad_symbol, rx_overflow;

  logic [FIFO_BITS:0]     read_ptr_gray_rx, read_ptr_rx;
  logic [LENGTH_BITS:0]   read_count_gray_rx, read_count_rx;
  logic                   rx_fcs_pulse, rx_len_pulse, rx_ovf_pulse;

  logic                   byte_room, length_room, length_ok;
  logic                   fcs_ok;

  // Room is judged two cycles late, so two bytes of margin are kept.
  logic [FIFO_BITS:0] used_bytes;

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      used_bytes  <= '0;
      byte_room   <= 1'b0;
      length_room <= 1'b0;
    end else begin
      used_bytes  <= wr_ptr - read_ptr_rx;
      byte_room   <= used_bytes < (FIFO_BITS + 1)'((1 << FIFO_BITS) - 2);
      length_room <= (commit_count - read_count_rx) < (LENGTH_BITS + 1)'(1 << LENGTH_BITS);
    end

  // judge the frame a cycle after its last byte
  always_ff @(posedge rxc) begin
    length_ok <= rx_length >= 11'(MIN_FRAME) && rx_length <= 11'(MAX_FRAME);
    fcs_ok    <= rx_crc == CRC_RESIDUE && !rx_bad_symbol;
  end

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      rx_state      <= RX_IDLE;
      wr_ptr        <= '0;
      commit_ptr    <= '0;
      commit_count  <= '0;
      commit_gray   <= '0;
      rx_fcs_pulse  <= 1'b0;
      rx_len_pulse  <= 1'b0;
      rx_ovf_pulse  <= 1'b0;
      read_ptr_rx   <= '0;
      read_count_rx <= '0;
    end else begin
      rx_fcs_pulse <= 1'b0;
      rx_len_pulse <= 1'b0;
      rx_ovf_pulse <= 1'b0;

      // decode the returned read pointers
      read_ptr_rx   <= (FIFO_BITS + 1)'(from_gray(16'(read_ptr_gray_rx)));
      read_count_rx <= (LENGTH_BITS + 1)'(from_gray(16'(read_count_gray_rx)));

      case (rx_state)
        // look for preamble and start delimiter
        RX_IDLE:
          if (in_valid && !rx_drop)
            rx_state <= (in_byte == 8'h55) ? RX_PREAMBLE : RX_SKIP;

        RX_PREAMBLE:
          if (!in_valid)                rx_state <= RX_IDLE;
          else if (rx_drop)             rx_state <= RX_SKIP;
          else if (in_byte == 8'hD5)    rx_state <= RX_FRAME;
          else if (in_byte != 8'h55)    rx_state <= RX_SKIP;

        // store every byte, FCS included, up to the largest frame
        RX_FRAME:
          if (rx_drop) begin
            wr_ptr   <= commit_ptr;
            rx_state <= RX_SKIP;
          end else if (in_valid) begin
            if (below_max && byte_room) wr_ptr <= wr_ptr + 1'b1;
          end else begin
            rx_state <= RX_END;
          end

        // commit a good frame without its FCS, drop any other whole
        RX_END: begin
          rx_state <= RX_IDLE;
          wr_ptr   <= commit_ptr;
          if (!length_ok) begin
            rx_len_pulse <= 1'b1;
          end else if (!fcs_ok) begin
            rx_fcs_pulse <= 1'b1;
          end else if (rx_overflow || !length_room) begin
            rx_ovf_pulse <= 1'b1;
          end else begin
            wr_ptr       <= commit_next;
            commit_ptr   <= commit_next;
            commit_count <= commit_count + 1'b1;
            commit_gray  <= (LENGTH_BITS + 1)'(to_gray(16'(commit_count + 1'b1)));
          end
        end

        RX_SKIP:
          if (!in_valid) rx_state <= RX_IDLE;

        default: rx_state <= RX_IDLE;
      endcase
    end

  // frame length, sum and flags, started in RX_PREAMBLE
  always_ff @(posedge rxc) begin
    commit_next <= commit_ptr + (FIFO_BITS + 1)'(rx_length - 11'd4);
    case (rx_state)
      RX_PREAMBLE: begin
        rx_length     <= '0;
        below_max     <= 1'b1;
        rx_crc        <= '1;
        rx_bad_symbol <= 1'b0;
        rx_overflow   <= 1'b0;
      end

      RX_FRAME:
        if (!rx_drop && in_valid) begin
          rx_crc <= crc32_byte(rx_crc, in_byte);
          if (in_error) rx_bad_symbol <= 1'b1;
          if (rx_length != 11'h7FF) rx_length <= rx_length + 1'b1;
          below_max <= rx_length < 11'(MAX_FRAME - 1);
          if (below_max && !byte_room) rx_overflow <= 1'b1;
        end

      default: ;
    endcase
  end

  // store bytes up to the largest frame while there is room
  logic data_we;
  assign data_we = rx_state == RX_FRAME && !rx_drop && in_valid && below_max && byte_room;

  always_ff @(posedge rxc)
    if (rx_state == RX_END && length_ok && fcs_ok && !rx_overflow && length_room)
      length_mem[commit_count[LENGTH_BITS-1:0]] <= rx_length - 11'd4;

  // ---------------------------------------------------------------
  // Receive FIFO, read side (clk125)
  // ---------------------------------------------------------------

  logic [LENGTH_BITS:0] commit_gray_125, commit_count_125;
  logic [LENGTH_BITS:0] read_count, read_count_gray;
  logic [FIFO_BITS:0]   read_ptr, read_ptr_gray;

  sync_bit #(.WIDTH(LENGTH_BITS + 1)) u_commit_sync (
    .clk(clk125), .rst(rst), .d(commit_gray), .q(commit_gray_125));
  sync_bit #(.WIDTH(LENGTH_BITS + 1)) u_read_count_sync (
    .clk(rxc), .rst(rx_rst), .d(read_count_gray), .q(read_count_gray_rx));
  sync_bit #(.WIDTH(FIFO_BITS + 1)) u_read_ptr_sync (
    .clk(rxc), .rst(rx_rst), .d(read_ptr_gray), .q(read_ptr_gray_rx));

  localparam int OUT_BITS = 3;

  logic [10:0]       remaining;
  logic              reading, length_load;
  logic [10:0]       next_length;
  logic              issue, issue_last;
  logic [OUT_BITS:0] credits;
  logic [7:0]        ram_data;
  logic              last_q0, last_q1, valid_q0, valid_q1;

  assign issue      = reading && credits != '0;
  assign issue_last = remaining == 11'd1;

  logic length_take;
  assign length_take = !reading && !length_load && commit_count_125 != read_count;

  always_ff @(posedge clk125 or posedge rst)
    if (rst) begin
      commit_count_125 <= '0;
      read_count       <= '0;
      read_count_gray  <= '0;
      read_ptr         <= '0;
      read_ptr_gray    <= '0;
      reading          <= 1'b0;
      length_load      <= 1'b0;
      valid_q0         <= 1'b0;
      valid_q1         <= 1'b0;
      credits          <= (OUT_BITS + 1)'((1 << OUT_BITS) - 1);
    end else begin
      // one credit per free FIFO place not yet claimed by a read
      credits <= credits - (OUT_BITS + 1)'(issue) + (OUT_BITS + 1)'(rx_valid && rx_ready);

      commit_count_125 <= (LENGTH_BITS + 1)'(from_gray(16'(commit_gray_125)));

      // take the next frame length
      length_load <= length_take;
      if (length_take) begin
        read_count      <= read_count + 1'b1;
        read_count_gray <= (LENGTH_BITS + 1)'(to_gray(16'(read_count + 1'b1)));
      end
      if (length_load) reading <= 1'b1;

      // read the frame bytes
      if (issue) begin
        read_ptr      <= read_ptr + 1'b1;
        read_ptr_gray <= (FIFO_BITS + 1)'(to_gray(16'(read_ptr + 1'b1)));
        if (issue_last) reading <= 1'b0;
      end
      valid_q0 <= issue;
      valid_q1 <= valid_q0;
    end

  always_ff @(posedge clk125) begin
    if (length_take) next_length <= length_mem[read_count[LENGTH_BITS-1:0]];
    if (length_load)  remaining <= next_length;
    else if (issue)   remaining <= remaining - 1'b1;
    last_q0 <= issue && issue_last;
    last_q1 <= last_q0;
  end

  // store bytes on rxc, read them two clk125 edges after the address
  ebr_sdp #(.WIDTH(8), .ADDR_BITS(FIFO_BITS)) u_data (
    .wr_clk(rxc), .wr_en(data_we), .wr_addr(wr_ptr[FIFO_BITS-1:0]), .wr_data(in_byte),
    .rd_clk(clk125), .rd_en(1'b1), .rd_addr(read_ptr[FIFO_BITS-1:0]), .rd_data(ram_data));

  logic [8:0] out_word;
  /* verilator lint_off PINCONNECTEMPTY */
  net_fifo #(.WIDTH(9), .ADDR_BITS(OUT_BITS), .OUTPUT_REG(1'b1)) u_out (
    .clk(clk125), .rst(rst),
    .wr_valid(valid_q1), .wr_data({last_q1, ram_data}),
    .rd_valid(rx_valid), .rd_ready(rx_ready), .rd_data(out_word),
    .count());
  /* verilator lint_on PINCONNECTEMPTY */

  assign rx_data = out_word[7:0];
  assign rx_last = out_word[8];

  always_ff @(posedge clk125 or posedge rst)
    if (rst) cnt_rx_frames <= 1'b0;
    else     cnt_rx_frames <= rx_valid && rx_ready && rx_last;

  // ---------------------------------------------------------------
  // Counter pulses to clk125
  // ---------------------------------------------------------------

  event_sync u_fcs_event (.src_clk(rxc), .src_rst(rx_rst), .src_pulse(rx_fcs_pulse),
                          .dst_clk(clk125), .dst_rst(rst), .dst_pulse(cnt_fcs_errors));
  event_sync u_len_event (.src_clk(rxc), .src_rst(rx_rst), .src_pulse(rx_len_pulse),
                          .dst_clk(clk125), .dst_rst(rst), .dst_pulse(cnt_len_errors));
  event_sync u_ovf_event (.src_clk(rxc), .src_rst(rx_rst), .src_pulse(rx_ovf_pulse),
                          .dst_clk(clk125), .dst_rst(rst), .dst_pulse(cnt_overflows));

endmodule
