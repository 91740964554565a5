// Register gateway and statistics

module reg_gateway
  import readout_pkg::*;
#(
  parameter int COUNTERS = 65,
  parameter logic [31:0] VERSION = 32'h0001_0000,
  parameter int ST_READ_LATENCY = 0,
  parameter int SET_READ_LATENCY = 0
) (
  input  logic               clk,
  input  logic               rst,

  // commands from the parsers
  input  logic [PORTS-1:0]   gw_req_valid,
  output logic [PORTS-1:0]   gw_req_ready,
  input  logic [63:0]        gw_req [PORTS],
  output logic [PORTS-1:0]   gw_rsp_valid,
  output logic [63:0]        gw_rsp [PORTS],

  // settings bus to the per-port settings (port_settings)
  output logic               set_we,
  output logic               set_tcp,
  output logic [5:0]         set_addr,
  output logic [31:0]        set_data,
  input  logic [31:0]        set_rdata [PORTS],
  output logic [15:0]        silence_us,
  output logic [15:0]        probe_us,
  output logic [15:0]        outage_us,

  // engine commands, supervisor events first
  input  logic [PORTS-1:0]   sup_valid,
  output logic [PORTS-1:0]   sup_ready,
  input  engine_cmd_t        sup_cmd [PORTS],
  output logic [PORTS-1:0]   cmd_valid,
  input  logic [PORTS-1:0]   cmd_ready,
  output engine_cmd_t        cmd [PORTS],
  input  logic [PORTS-1:0]   engine_ready,

  // stream table
  output logic               st_we,
  output logic [7:0]         st_addr,
  output logic [8:0]         st_wdata,
  input  logic [8:0]         st_rdata,
  input  logic               st_ready,

  // status and control
  input  logic [31:0]        status,
  output logic               engine_rst_req,
  output logic [PORTS-1:0]   rx_rst_req,
  output logic               phy_rst,
  output logic               mdc,
  output logic               mdio_out,
  output logic               mdio_oe,
  input  logic               mdio_in,

  // statistics
  input  logic [COUNTERS-1:0] cnt_pulse,
  input  logic [4:0]         parity_conn,
  input  logic [31:0]        parity_seq
);

  localparam logic [31:0] BOARD_ID = 32'h5244_5031;

  typedef enum logic [2:0] {
    ITEM_ENABLE   = 3'd0,
    ITEM_COALESCE = 3'd1,
    ITEM_RTO_MIN  = 3'd2,
    ITEM_RTO_MAX  = 3'd3,
    ITEM_HOLDOFF  = 3'd4
  } item_t;

  localparam int ITEMS = 5;

  // configuration registers
  logic [31:0] control;
  logic [2:0]  mdio_reg;
  logic [15:0] coalesce_us, rto_min_us, rto_max_us, holdoff_us;
  logic [7:0]  enable_mask [PORTS];

  assign engine_rst_req = control[0];
  assign rx_rst_req     = control[7:4];
  assign phy_rst        = control[8];
  assign mdc            = mdio_reg[0];
  assign mdio_out       = mdio_reg[1];
  assign mdio_oe        = mdio_reg[2];

  // Local resets
  // The unit's reset reaches about a thousand flops, so each group takes
  // its own registered copy.
  logic rst_control, rst_config, rst_request, rst_command;

  reset_copy u_rst_control (.clk(clk), .rst_in(rst), .rst_out(rst_control));
  reset_copy u_rst_config (.clk(clk), .rst_in(rst), .rst_out(rst_config));
  reset_copy u_rst_request (.clk(clk), .rst_in(rst), .rst_out(rst_request));
  reset_copy u_rst_command (.clk(clk), .rst_in(rst), .rst_out(rst_command));

  // Inputs from other units
  // Every input is registered before any logic, so that the unit can sit
  // in its own region of the device.
  logic [31:0]      status_q, parity_seq_q;
  logic [4:0]       parity_conn_q;
  logic             mdio_in_q;
  logic [8:0]       st_rdata_q;
  logic [31:0]      set_rdata_q [PORTS];
  logic             st_ready_q;
  logic [PORTS-1:0] engine_ready_q, cmd_ready_q;

  always_ff @(posedge clk) begin
    status_q      <= status;
    parity_conn_q <= parity_conn;
    parity_seq_q  <= parity_seq;
    mdio_in_q     <= mdio_in;
    st_rdata_q    <= st_rdata;
    set_rdata_q   <= set_rdata;
  end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      st_ready_q     <= 1'b0;
      engine_ready_q <= '0;
      cmd_ready_q    <= '0;
    end else begin
      st_ready_q     <= st_ready;
      engine_ready_q <= engine_ready;
      cmd_ready_q    <= cmd_ready;
    end

  // Take each parser's command into a register of one entry. A parser
  // holds one command at a time, so the stage needs no second entry, and
  // gw_req_ready comes from a flop.
  logic [PORTS-1:0] req_valid, req_take, req_accept, req_held;
  logic [63:0]      req_word [PORTS];

  assign req_accept = gw_req_valid & gw_req_ready;
  assign req_held   = req_accept | (req_valid & ~req_take);

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      req_valid    <= '0;
      gw_req_ready <= '0;
    end else begin
      req_valid    <= req_held;
      gw_req_ready <= ~req_held;
    end

  // The register loads whenever it is empty, enabled by two kept copies
  // of gw_req_ready, each for half of the word.
  for (genvar p = 0; p < PORTS; p++) begin : g_request
    logic [1:0] open_copy;

    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *) always_ff @(posedge clk or posedge rst_request)
        if (rst_request) open_copy[half] <= 1'b0;
        else             open_copy[half] <= !req_held[p];

      always_ff @(posedge clk)
        if (open_copy[half]) req_word[p][32*half +: 32] <= gw_req[p][32*half +: 32];
    end
  end

  // command decode
  typedef enum logic [2:0] {IDLE, PICK, DECODE, WAIT, ANSWER} gw_state_t;
  typedef enum logic [2:0] {FROM_BASE, FROM_PARITY, FROM_TABLE, FROM_PORT, FROM_COUNTER} source_t;

  // Reads wait in WAIT for their source. The stream table answers two
  // cycles after st_addr and the port settings three cycles after the
  // request, each plus the input register and the stages that the top
  // level adds between the regions.
  localparam int TABLE_WAIT   = 3 + ST_READ_LATENCY;
  localparam int PORT_WAIT    = 5 + SET_READ_LATENCY;
  localparam int COUNTER_WAIT = 2;

  gw_state_t   state, state_next;
  source_t     source;
  logic [7:0]  wait_left;
  logic        wait_done;
  logic [1:0]  channel, next_channel;
  logic        found;
  logic [63:0] request;
  // bit 7 of a request is replaced by the error flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  req_ctl;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] req_addr;
  logic [31:0] req_data;
  logic        req_read;
  logic        addr_ok, addr_writable;

  assign req_ctl  = request[63:56];
  assign req_addr = request[55:32];
  assign req_data = request[31:0];
  assign req_read = req_ctl[0];

  // pick the next channel after the last one served
  always_comb begin
    found = 1'b0;
    next_channel = channel;
    for (int step = 1; step <= PORTS; step++) begin
      logic [1:0] candidate;
      candidate = channel + 2'(step);
      if (!found && req_valid[candidate]) begin
        found = 1'b1;
        next_channel = candidate;
      end
    end
  end

  logic        is_counter_q, is_parity, parity_sel_q;
  logic [31:0] base_q, parity_q;
  logic [1:0]  port_sel_q;

  // Registered copies of "the state is PICK", "the state is DECODE" and
  // the channel, so that the request registers and the base read take
  // their enables and selects from flops of small fanout.
  logic [3:0]      pick_copy;
  logic [1:0]      decode_copy;
  logic [3:0][1:0] request_channel;

  for (genvar k = 0; k < 4; k++) begin : g_pick_copy
    (* keep *) always_ff @(posedge clk or posedge rst_request)
      if (rst_request) pick_copy[k] <= 1'b0;
      else             pick_copy[k] <= state_next == PICK;
  end

  for (genvar k = 0; k < 2; k++) begin : g_decode_copy
    (* keep *) always_ff @(posedge clk or posedge rst_request)
      if (rst_request) decode_copy[k] <= 1'b0;
      else             decode_copy[k] <= state_next == DECODE;
  end

  for (genvar k = 0; k < 4; k++) begin : g_request_channel
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk or posedge rst_request)
        if (rst_request)                 request_channel[k][bit_index] <= 1'b0;
        else if (state == IDLE && found) request_channel[k][bit_index] <= next_channel[bit_index];
    end
  end

  // The base block reads from its own copies of the address, one for each
  // four bits of the read value, away from the copy that drives the settings
  // bus. Yosys merges an unkept flop into a kept one of the same input, so
  // every copy is kept, one block per bit.
  // bit 3 of the base copies is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][5:0] addr_base;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 8; lane++) begin : g_addr_base
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk)
        if (pick_copy[3]) addr_base[lane][bit_index] <= req_word[channel][32 + bit_index];
    end
  end

  // register read values by address block
  logic [31:0] low_words [5], time_words [7];
  logic [31:0] parity_value;

  assign low_words  = '{BOARD_ID, VERSION, status_q, control, {23'h0, mdio_in_q, 5'h0, mdio_reg}};
  assign time_words = '{{16'h0, coalesce_us}, {16'h0, rto_min_us}, {16'h0, rto_max_us}, {16'h0, holdoff_us},
                        {16'h0, silence_us}, {16'h0, probe_us}, {16'h0, outage_us}};

  // The address check takes two cycles: the block flags are registered a
  // cycle after the request, and the check a cycle after them, which is
  // before ANSWER on every path through the states.
  logic blk_base_q, blk_port_q, blk_tcp_q, blk_table_q, blk_counter_q, counter_addr_ok_q;

  always_ff @(posedge clk) begin
    blk_base_q        <= (req_addr[23:8] == 16'h0000);
    blk_port_q        <= (req_addr[23:8] == 16'h0001);
    blk_tcp_q         <= (req_addr[23:8] == 16'h0002);
    blk_table_q       <= (req_addr[23:8] == 16'h0010);
    blk_counter_q     <= (req_addr[23:8] == 16'h0020);
    counter_addr_ok_q <= (req_addr[7:0] < 8'(COUNTERS + 2));
  end

  // Read each four bits of the base block with their own copy of the
  // address. Addresses past the last word of a group read its last word.
  for (genvar lane = 0; lane < 8; lane++) begin : g_base_lane
    logic [2:0] low_pick, time_pick;
    logic [3:0] enable_bits;

    assign low_pick    = (addr_base[lane][2:0] > 3'd4) ? 3'd4 : addr_base[lane][2:0];
    assign time_pick   = (addr_base[lane][2:0] > 3'd6) ? 3'd6 : addr_base[lane][2:0];
    assign enable_bits = (lane < 2) ? enable_mask[addr_base[lane][1:0]][4*(lane % 2) +: 4] : 4'h0;

    always_ff @(posedge clk)
      if (decode_copy[0])
        base_q[4*lane +: 4] <= addr_base[lane][5] ? enable_bits :
                               addr_base[lane][4] ? time_words[time_pick][4*lane +: 4] :
                                                    low_words[low_pick][4*lane +: 4];
  end

  always_comb begin
    addr_ok       = 1'b1;
    addr_writable = 1'b0;

    parity_value = parity_sel_q ? {27'h0, parity_conn_q} : parity_seq_q;

    // which addresses exist and which take writes, from the block flags
    // registered a cycle after the request
    if (blk_base_q) begin
      casez (req_addr[7:0])
        8'h00, 8'h01, 8'h02: ;
        8'h03, 8'h04, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: addr_writable = 1'b1;
        8'h2?: begin
          addr_ok = (req_addr[3:2] == 2'b00);
          addr_writable = addr_ok;
        end
        default: addr_ok = 1'b0;
      endcase
    end else if (blk_port_q) begin
      addr_ok = (req_addr[7:6] == 2'b00) && (req_addr[3:0] < 4'd6);
      addr_writable = addr_ok && (req_addr[3:0] < 4'd4);
    end else if (blk_tcp_q) begin
      addr_ok = (req_addr[7:6] == 2'b00);
      addr_writable = addr_ok;
    end else if (blk_table_q) begin
      addr_writable = 1'b1;
    end else if (blk_counter_q) begin
      addr_ok = counter_addr_ok_q;
    end else begin
      addr_ok = 1'b0;
    end
  end

  // one command at a time
  logic        is_table, is_counter;
  logic [31:0] read_data_q, read_value;
  logic        addr_ok_q, addr_writable_q;
  logic        counter_read;
  logic [31:0] counter_value;

  // Each channel's request is classified in the cycle after it arrives,
  // which is IDLE at the latest, so the flags are ready in PICK.
  logic [PORTS-1:0] table_req, counter_req, parity_req, base_req, port_req, tcp_req;
  logic             is_table_q, is_base_q, is_port_q, is_tcp_q;

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      table_req[p]   <= (req_word[p][55:40] == 16'h0010);
      counter_req[p] <= (req_word[p][55:40] == 16'h0020) && (req_word[p][39:32] < 8'(COUNTERS));
      parity_req[p]  <= (req_word[p][39:32] == 8'(COUNTERS));
      base_req[p]    <= (req_word[p][55:40] == 16'h0000);
      port_req[p]    <= (req_word[p][55:40] == 16'h0001) || (req_word[p][55:40] == 16'h0002);
      tcp_req[p]     <= (req_word[p][55:40] == 16'h0002);
    end

  assign is_table   = table_req[channel];
  assign is_counter = counter_req[channel];
  assign is_parity  = parity_req[channel];

  // take the request in PICK
  always_comb begin
    req_take = '0;
    if (state == PICK && (st_ready_q || !is_table)) req_take[channel] = 1'b1;
  end

  always_comb
    case (source)
      FROM_BASE:    read_value = base_q;
      FROM_PARITY:  read_value = parity_q;
      FROM_TABLE:   read_value = {23'h0, st_rdata_q};
      FROM_PORT:    read_value = set_rdata_q[port_sel_q];
      default:      read_value = counter_value;
    endcase

  // datapath registers, no reset
  // The block of the request is known from the channel's classification,
  // so DECODE and ANSWER compare no address bits.
  always_ff @(posedge clk) begin
    addr_ok_q       <= addr_ok;
    addr_writable_q <= addr_writable;
    if (pick_copy[0]) begin
      request[15:0]  <= req_word[request_channel[0]][15:0];
      request[31:16] <= req_word[request_channel[1]][31:16];
    end
    if (pick_copy[1]) begin
      request[47:32] <= req_word[request_channel[2]][47:32];
      request[63:48] <= req_word[request_channel[3]][63:48];
    end
    if (pick_copy[2]) begin
      st_addr      <= req_word[channel][39:32];
      parity_sel_q <= is_parity;
      is_table_q   <= table_req[channel];
      is_base_q    <= base_req[channel];
      is_port_q    <= port_req[channel];
      is_tcp_q     <= tcp_req[channel];
    end
    if (decode_copy[1]) begin
      parity_q   <= parity_value;
      port_sel_q <= is_tcp_q ? req_addr[4:3] : req_addr[5:4];
    end
    if (state == WAIT && wait_done) read_data_q <= read_value;
    if (state == ANSWER) st_wdata <= req_data[8:0];
  end

  // Answer registers load on a registered copy of "the next state is
  // ANSWER" for their channel, two copies for each, one per half.
  logic [63:0] answer;

  assign answer = {!addr_ok_q || (!req_read && !addr_writable_q), req_ctl[6:0],
                   req_addr, req_read ? read_data_q : req_data};

  for (genvar p = 0; p < PORTS; p++) begin : g_answer
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic answer_copy;

      (* keep *) always_ff @(posedge clk or posedge rst_request)
        if (rst_request) answer_copy <= 1'b0;
        else             answer_copy <= state == WAIT && wait_done && channel == 2'(p);

      always_ff @(posedge clk)
        if (answer_copy) gw_rsp[p][32*half +: 32] <= answer[32*half +: 32];
    end
  end

  // next state, for the registered copies above
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (found) state_next = PICK;
      PICK:    if (st_ready_q || !is_table) state_next = DECODE;
      DECODE:  state_next = WAIT;
      WAIT:    if (wait_done) state_next = ANSWER;
      ANSWER:  state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      state        <= IDLE;
      source       <= FROM_BASE;
      wait_left    <= '0;
      wait_done    <= 1'b0;
      channel      <= '0;
      gw_rsp_valid <= '0;
      counter_read <= 1'b0;
      is_counter_q <= 1'b0;
      st_we        <= 1'b0;
    end else begin
      gw_rsp_valid <= '0;
      st_we        <= 1'b0;
      // a counter read borrows the RAM read port in DECODE, from a flop
      counter_read <= 1'b0;
      case (state)
        // The round-robin choice is registered before the request is
        // taken, so that the choice and the 64-bit request multiplexer are
        // not in one cycle.
        IDLE:
          if (found) begin
            channel <= next_channel;
            state   <= PICK;
          end
        // Stream-table commands wait for the router's table sweep after
        // reset, which owns the table's write port until st_ready.
        PICK:
          if (st_ready_q || !is_table) begin
            is_counter_q <= is_counter;
            counter_read <= is_counter;
            state        <= DECODE;
          end
        DECODE: begin
          if (is_table_q) begin
            source    <= FROM_TABLE;
            wait_left <= 8'(TABLE_WAIT - 1);
            wait_done <= TABLE_WAIT == 1;
          end else if (is_counter_q) begin
            source    <= FROM_COUNTER;
            wait_left <= 8'(COUNTER_WAIT - 1);
            wait_done <= 1'b0;
          end else if (is_port_q) begin
            source    <= FROM_PORT;
            wait_left <= 8'(PORT_WAIT - 1);
            wait_done <= 1'b0;
          end else begin
            source    <= is_base_q ? FROM_BASE : FROM_PARITY;
            wait_left <= '0;
            wait_done <= 1'b1;
          end
          state <= WAIT;
        end
        WAIT: begin
          wait_left <= wait_left - 8'd1;
          wait_done <= wait_left == 8'd1;
          if (wait_done) state <= ANSWER;
        end
        ANSWER: begin
          gw_rsp_valid[channel] <= 1'b1;
          st_we <= !req_read && addr_writable_q && is_table_q;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end

  // Register writes take effect one cycle after the answer, from
  // registered address and data. The per-port settings take theirs over
  // the settings bus, which carries the same registered address and data;
  // they land one cycle later still.
  logic        write_now, write_q;
  logic [31:0] write_data;
  assign write_now = (state == ANSWER) && !req_read && addr_writable_q;

  always_ff @(posedge clk) begin
    write_data <= req_data;
    set_tcp    <= req_addr[9];
    set_addr   <= req_addr[5:0];
    set_data   <= req_data;
  end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      write_q <= 1'b0;
      set_we  <= 1'b0;
    end else begin
      write_q <= write_now;
      set_we  <= write_now && is_port_q;
    end

  // Decode the written register from the held request every cycle, so
  // that the decode is registered before write_q. Every target lies in
  // the base block, whose flag is itself registered from the request, so
  // only the low byte is compared here. The flag follows a new request by
  // a cycle, and WAIT always separates the request from write_q.
  localparam int TARGETS = 13;
  localparam logic [7:0] TARGET_ADDR [TARGETS] = '{8'h03, 8'h04, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14,
                                                   8'h15, 8'h16, 8'h20, 8'h21, 8'h22, 8'h23};
  logic [TARGETS-1:0] target;

  always_ff @(posedge clk)
    for (int k = 0; k < TARGETS; k++) target[k] <= blk_base_q && req_addr[7:0] == TARGET_ADDR[k];

  always_ff @(posedge clk or posedge rst_config)
    if (rst_config) begin
      control     <= 32'h0;
      mdio_reg    <= 3'b000;
      coalesce_us <= 16'd100;
      rto_min_us  <= 16'd200;
      rto_max_us  <= 16'd1000;
      holdoff_us  <= 16'd1000;
      silence_us  <= 16'd200;
      probe_us    <= 16'd100;
      outage_us   <= 16'd1000;
      for (int p = 0; p < PORTS; p++) enable_mask[p] <= 8'hFF;
    end else if (write_q) begin
      if (target[0]) control <= write_data;
      if (target[1]) mdio_reg <= write_data[2:0];
      if (target[2]) coalesce_us <= write_data[15:0];
      if (target[3]) rto_min_us <= write_data[15:0];
      if (target[4]) rto_max_us <= write_data[15:0];
      if (target[5]) holdoff_us <= write_data[15:0];
      if (target[6]) silence_us <= write_data[15:0];
      if (target[7]) probe_us <= write_data[15:0];
      if (target[8]) outage_us <= write_data[15:0];
      for (int p = 0; p < PORTS; p++)
        if (target[9 + p]) enable_mask[p] <= write_data[7:0];
    end

  // Engine command channels
  // Supervisor commands enter and engine commands leave through registered
  // stages. A setting is offered only while the engine took commands in
  // the cycle before, so that a supervisor command never queues behind a
  // setting held here by a stalled engine.
  logic [ITEMS-1:0]  dirty [PORTS];
  logic [PORTS-1:0]  engine_ready_last, sup_held, sup_take, issue_valid, issue_ready, setting_taken;
  engine_cmd_t       sup_word [PORTS];
  engine_cmd_t       issue [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_command
    skid_buffer #(.WIDTH($bits(engine_cmd_t))) u_supervisor (
      .clk(clk), .rst(rst_command),
      .in_valid(sup_valid[p]), .in_ready(sup_ready[p]), .in_data(sup_cmd[p]),
      .out_valid(sup_held[p]), .out_ready(sup_take[p]), .out_data(sup_word[p])
    );

    skid_buffer #(.WIDTH($bits(engine_cmd_t))) u_engine (
      .clk(clk), .rst(rst_command),
      .in_valid(issue_valid[p]), .in_ready(issue_ready[p]), .in_data(issue[p]),
      .out_valid(cmd_valid[p]), .out_ready(cmd_ready[p]), .out_data(cmd[p])
    );
  end

  // Choose the setting to offer into a register. It is offered only when
  // neither the dirty flags nor the settings changed in the cycle before,
  // so that the register holds what the flags choose now. Each change
  // thus costs one cycle, and settings are rare.
  engine_cmd_t      setting [PORTS];
  logic [PORTS-1:0] setting_fresh;

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      setting[p].conn <= 3'd0;
      if (dirty[p][ITEM_ENABLE]) begin
        setting[p].code  <= CMD_ENABLE;
        setting[p].value <= {24'h0, enable_mask[p]};
      end else if (dirty[p][ITEM_COALESCE]) begin
        setting[p].code  <= CMD_COALESCE;
        setting[p].value <= {16'h0, coalesce_us};
      end else if (dirty[p][ITEM_RTO_MIN]) begin
        setting[p].code  <= CMD_RTO_MIN;
        setting[p].value <= {16'h0, rto_min_us};
      end else if (dirty[p][ITEM_RTO_MAX]) begin
        setting[p].code  <= CMD_RTO_MAX;
        setting[p].value <= {16'h0, rto_max_us};
      end else begin
        setting[p].code  <= CMD_HOLDOFF;
        setting[p].value <= {16'h0, holdoff_us};
      end
    end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) setting_fresh <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        setting_fresh[p] <= !write_q && !setting_taken[p] && !(engine_ready_q[p] && !engine_ready_last[p]);

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      issue_valid[p]   = sup_held[p] || (cmd_ready_q[p] && setting_fresh[p] && dirty[p] != '0);
      sup_take[p]      = sup_held[p] && issue_ready[p];
      setting_taken[p] = !sup_held[p] && issue_valid[p] && issue_ready[p];
      issue[p]         = sup_held[p] ? sup_word[p] : setting[p];
    end

  // resend every setting after an engine reset
  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      engine_ready_last <= '0;
      for (int p = 0; p < PORTS; p++) dirty[p] <= '0;
    end else begin
      engine_ready_last <= engine_ready_q;
      for (int p = 0; p < PORTS; p++) begin
        if (engine_ready_q[p] && !engine_ready_last[p]) dirty[p] <= '1;
        else if (setting_taken[p]) dirty[p][setting[p].code[2:0]] <= 1'b0;
        if (write_q) begin
          if (target[2]) dirty[p][ITEM_COALESCE] <= 1'b1;
          if (target[3]) dirty[p][ITEM_RTO_MIN] <= 1'b1;
          if (target[4]) dirty[p][ITEM_RTO_MAX] <= 1'b1;
          if (target[5]) dirty[p][ITEM_HOLDOFF] <= 1'b1;
          if (target[9 + p]) dirty[p][ITEM_ENABLE] <= 1'b1;
        end
      end
    end

  // Counters live in one block RAM. Each counter has a small pending count
  // of pulses, which a sweep adds into its RAM word once every COUNTERS
  // cycles, so that no 32-bit adder or wide read multiplexer is needed.
  localparam int GROUPS = (COUNTERS + 7) / 8;
  logic [6:0]          sweep, sweep_d1, sweep_d2;
  logic                sweep_go, sweep_go_d1, sweep_go_d2;
  // the pending count of the swept counter is taken in two steps: one of
  // eight within each group of eight counters, then the group
  logic [6:0]          taken_group [GROUPS];
  logic [6:0]          taken_d2;
  logic                clearing, clearing_d1, clearing_d2;
  logic [31:0]         ram_value;
  logic                ram_write;
  logic [31:0]         ram_write_data;
  logic [6:0]          ram_write_addr;

  // a register read of a counter borrows the RAM read port for one cycle
  logic counter_read_next;

  assign sweep_go          = !counter_read;
  assign counter_read_next = state == PICK && (st_ready_q || !is_table) && is_counter;

  // The sweep position is also kept one-hot, one flop per counter, so
  // that no counter compares the sweep count. The token moves with the
  // count, and each group of eight takes its own copy of the counter-read
  // flag that holds both.
  logic [COUNTERS-1:0] token;

  // Each group of eight counters has its own reset copy, and takes its
  // pulses a cycle after they arrive.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SIZE = (COUNTERS - 8 * g < 8) ? COUNTERS - 8 * g : 8;

    logic            rst_group, read_copy;
    logic [SIZE-1:0] pulse_q, group_token;
    logic [6:0]      pending [SIZE];

    reset_copy u_rst_group (.clk(clk), .rst_in(rst), .rst_out(rst_group));

    (* keep *) always_ff @(posedge clk or posedge rst_group)
      if (rst_group) read_copy <= 1'b0;
      else           read_copy <= counter_read_next;

    always_ff @(posedge clk or posedge rst_group)
      if (rst_group)
        for (int k = 0; k < SIZE; k++) group_token[k] <= (8 * g + k == 0);
      else if (!read_copy)
        for (int k = 0; k < SIZE; k++) group_token[k] <= token[(8 * g + k + COUNTERS - 1) % COUNTERS];

    assign token[8 * g +: SIZE] = group_token;

    always_ff @(posedge clk or posedge rst_group)
      if (rst_group) begin
        pulse_q <= '0;
        for (int k = 0; k < SIZE; k++) pending[k] <= '0;
      end else begin
        pulse_q <= cnt_pulse[8 * g +: SIZE];
        for (int k = 0; k < SIZE; k++)
          if (!read_copy && token[8 * g + k]) pending[k] <= 7'(pulse_q[k]);
          else                                pending[k] <= pending[k] + 7'(pulse_q[k]);
      end

    // Only the group that holds the token is read out, so the others may
    // return zero.
    logic [6:0] taken_next;

    always_comb begin
      taken_next = '0;
      for (int k = 0; k < SIZE; k++) taken_next = taken_next | ({7{token[8 * g + k]}} & pending[k]);
    end

    always_ff @(posedge clk) taken_group[g] <= taken_next;
  end

  always_ff @(posedge clk) begin
    taken_d2 <= taken_group[sweep_d1[6:3]];
    sweep_d1 <= sweep;
    sweep_d2 <= sweep_d1;
  end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) begin
      sweep       <= '0;
      clearing    <= 1'b1;
      sweep_go_d1 <= 1'b0;
      sweep_go_d2 <= 1'b0;
      clearing_d1 <= 1'b0;
      clearing_d2 <= 1'b0;
    end else begin
      sweep_go_d1 <= sweep_go;
      sweep_go_d2 <= sweep_go_d1;
      clearing_d1 <= clearing;
      clearing_d2 <= clearing_d1;
      if (sweep_go) begin
        if (32'(sweep) == COUNTERS - 1) begin
          sweep    <= '0;
          clearing <= 1'b0;
        end else begin
          sweep <= sweep + 1'b1;
        end
      end
    end

  // add the taken pulses two cycles after the read
  always_ff @(posedge clk) begin
    ram_write_addr <= sweep_d2;
    ram_write_data <= (clearing_d2 ? 32'h0 : ram_value) + 32'(taken_d2);
  end

  always_ff @(posedge clk or posedge rst_control)
    if (rst_control) ram_write <= 1'b0;
    else             ram_write <= sweep_go_d2;

  ebr_sdp #(.WIDTH(32), .ADDR_BITS(7)) u_counters (
    .wr_clk(clk), .wr_en(ram_write), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(counter_read ? req_addr[6:0] : sweep), .rd_data(ram_value)
  );

  assign counter_value = ram_value;

endmodule
