// Register gateway and statistics

module reg_gateway
  import readout_pkg::*;
#(
  parameter int COUNTERS = 65,
  parameter logic [31:0] VERSION = 32'h0001_0000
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

  // command decode
  typedef enum logic [3:0] {IDLE, PICK, DECODE, SELECT, TABLE_WAIT1, TABLE_WAIT2, RAM_WAIT1, RAM_WAIT2,
                            PORT_WAIT1, PORT_WAIT2, PORT_WAIT3, ANSWER} gw_state_t;

  gw_state_t   state;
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
      if (!found && gw_req_valid[candidate]) begin
        found = 1'b1;
        next_channel = candidate;
      end
    end
  end

  logic        is_counter_q;
  logic [31:0] base_q, parity_q;
  logic [2:0]  block_q;
  logic [1:0]  port_sel_q;

  // The base block reads from its own copy of the address, away from the
  // copy that drives the settings bus.
  // bit 3 of the base copy is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [5:0] addr_base;
  /* verilator lint_on UNUSEDSIGNAL */

  // register read values by address block
  logic [31:0] base_low, base_time, base_enable, parity_value;
  logic [2:0]  block;

  // The status word comes from units across the device, so it is read
  // from a copy taken every cycle next to the read multiplexer.
  logic [31:0] status_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) status_q <= '0;
    else     status_q <= status;

  // The address check takes two cycles: the block flags are registered a
  // cycle after the request, and the check a cycle after them, which is
  // before ANSWER on every path through the states.
  logic blk_base_q, blk_port_q, blk_tcp_q, blk_table_q, blk_counter_q, counter_addr_ok_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      blk_base_q        <= 1'b0;
      blk_port_q        <= 1'b0;
      blk_tcp_q         <= 1'b0;
      blk_table_q       <= 1'b0;
      blk_counter_q     <= 1'b0;
      counter_addr_ok_q <= 1'b0;
    end else begin
      blk_base_q        <= (req_addr[23:8] == 16'h0000);
      blk_port_q        <= (req_addr[23:8] == 16'h0001);
      blk_tcp_q         <= (req_addr[23:8] == 16'h0002);
      blk_table_q       <= (req_addr[23:8] == 16'h0010);
      blk_counter_q     <= (req_addr[23:8] == 16'h0020);
      counter_addr_ok_q <= (req_addr[7:0] < 8'(COUNTERS + 2));
    end

  always_comb begin
    addr_ok       = 1'b1;
    addr_writable = 1'b0;
    case (addr_base[2:0])
      3'h0: base_low = BOARD_ID;
      3'h1: base_low = VERSION;
      3'h2: base_low = status_q;
      3'h3: base_low = control;
      default: base_low = {23'h0, mdio_in, 5'h0, mdio_reg};
    endcase
    case (addr_base[2:0])
      3'h0: base_time = {16'h0, coalesce_us};
      3'h1: base_time = {16'h0, rto_min_us};
      3'h2: base_time = {16'h0, rto_max_us};
      3'h3: base_time = {16'h0, holdoff_us};
      3'h4: base_time = {16'h0, silence_us};
      3'h5: base_time = {16'h0, probe_us};
      default: base_time = {16'h0, outage_us};
    endcase
    base_enable = {24'h0, enable_mask[addr_base[1:0]]};

    parity_value = (req_addr[7:0] == 8'(COUNTERS)) ? {27'h0, parity_conn} : parity_seq;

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

    case (req_addr[23:8])
      16'h0000: block = 3'd0;
      16'h0001: block = 3'd1;
      16'h0002: block = 3'd2;
      default:  block = 3'd3;
    endcase
  end

  // one command at a time
  logic        is_table, is_counter;
  logic [31:0] read_data_q;
  logic        addr_ok_q, addr_writable_q;
  logic        counter_read;
  logic [31:0] counter_value;


  // each channel's request is classified before the channel is chosen
  logic [PORTS-1:0] table_req, counter_req;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      table_req[p]   = (gw_req[p][55:40] == 16'h0010);
      counter_req[p] = (gw_req[p][55:40] == 16'h0020) && (gw_req[p][39:32] < 8'(COUNTERS));
    end

  assign is_table   = table_req[channel];
  assign is_counter = counter_req[channel];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      channel         <= '0;
      request         <= '0;
      gw_req_ready    <= '0;
      gw_rsp_valid    <= '0;
      counter_read    <= 1'b0;
      st_we           <= 1'b0;
      st_addr         <= '0;
      st_wdata        <= '0;
      read_data_q     <= '0;
      addr_ok_q       <= 1'b0;
      addr_writable_q <= 1'b0;
      is_counter_q    <= 1'b0;
      base_q          <= '0;
      parity_q        <= '0;
      block_q         <= '0;
      port_sel_q      <= '0;
      addr_base       <= '0;
      for (int p = 0; p < PORTS; p++) gw_rsp[p] <= '0;
    end else begin
      gw_req_ready <= '0;
      gw_rsp_valid <= '0;
      st_we        <= 1'b0;
      addr_ok_q       <= addr_ok;
      addr_writable_q <= addr_writable;
      // a counter read borrows the RAM read port in DECODE, from a flop
      counter_read <= 1'b0;
      case (state)
        // Stream-table commands wait for the router's table sweep after
        // reset, which owns the table's write port until st_ready.
        // The round-robin choice is registered before the request is
        // taken, so that the choice and the 64-bit request multiplexer are
        // not in one cycle.
        IDLE:
          if (found && !gw_req_ready[next_channel]) begin
            channel <= next_channel;
            state   <= PICK;
          end
        PICK:
          if (st_ready || !is_table) begin
            request <= gw_req[channel];
            gw_req_ready[channel] <= 1'b1;
            st_addr <= gw_req[channel][39:32];
            is_counter_q <= is_counter;
            counter_read <= is_counter;
            addr_base <= gw_req[channel][37:32];
            state   <= DECODE;
          end
        DECODE: begin
          // the base block in three parts, joined in SELECT
          base_q          <= addr_base[5] ? base_enable : addr_base[4] ? base_time : base_low;
          parity_q        <= parity_value;
          block_q         <= block;
          port_sel_q      <= (block == 3'd2) ? req_addr[4:3] : req_addr[5:4];
          state <= (req_addr[23:8] == 16'h0010) ? TABLE_WAIT1 : is_counter_q ? RAM_WAIT1 :
                   (block == 3'd1 || block == 3'd2) ? PORT_WAIT1 : SELECT;
        end
        SELECT: begin
          read_data_q <= (block_q == 3'd0) ? base_q : parity_q;
          state <= ANSWER;
        end
        // the settings bus carries the address from the cycle after
        // DECODE, and each port answers two cycles later
        PORT_WAIT1: state <= PORT_WAIT2;
        PORT_WAIT2: state <= PORT_WAIT3;
        PORT_WAIT3: begin
          read_data_q <= set_rdata[port_sel_q];
          state <= ANSWER;
        end
        TABLE_WAIT1: state <= TABLE_WAIT2;
        TABLE_WAIT2: begin
          read_data_q <= {23'h0, st_rdata};
          state <= ANSWER;
        end
        RAM_WAIT1: state <= RAM_WAIT2;
        RAM_WAIT2: begin
          read_data_q <= counter_value;
          state <= ANSWER;
        end
        ANSWER: begin
          gw_rsp_valid[channel] <= 1'b1;
          gw_rsp[channel] <= {!addr_ok_q || (!req_read && !addr_writable_q), req_ctl[6:0],
                              req_addr, req_read ? read_data_q : req_data};
          if (!req_read && addr_writable_q && req_addr[23:8] == 16'h0010) begin
            st_we    <= 1'b1;
            st_wdata <= req_data[8:0];
          end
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
  logic [23:0] write_addr;
  logic [31:0] write_data;
  assign write_now = (state == ANSWER) && !req_read && addr_writable_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_q    <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      set_we     <= 1'b0;
      set_tcp    <= 1'b0;
      set_addr   <= '0;
      set_data   <= '0;
    end else begin
      write_q    <= write_now;
      write_addr <= req_addr;
      write_data <= req_data;
      set_we     <= write_now && (req_addr[23:8] == 16'h0001 || req_addr[23:8] == 16'h0002);
      set_tcp    <= req_addr[9];
      set_addr   <= req_addr[5:0];
      set_data   <= req_data;
    end

  logic [ITEMS-1:0] dirty [PORTS];
  logic [PORTS-1:0] engine_ready_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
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
      casez (write_addr)
        24'h000003: control <= write_data;
        24'h000004: mdio_reg <= write_data[2:0];
        24'h000010: coalesce_us <= write_data[15:0];
        24'h000011: rto_min_us <= write_data[15:0];
        24'h000012: rto_max_us <= write_data[15:0];
        24'h000013: holdoff_us <= write_data[15:0];
        24'h000014: silence_us <= write_data[15:0];
        24'h000015: probe_us <= write_data[15:0];
        24'h000016: outage_us <= write_data[15:0];
        24'h00002?: enable_mask[write_addr[1:0]] <= write_data[7:0];
        default: ;
      endcase
    end

  // resend every setting after an engine reset
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      engine_ready_last <= '0;
      for (int p = 0; p < PORTS; p++) dirty[p] <= '0;
    end else begin
      engine_ready_last <= engine_ready;
      for (int p = 0; p < PORTS; p++) begin
        if (engine_ready[p] && !engine_ready_last[p]) dirty[p] <= '1;
        else if (cmd_valid[p] && cmd_ready[p] && !sup_valid[p]) dirty[p][cmd[p].code[2:0]] <= 1'b0;
        if (write_q) begin
          if (write_addr == 24'h000010) dirty[p][ITEM_COALESCE] <= 1'b1;
          if (write_addr == 24'h000011) dirty[p][ITEM_RTO_MIN] <= 1'b1;
          if (write_addr == 24'h000012) dirty[p][ITEM_RTO_MAX] <= 1'b1;
          if (write_addr == 24'h000013) dirty[p][ITEM_HOLDOFF] <= 1'b1;
          if (write_addr == 24'(32'h20 + p)) dirty[p][ITEM_ENABLE] <= 1'b1;
        end
      end
    end

  // engine command channels
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      sup_ready[p] = cmd_ready[p];
      cmd_valid[p] = sup_valid[p] || (dirty[p] != '0);
      cmd[p]       = sup_cmd[p];
      if (!sup_valid[p]) begin
        cmd[p].conn = 3'd0;
        if (dirty[p][ITEM_ENABLE]) begin
          cmd[p].code = CMD_ENABLE;
          cmd[p].value = {24'h0, enable_mask[p]};
        end else if (dirty[p][ITEM_COALESCE]) begin
          cmd[p].code = CMD_COALESCE;
          cmd[p].value = {16'h0, coalesce_us};
        end else if (dirty[p][ITEM_RTO_MIN]) begin
          cmd[p].code = CMD_RTO_MIN;
          cmd[p].value = {16'h0, rto_min_us};
        end else if (dirty[p][ITEM_RTO_MAX]) begin
          cmd[p].code = CMD_RTO_MAX;
          cmd[p].value = {16'h0, rto_max_us};
        end else begin
          cmd[p].code = CMD_HOLDOFF;
          cmd[p].value = {16'h0, holdoff_us};
        end
      end
    end

  // Counters live in one block RAM. Each counter has a small pending count
  // of pulses, which a sweep adds into its RAM word once every COUNTERS
  // cycles, so that no 32-bit adder or wide read multiplexer is needed.
  logic [COUNTERS-1:0] pulse_q;
  logic [6:0]          pending [COUNTERS];
  logic [6:0]          sweep, sweep_d1, sweep_d2;
  logic                sweep_go, sweep_go_d1, sweep_go_d2;
  // the pending count of the swept counter is taken in two steps: one of
  // eight within each group of eight counters, then the group
  localparam int GROUPS = (COUNTERS + 7) / 8;
  logic [6:0]          taken_group [GROUPS];
  logic [6:0]          taken_d2;
  logic                clearing, clearing_d1, clearing_d2;
  logic [31:0]         ram_value;
  logic                ram_write;
  logic [31:0]         ram_write_data;
  logic [6:0]          ram_write_addr;

  // take the pulses a cycle after they arrive
  always_ff @(posedge clk or posedge rst)
    if (rst) pulse_q <= '0;
    else     pulse_q <= cnt_pulse;

  // a register read of a counter borrows the RAM read port for one cycle
  assign sweep_go = !counter_read;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep       <= '0;
      clearing    <= 1'b1;
      sweep_d1    <= '0;
      sweep_d2    <= '0;
      sweep_go_d1 <= 1'b0;
      sweep_go_d2 <= 1'b0;
      clearing_d1 <= 1'b0;
      clearing_d2 <= 1'b0;
      for (int g = 0; g < GROUPS; g++) taken_group[g] <= '0;
      taken_d2    <= '0;
      for (int i = 0; i < COUNTERS; i++) pending[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        if (sweep_go && 32'(sweep) == i) pending[i] <= 7'(pulse_q[i]);
        else                             pending[i] <= pending[i] + 7'(pulse_q[i]);

      for (int g = 0; g < GROUPS; g++)
        taken_group[g] <= (8 * g + 32'(sweep[2:0]) < COUNTERS) ? pending[8 * g + 32'(sweep[2:0])] : '0;
      taken_d2    <= taken_group[sweep_d1[6:3]];
      sweep_d1    <= sweep;
      sweep_d2    <= sweep_d1;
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
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ram_write      <= 1'b0;
      ram_write_addr <= '0;
      ram_write_data <= '0;
    end else begin
      ram_write      <= sweep_go_d2;
      ram_write_addr <= sweep_d2;
      ram_write_data <= (clearing_d2 ? 32'h0 : ram_value) + 32'(taken_d2);
    end

  ebr_sdp #(.WIDTH(32), .ADDR_BITS(7)) u_counters (
    .wr_clk(clk), .wr_en(ram_write), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(counter_read ? req_addr[6:0] : sweep), .rd_data(ram_value)
  );

  assign counter_value = ram_value;

endmodule
