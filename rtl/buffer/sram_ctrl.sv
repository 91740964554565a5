// SRAM controller

module sram_ctrl
  import readout_pkg::*;
#(
  parameter int CLEAR_WORDS = 524288,
  parameter int MIN_BURST   = 8,
  parameter int LINK_STAGES = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  sram_wr_t         wr,
  output logic             wr_done,

  input  logic [3:0]       rd_valid,
  output logic [3:0]       rd_ready,
  input  sram_rd_t [3:0]   rd,

  output logic             ret_valid,
  output logic [1:0]       ret_port,
  output logic [63:0]      ret_data,
  output logic [7:0]       ret_perr,

  output logic             init_done,

  output logic             sram_a_clk,
  output logic [18:0]      sram_a_addr,
  inout  wire  [35:0]      sram_a_dq,
  output logic             sram_a_ce_n,
  output logic             sram_a_we_n,
  output logic [3:0]       sram_a_bw_n,

  output logic             sram_b_clk,
  output logic [18:0]      sram_b_addr,
  inout  wire  [35:0]      sram_b_dq,
  output logic             sram_b_ce_n,
  output logic             sram_b_we_n,
  output logic [3:0]       sram_b_bw_n
);

  localparam int FIFO_BITS  = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;
  localparam int BURST_BITS = $clog2(MIN_BURST + 1);

  // Read data is visible after the eighth edge behind the command register,
  // and write data leaves on the third, plus the link stages to the pins.
  localparam int READ_DELAY = 8 + 2 * LINK_STAGES;
  localparam int DONE_DELAY = 3 + LINK_STAGES;

  // Report init_done only after the SRAM has taken the last clear word,
  // which it samples a little more than one cycle after the launch.
  localparam int CLEAR_DELAY = DONE_DELAY + 2;

  // local reset copies for the core and each pin stage
  logic rst_core, rst_io_a, rst_io_b;

  reset_copy u_rst_core (.clk(clk), .rst_in(rst), .rst_out(rst_core));
  reset_copy u_rst_io_a (.clk(clk), .rst_in(rst), .rst_out(rst_io_a));
  reset_copy u_rst_io_b (.clk(clk), .rst_in(rst), .rst_out(rst_io_b));

  // Requests enter through registered stages, held in reset until the
  // clear is done, so that no request is accepted before init_done. Writes
  // pass a skid buffer at full rate. Reads land in a one-entry register
  // per stager, at most one every other cycle, because each asks for a
  // burst of words.
  logic           hold;
  logic           wr_held_valid, wr_held_ready;
  sram_wr_t       wr_held;
  logic [3:0]     rd_held_valid, rd_held_ready, rd_land;
  sram_rd_t [3:0] rd_held;

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) hold <= 1'b1;
    else          hold <= !init_done;

  skid_buffer #(.WIDTH($bits(sram_wr_t))) u_wr_in (
    .clk(clk), .rst(hold),
    .in_valid(wr_valid), .in_ready(wr_ready), .in_data(wr),
    .out_valid(wr_held_valid), .out_ready(wr_held_ready), .out_data(wr_held)
  );

  assign rd_land = (rd_held_valid & ~rd_held_ready) | (rd_valid & rd_ready);

  always_ff @(posedge clk or posedge hold)
    if (hold) begin
      rd_held_valid <= '0;
      rd_ready      <= '0;
    end else begin
      rd_held_valid <= rd_land;
      rd_ready      <= ~rd_land;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (rd_valid[p] && rd_ready[p]) rd_held[p] <= rd[p];

  // write queue
  sram_wr_t             fifo_mem [FIFO_DEPTH];
  logic [7:0]           fifo_parity [FIFO_DEPTH];
  logic [7:0]           wr_parity, head_parity;
  logic [63:0]          wr_data, head_data;
  logic [FIFO_BITS-1:0] fifo_wr_ptr, fifo_rd_ptr;
  logic [FIFO_BITS:0]   fifo_count;
  sram_wr_t             fifo_head;
  logic                 fifo_push, fifo_pop;

  assign fifo_push   = wr_held_valid && wr_held_ready;
  assign fifo_head   = fifo_mem[fifo_rd_ptr];
  assign head_parity = fifo_parity[fifo_rd_ptr];

  // compute the byte parity on the way in, to keep it off the issue path
  assign wr_data   = wr_held.data;
  assign head_data = fifo_head.data;

  always_comb
    for (int k = 0; k < 8; k++) wr_parity[k] = byte_parity(wr_data[8*k +: 8]);

  always_ff @(posedge clk)
    if (fifo_push) begin
      fifo_mem[fifo_wr_ptr]    <= wr_held;
      fifo_parity[fifo_wr_ptr] <= wr_parity;
    end

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      fifo_wr_ptr   <= '0;
      fifo_rd_ptr   <= '0;
      fifo_count    <= '0;
      wr_held_ready <= 1'b1;
    end else begin
      if (fifo_push) fifo_wr_ptr <= fifo_wr_ptr + 1'b1;
      if (fifo_pop)  fifo_rd_ptr <= fifo_rd_ptr + 1'b1;
      fifo_count    <= fifo_count + {{FIFO_BITS{1'b0}}, fifo_push} - {{FIFO_BITS{1'b0}}, fifo_pop};
      // room for one more even after a push in this cycle
      wr_held_ready <= fifo_count < (FIFO_BITS + 1)'(FIFO_DEPTH - 1);
    end

  // read requests, one held and one waiting
  logic        next_valid, cur_valid;
  logic [1:0]  next_port, cur_port;
  sram_rd_t    next_req;
  logic [18:0] cur_addr;
  logic [8:0]  cur_left;
  logic [1:0]  rr_last;
  logic [1:0]  grant;
  logic        grant_any;
  logic        issue_read, cur_finish;

  // pick the next stager after the last one served
  always_comb begin
    grant     = '0;
    grant_any = 1'b0;
    for (int i = 4; i >= 1; i--) begin
      if (rd_held_valid[2'(rr_last + 2'(i))]) begin
        grant     = 2'(rr_last + 2'(i));
        grant_any = 1'b1;
      end
    end
  end

  always_comb begin
    rd_held_ready = '0;
    if (!next_valid && grant_any) rd_held_ready[grant] = 1'b1;
  end

  assign cur_finish = issue_read && (cur_left == 9'd1);

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      next_valid <= 1'b0;
      rr_last    <= 2'd3;
      cur_valid  <= 1'b0;
      cur_left   <= '0;
    end else begin
      // take a request into the waiting slot
      if (|rd_held_ready) begin
        next_valid <= 1'b1;
        rr_last    <= grant;
      end

      if (issue_read) cur_left <= cur_left - 9'd1;

      // move the waiting request up
      if (next_valid && (!cur_valid || cur_finish)) begin
        cur_valid  <= 1'b1;
        cur_left   <= (next_req.words == 9'd0) ? 9'd1 : next_req.words;
        next_valid <= 1'b0;
      end else if (cur_finish) begin
        cur_valid <= 1'b0;
      end
    end

  // request fields, no reset needed
  always_ff @(posedge clk) begin
    if (|rd_held_ready) begin
      next_port <= grant;
      next_req  <= rd_held[grant];
    end

    // step the held request, wrapping inside the ring
    if (issue_read) cur_addr[13:0] <= cur_addr[13:0] + 14'd1;

    if (next_valid && (!cur_valid || cur_finish)) begin
      cur_port <= next_port;
      cur_addr <= next_req.addr;
    end
  end

  // power-up clear
  logic        clearing;
  logic [19:0] clear_count;

  // direction scheduler
  logic                  dir_read;
  logic [BURST_BITS-1:0] burst;
  logic                  wr_have, rd_have, issue_write, turn;

  assign wr_have = clearing || (fifo_count != '0);
  assign rd_have = cur_valid;

  always_comb begin
    issue_write = 1'b0;
    issue_read  = 1'b0;
    turn        = 1'b0;
    if (!dir_read) begin
      if (wr_have && !(rd_have && burst >= BURST_BITS'(MIN_BURST))) issue_write = 1'b1;
      else if (rd_have)                                               turn = 1'b1;
    end else begin
      if (rd_have && !(wr_have && burst >= BURST_BITS'(MIN_BURST))) issue_read = 1'b1;
      else if (wr_have)                                               turn = 1'b1;
    end
  end

  assign fifo_pop = issue_write && !clearing;

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      dir_read <= 1'b0;
      burst    <= '0;
    end else if (turn) begin
      dir_read <= !dir_read;
      burst    <= '0;
    end else if ((issue_write || issue_read) && burst != BURST_BITS'(MIN_BURST)) begin
      burst <= burst + 1'b1;
    end

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 20'(CLEAR_WORDS - 1)) clearing <= 1'b0;
    end

  // command register with parity per byte
  logic        cmd_valid, cmd_write;
  logic [18:0] cmd_addr;
  logic [7:0]  cmd_be;
  logic [71:0] cmd_wdata;
  logic        cmd_last, cmd_clear_end;
  logic [1:0]  cmd_port;

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      cmd_valid     <= 1'b0;
      cmd_write     <= 1'b0;
      cmd_last      <= 1'b0;
      cmd_clear_end <= 1'b0;
    end else begin
      cmd_valid     <= issue_write || issue_read;
      cmd_write     <= issue_write;
      cmd_last      <= fifo_pop && fifo_head.last;
      cmd_clear_end <= clearing && clear_count == 20'(CLEAR_WORDS - 1);
    end

  always_ff @(posedge clk) begin
    cmd_port <= cur_port;
    // The address holds between commands, so the pins never take an
    // unwritten FIFO entry.
    if (issue_write || issue_read)
      cmd_addr <= issue_read ? cur_addr : (clearing ? clear_count[18:0] : fifo_head.addr);
    cmd_be   <= clearing ? 8'hff : fifo_head.be;
    for (int k = 0; k < 8; k++) begin
      cmd_wdata[9*k +: 8] <= clearing ? 8'd0 : head_data[8*k +: 8];
      cmd_wdata[9*k + 8]  <= clearing ? 1'b0 : head_parity[k];
    end
  end

  // Links to the pin stages, one register chain per chip and direction.
  // The command chains of the two chips carry the same bits, and yosys
  // merges identical flops unless each bit has its own always block with
  // keep, so the command chains are built bit by bit.
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [18:0] addr;
    logic [3:0]  be;
    logic [35:0] wdata;
  } link_t;

  localparam int LINK_BITS = $bits(link_t);

  link_t       cmd_a, cmd_b, pin_cmd_a, pin_cmd_b;
  logic [35:0] pin_a, pin_b, back_a, back_b;

  assign cmd_a = {cmd_valid, cmd_write, cmd_addr, cmd_be[3:0], cmd_wdata[35:0]};
  assign cmd_b = {cmd_valid, cmd_write, cmd_addr, cmd_be[7:4], cmd_wdata[71:36]};

  if (LINK_STAGES == 0) begin : g_direct
    assign pin_cmd_a = cmd_a;
    assign pin_cmd_b = cmd_b;
    assign back_a    = pin_a;
    assign back_b    = pin_b;
  end else begin : g_link
    logic [LINK_STAGES-1:0][LINK_BITS-1:0] out_a, out_b;
    logic [35:0] in_a [LINK_STAGES];
    logic [35:0] in_b [LINK_STAGES];

    for (genvar stage = 0; stage < LINK_STAGES; stage++) begin : g_stage
      for (genvar i = 0; i < LINK_BITS; i++) begin : g_bit
        if (stage == 0) begin : g_first
          (* keep *) always_ff @(posedge clk) out_a[stage][i] <= cmd_a[i];
          (* keep *) always_ff @(posedge clk) out_b[stage][i] <= cmd_b[i];
        end else begin : g_next
          (* keep *) always_ff @(posedge clk) out_a[stage][i] <= out_a[stage-1][i];
          (* keep *) always_ff @(posedge clk) out_b[stage][i] <= out_b[stage-1][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      in_a[0] <= pin_a;
      in_b[0] <= pin_b;
      for (int i = 1; i < LINK_STAGES; i++) begin
        in_a[i] <= in_a[i-1];
        in_b[i] <= in_b[i-1];
      end
    end

    assign pin_cmd_a = out_a[LINK_STAGES-1];
    assign pin_cmd_b = out_b[LINK_STAGES-1];
    assign back_a    = in_a[LINK_STAGES-1];
    assign back_b    = in_b[LINK_STAGES-1];
  end

  sram_io u_io_a (
    .clk      (clk),
    .rst      (rst_io_a),
    .cmd_valid(pin_cmd_a.valid),
    .cmd_write(pin_cmd_a.write),
    .cmd_addr (pin_cmd_a.addr),
    .cmd_be   (pin_cmd_a.be),
    .cmd_wdata(pin_cmd_a.wdata),
    .pin_data (pin_a[31:0]),
    .pin_perr (pin_a[35:32]),
    .sram_clk (sram_a_clk),
    .sram_addr(sram_a_addr),
    .sram_dq  (sram_a_dq),
    .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n),
    .sram_bw_n(sram_a_bw_n)
  );

  sram_io u_io_b (
    .clk      (clk),
    .rst      (rst_io_b),
    .cmd_valid(pin_cmd_b.valid),
    .cmd_write(pin_cmd_b.write),
    .cmd_addr (pin_cmd_b.addr),
    .cmd_be   (pin_cmd_b.be),
    .cmd_wdata(pin_cmd_b.wdata),
    .pin_data (pin_b[31:0]),
    .pin_perr (pin_b[35:32]),
    .sram_clk (sram_b_clk),
    .sram_addr(sram_b_addr),
    .sram_dq  (sram_b_dq),
    .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n),
    .sram_bw_n(sram_b_bw_n)
  );

  // align write completions with the data launch
  logic [DONE_DELAY-1:0]  last_pipe;
  logic [CLEAR_DELAY-1:0] clear_pipe;

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) begin
      last_pipe  <= '0;
      clear_pipe <= '0;
      wr_done    <= 1'b0;
      init_done  <= 1'b0;
    end else begin
      last_pipe  <= {last_pipe[DONE_DELAY-2:0], cmd_last};
      clear_pipe <= {clear_pipe[CLEAR_DELAY-2:0], cmd_clear_end};
      wr_done    <= last_pipe[DONE_DELAY-1];
      if (clear_pipe[CLEAR_DELAY-1]) init_done <= 1'b1;
    end

  // align read tags with the captured data
  logic [READ_DELAY-1:0] read_pipe;
  logic [1:0]            port_pipe [READ_DELAY];

  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) read_pipe <= '0;
    else          read_pipe <= {read_pipe[READ_DELAY-2:0], cmd_valid && !cmd_write};

  always_ff @(posedge clk) begin
    port_pipe[0] <= cmd_port;
    for (int i = 1; i < READ_DELAY; i++) port_pipe[i] <= port_pipe[i-1];
  end

  // return words with their parity flags
  always_ff @(posedge clk or posedge rst_core)
    if (rst_core) ret_valid <= 1'b0;
    else          ret_valid <= read_pipe[READ_DELAY-1];

  always_ff @(posedge clk) begin
    ret_port <= port_pipe[READ_DELAY-1];
    ret_data <= {back_b[31:0], back_a[31:0]};
    ret_perr <= {back_b[35:32], back_a[35:32]};
  end

endmodule
