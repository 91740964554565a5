// Register gateway testbench
`timescale 1ns/1ps

module tb_gateway #(
  parameter int ST_STAGES = 0,
  parameter int SET_STAGES = 0
);
  import readout_pkg::*;

  localparam int COUNTERS = 65;
  localparam int MAX_SHOWN = 12;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // unit ports
  logic [PORTS-1:0]    gw_req_valid = '0;
  logic [PORTS-1:0]    gw_req_ready;
  logic [63:0]         gw_req [PORTS];
  logic [PORTS-1:0]    gw_rsp_valid;
  logic [63:0]         gw_rsp [PORTS];
  port_cfg_t           port_cfg [PORTS];
  logic [47:0]         host_mac [PORTS];
  logic [15:0]         local_port [CONNS];
  logic [15:0]         host_port [CONNS];
  logic [15:0]         silence_us, probe_us, outage_us;
  logic [PORTS-1:0]    sup_valid = '0;
  logic [PORTS-1:0]    sup_ready;
  engine_cmd_t         sup_cmd [PORTS];
  logic [PORTS-1:0]    cmd_valid;
  logic [PORTS-1:0]    cmd_ready = '1;
  engine_cmd_t         cmd [PORTS];
  logic [PORTS-1:0]    engine_ready = '0;
  logic                st_we;
  logic [7:0]          st_addr;
  logic [8:0]          st_wdata;
  logic [8:0]          st_rdata;
  logic                st_ready = 1'b1;
  logic [31:0]         status = '0;
  logic                engine_rst_req;
  logic [PORTS-1:0]    rx_rst_req;
  logic                phy_rst, mdc, mdio_out, mdio_oe;
  logic                mdio_in = 1'b0;
  logic [COUNTERS-1:0] cnt_pulse = '0;
  logic [4:0]          parity_conn = '0;
  logic [31:0]         parity_seq = '0;

  logic                set_we, set_tcp;
  logic [5:0]          set_addr;
  logic [31:0]         set_data;
  logic [31:0]         set_rdata [PORTS];

  reg_gateway #(
    .COUNTERS(COUNTERS),
    .ST_READ_LATENCY(2 * ST_STAGES),
    .SET_READ_LATENCY(2 * SET_STAGES)
  ) dut (.*);

  // Register stages between the regions, each way, as the top level can
  // add them: SET_STAGES on the settings bus, ST_STAGES on the stream table.
  logic [39:0]  set_near, set_far;
  logic [127:0] rdata_near, rdata_far;
  logic [17:0]  st_near, st_far;
  logic [8:0]   st_rdata_far;
  logic [39:0]  set_line [SET_STAGES + 1];
  logic [127:0] rdata_line [SET_STAGES + 1];
  logic [17:0]  st_line [ST_STAGES + 1];
  logic [8:0]   st_rdata_line [ST_STAGES + 1];
  logic         set_we_far, set_tcp_far;
  logic [5:0]   set_addr_far;
  logic [31:0]  set_data_far;
  logic [31:0]  set_rdata_far [PORTS];
  logic         st_we_far;
  logic [7:0]   st_addr_far;
  logic [8:0]   st_wdata_far;

  assign set_near   = {set_we, set_tcp, set_addr, set_data};
  assign rdata_near = {set_rdata_far[3], set_rdata_far[2], set_rdata_far[1], set_rdata_far[0]};
  assign st_near    = {st_we, st_addr, st_wdata};

  always @(posedge clk) begin
    for (int k = SET_STAGES; k >= 1; k--) begin
      set_line[k]   <= k == 1 ? set_near : set_line[k - 1];
      rdata_line[k] <= k == 1 ? rdata_near : rdata_line[k - 1];
    end
    for (int k = ST_STAGES; k >= 1; k--) begin
      st_line[k]       <= k == 1 ? st_near : st_line[k - 1];
      st_rdata_line[k] <= k == 1 ? st_rdata_far : st_rdata_line[k - 1];
    end
  end

  assign set_far  = SET_STAGES == 0 ? set_near : set_line[SET_STAGES];
  assign rdata_far = SET_STAGES == 0 ? rdata_near : rdata_line[SET_STAGES];
  assign st_far   = ST_STAGES == 0 ? st_near : st_line[ST_STAGES];
  assign st_rdata = ST_STAGES == 0 ? st_rdata_far : st_rdata_line[ST_STAGES];

  assign {set_we_far, set_tcp_far, set_addr_far, set_data_far} = set_far;
  assign {set_rdata[3], set_rdata[2], set_rdata[1], set_rdata[0]} = rdata_far;
  assign {st_we_far, st_addr_far, st_wdata_far} = st_far;

  // the per-port settings on the settings bus, as in the top level
  for (genvar p = 0; p < PORTS; p++) begin : g_settings
    logic [15:0] local_part [CONNS_PER_PORT];
    logic [15:0] host_part [CONNS_PER_PORT];

    port_settings #(.PORT(p)) u_settings (
      .clk(clk), .rst(rst),
      .set_we(set_we_far), .set_tcp(set_tcp_far), .set_addr(set_addr_far), .set_data(set_data_far),
      .rd_data(set_rdata_far[p]), .host_mac(host_mac[p]),
      .cfg(port_cfg[p]), .local_port(local_part), .host_port(host_part)
    );

    for (genvar k = 0; k < CONNS_PER_PORT; k++) begin : g_conn
      assign local_port[CONNS_PER_PORT * p + k] = local_part[k];
      assign host_port[CONNS_PER_PORT * p + k]  = host_part[k];
    end
  end

  // results
  int    passed = 0;
  int    failed = 0;
  int    mismatches = 0;
  string test_name;

  task automatic begin_test(string name);
    test_name = name;
    mismatches = 0;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (mismatches == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", test_name, mismatches);
    end
  endtask

  function automatic void mismatch(string what, logic [63:0] expected, logic [63:0] seen);
    mismatches++;
    if (mismatches <= MAX_SHOWN)
      $display("  cycle %0d: %s: expected 0x%0h, seen 0x%0h", cycle, what, expected, seen);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] expected, logic [63:0] seen);
    if (seen !== expected) mismatch(what, expected, seen);
  endfunction

  // stream table at the router, read two cycles after the address
  logic [8:0] stream_table [256];
  logic [8:0] table_stage;
  logic [8:0] table_out;

  function automatic logic [8:0] stream_default(int s);
    return s < CONNS ? 9'(9'h100 + s) : 9'h0;
  endfunction

  initial for (int s = 0; s < 256; s++) stream_table[s] = stream_default(s);

  always @(posedge clk) begin
    table_stage <= stream_table[st_addr_far];
    table_out   <= table_stage;
    if (st_we_far) stream_table[st_addr_far] <= st_wdata_far;
  end

  assign st_rdata_far = table_out;

  // record table writes
  typedef struct packed {logic [7:0] addr; logic [8:0] data;} table_write_t;
  table_write_t table_writes [$];
  int           reset_table_writes = 0;

  always @(negedge clk)
    if (st_we) begin
      if (rst) reset_table_writes++;
      table_writes.push_back('{st_addr, st_wdata});
    end

  // record answers, per port and in global order
  typedef struct {int port; logic [63:0] answer; longint at;} answer_t;
  answer_t answers [PORTS][$];
  answer_t answer_order [$];
  int      reset_answers = 0;

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (gw_rsp_valid[p]) begin
        answer_t item;
        item = '{p, gw_rsp[p], cycle};
        if (rst) reset_answers++;
        answers[p].push_back(item);
        answer_order.push_back(item);
      end

  // record engine commands and supervisor handshakes
  engine_cmd_t engine_log [PORTS][$];
  engine_cmd_t sup_log [PORTS][$];

  always @(negedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (cmd_valid[p] && cmd_ready[p]) engine_log[p].push_back(cmd[p]);
      if (sup_valid[p] && sup_ready[p]) sup_log[p].push_back(sup_cmd[p]);
    end

  task automatic clear_logs();
    for (int p = 0; p < PORTS; p++) begin
      engine_log[p].delete();
      sup_log[p].delete();
      answers[p].delete();
    end
    answer_order.delete();
    table_writes.delete();
  endtask

  // one command on one port, called and returning at a falling edge
  task automatic send(int port, logic [63:0] request);
    gw_req[port] = request;
    gw_req_valid[port] = 1'b1;
    #1;
    while (!gw_req_ready[port]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    gw_req_valid[port] = 1'b0;
  endtask

  task automatic wait_answer(int port, output logic [63:0] answer, output bit ok);
    ok = 1'b0;
    answer = '0;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      if (answers[port].size() != 0) begin
        answer = answers[port].pop_front().answer;
        ok = 1'b1;
        return;
      end
      @(negedge clk);
    end
    mismatch($sformatf("no answer on port %0d within 40 cycles", port), 1, 0);
  endtask

  // access one register, checking the echoed fields
  task automatic access(int port, bit read, logic [23:0] address, logic [31:0] data,
                        bit expect_error, output logic [31:0] value);
    logic [7:0]  control;
    logic [63:0] answer;
    bit          ok;
    control = {1'b0, 6'($urandom), read};
    send(port, {control, address, data});
    wait_answer(port, answer, ok);
    value = answer[31:0];
    if (!ok) return;
    expect_equal($sformatf("control bits 6:0 of the answer to 0x%06h", address), 64'(control[6:0]), 64'(answer[62:56]));
    expect_equal($sformatf("control bit 7 of the answer to %s 0x%06h", read ? "a read of" : "a write to", address),
                 64'(expect_error), 64'(answer[63]));
    expect_equal($sformatf("address of the answer to 0x%06h", address), 64'(address), 64'(answer[55:32]));
    if (!read)
      expect_equal($sformatf("data of the answer to a write to 0x%06h", address), 64'(data), 64'(answer[31:0]));
  endtask

  task automatic read_register(logic [23:0] address, output logic [31:0] value, input int port = 0);
    access(port, 1'b1, address, $urandom, 1'b0, value);
  endtask

  task automatic write_register(logic [23:0] address, logic [31:0] data, input int port = 0);
    logic [31:0] unused;
    access(port, 1'b0, address, data, 1'b0, unused);
  endtask

  task automatic check_register(logic [23:0] address, logic [31:0] expected, input int port = 0);
    logic [31:0] value;
    read_register(address, value, port);
    expect_equal($sformatf("read of 0x%06h", address), 64'(expected), 64'(value));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // wait until a number of answers in all have arrived, or a time limit
  task automatic wait_answers(int count, int cycles);
    for (int c = 0; c < cycles && answer_order.size() < count; c++) @(negedge clk);
  endtask

  // register model, the values that interface.rst gives after reset
  logic [31:0] model [logic [23:0]];

  function automatic void model_reset();
    model.delete();
    model[24'h000000] = 32'h5244_5031;
    model[24'h000001] = 32'h0001_0000;
    model[24'h000003] = 32'h0;
    model[24'h000004] = 32'h0;
    model[24'h000010] = 100;
    model[24'h000011] = 200;
    model[24'h000012] = 1000;
    model[24'h000013] = 1000;
    model[24'h000014] = 200;
    model[24'h000015] = 100;
    model[24'h000016] = 1000;
    for (int n = 0; n < PORTS; n++) begin
      model[24'h20 + n] = 32'hFF;
      model[24'h100 + 16 * n] = 32'h0200;
      model[24'h101 + 16 * n] = n;
      model[24'h102 + 16 * n] = {8'd10, 8'd1, 8'(n), 8'd2};
      model[24'h103 + 16 * n] = {8'd10, 8'd1, 8'(n), 8'd1};
    end
    for (int c = 0; c < CONNS; c++) begin
      model[24'h200 + c] = 49152 + c;
      model[24'h220 + c] = 5001 + c % 8;
    end
  endfunction

  // compare the configuration outputs with the model
  task automatic check_outputs(string when);
    // settings-bus writes land two cycles after the answer, plus the stages
    repeat (3 + SET_STAGES) @(negedge clk);
    for (int n = 0; n < PORTS; n++) begin
      expect_equal($sformatf("%s: port_cfg[%0d].board_mac", when, n),
                   {model[24'h100 + 16 * n][15:0], model[24'h101 + 16 * n]}, port_cfg[n].board_mac);
      expect_equal($sformatf("%s: port_cfg[%0d].board_ip", when, n), model[24'h102 + 16 * n], port_cfg[n].board_ip);
      expect_equal($sformatf("%s: port_cfg[%0d].host_ip", when, n), model[24'h103 + 16 * n], port_cfg[n].host_ip);
      expect_equal($sformatf("%s: port_cfg[%0d].host_mac", when, n), host_mac[n], port_cfg[n].host_mac);
    end
    for (int c = 0; c < CONNS; c++) begin
      expect_equal($sformatf("%s: local_port[%0d]", when, c), model[24'h200 + c][15:0], local_port[c]);
      expect_equal($sformatf("%s: host_port[%0d]", when, c), model[24'h220 + c][15:0], host_port[c]);
    end
    expect_equal($sformatf("%s: silence_us", when), model[24'h14][15:0], silence_us);
    expect_equal($sformatf("%s: probe_us", when), model[24'h15][15:0], probe_us);
    expect_equal($sformatf("%s: outage_us", when), model[24'h16][15:0], outage_us);
    expect_equal($sformatf("%s: engine_rst_req", when), model[24'h3][0], engine_rst_req);
    expect_equal($sformatf("%s: rx_rst_req", when), model[24'h3][7:4], rx_rst_req);
    expect_equal($sformatf("%s: phy_rst", when), model[24'h3][8], phy_rst);
    expect_equal($sformatf("%s: mdc", when), model[24'h4][0], mdc);
    expect_equal($sformatf("%s: mdio_out", when), model[24'h4][1], mdio_out);
    expect_equal($sformatf("%s: mdio_oe", when), model[24'h4][2], mdio_oe);
  endtask

  // read every modelled register and compare
  task automatic check_model(input int port = 0);
    foreach (model[address]) check_register(address, model[address], port);
  endtask

  // The engine must have taken this setting last on every listed port.
  task automatic expect_setting(logic [PORTS-1:0] ports, cmd_code_t code, logic [31:0] value, string when);
    for (int p = 0; p < PORTS; p++) begin
      bit seen;
      logic [31:0] last;
      if (!ports[p]) continue;
      seen = 1'b0;
      foreach (engine_log[p][i])
        if (engine_log[p][i].code == code) begin
          seen = 1'b1;
          last = engine_log[p][i].value;
        end
      if (!seen)
        mismatch($sformatf("%s: %s command on port %0d", when, code.name(), p), 1, 0);
      else
        expect_equal($sformatf("%s: value of the last %s command on port %0d", when, code.name(), p), value, last);
    end
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // address lists
  logic [23:0] unmapped [] = '{24'h000005, 24'h00000F, 24'h000017, 24'h00001F, 24'h000024, 24'h00002F,
                               24'h000030, 24'h0000FF, 24'h000106, 24'h00010F, 24'h000136, 24'h000140,
                               24'h0001FF, 24'h000240, 24'h0002FF, 24'h000300, 24'h000FFF, 24'h001100,
                               24'h001FFF, 24'h002043, 24'h0020FF, 24'h003000, 24'h800000, 24'hFFFFFF};

  // tests
  initial begin
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      gw_req[p] = '0;
      sup_cmd[p] = '0;
      host_mac[p] = {40'h02_00_00_00_01, 8'(p)};
    end
    model_reset();

    begin_test("no request is taken and nothing is answered or written in reset");
    gw_req_valid[0] = 1'b1;
    gw_req[0] = {8'h01, 24'h000000, 32'h0};
    gw_req_valid[2] = 1'b1;
    gw_req[2] = {8'h00, 24'h001003, 32'h0};
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      expect_equal("gw_req_ready in reset", 0, gw_req_ready);
      expect_equal("gw_rsp_valid in reset", 0, gw_rsp_valid);
      expect_equal("st_we in reset", 0, st_we);
    end
    check_outputs("in reset");
    gw_req_valid = '0;
    end_test();

    begin_test("a read presented in the first cycle after reset is answered");
    gw_req[1] = {8'h01, 24'h000000, 32'h0};
    gw_req_valid[1] = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    #1;
    while (!gw_req_ready[1]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    gw_req_valid[1] = 1'b0;
    begin
      logic [63:0] answer;
      bit ok;
      wait_answer(1, answer, ok);
      if (ok) expect_equal("answer to the first read of ID", {8'h01, 24'h000000, 32'h5244_5031}, answer);
    end
    expect_equal("answers on ports 0, 2, 3", 0, answers[0].size() + answers[2].size() + answers[3].size());
    end_test();

    begin_test("every register reads its reset value");
    check_model(0);
    status = 32'h0031_A5A7;
    check_register(24'h000002, 32'h0031_A5A7);
    status = 32'h0002_5A58;
    check_register(24'h000002, 32'h0002_5A58, 3);
    for (int n = 0; n < PORTS; n++) begin
      check_register(24'h104 + 16 * n, 32'h0200, n);
      check_register(24'h105 + 16 * n, 32'h0000_0100 + n, n);
    end
    for (int s = 0; s < 256; s++) check_register(24'h1000 + s, 32'(stream_default(s)), s % PORTS);
    for (int i = 0; i < COUNTERS; i++) check_register(24'h2000 + i, 0);
    check_register(24'h002041, 0);
    check_register(24'h002042, 0);
    check_outputs("after reset");
    end_test();

    begin_test("every writable register takes a write and drives its output");
    foreach (model[address]) begin
      logic [31:0] data;
      if (address <= 24'h2) continue;
      data = $urandom;
      case (address) inside
        24'h3: data = 32'h0000_01F1;
        24'h4: data = 32'h0000_0007;
        [24'h10:24'h16], [24'h200:24'h23F]: data = {16'h0, data[15:0]};
        [24'h20:24'h23]: data = {24'h0, data[7:0]};
        default:
          if (address[23:8] == 16'h0001 && address[3:0] == 4'h0) data = {16'h0, data[15:0]};
      endcase
      write_register(address, data, address % PORTS);
      model[address] = data;
    end
    check_model(1);
    @(negedge clk);
    check_outputs("after writes");
    write_register(24'h3, 32'h0000_0020);
    model[24'h3] = 32'h0000_0020;
    check_register(24'h3, 32'h0000_0020);
    check_outputs("CONTROL 0x20");
    write_register(24'h3, 32'h0);
    model[24'h3] = 32'h0;
    write_register(24'h4, 32'h0000_0002);
    model[24'h4] = 32'h0000_0002;
    check_outputs("MDIO 0x2");
    end_test();

    begin_test("MDIO bit 8 reads the MDIO input and ignores writes");
    mdio_in = 1'b1;
    check_register(24'h4, 32'h0000_0102);
    write_register(24'h4, 32'h0000_0105);
    model[24'h4] = 32'h0000_0005;
    mdio_in = 1'b0;
    check_register(24'h4, 32'h0000_0005);
    mdio_in = 1'b1;
    check_register(24'h4, 32'h0000_0105);
    mdio_in = 1'b0;
    check_outputs("MDIO 0x105");
    end_test();

    begin_test("control bit 7 is set for a write to a read-only register, which keeps its value");
    status = 32'h0010_0003;
    parity_conn = 5'd19;
    parity_seq = 32'hDEAD_BEEF;
    begin
      logic [23:0] read_only [] = '{24'h000000, 24'h000001, 24'h000002, 24'h000104, 24'h000105, 24'h000134,
                                    24'h000135, 24'h002000, 24'h002017, 24'h002040, 24'h002041, 24'h002042};
      foreach (read_only[i]) access(i % PORTS, 1'b0, read_only[i], 32'h1234_5678 + i, 1'b1, value);
    end
    check_register(24'h000000, 32'h5244_5031);
    check_register(24'h000001, 32'h0001_0000);
    check_register(24'h000002, 32'h0010_0003);
    check_register(24'h000104, 32'h0200);
    check_register(24'h000135, 32'h0000_0103);
    check_register(24'h002000, 0);
    check_register(24'h002017, 0);
    check_register(24'h002040, 0);
    check_register(24'h002041, 19);
    check_register(24'h002042, 32'hDEAD_BEEF);
    end_test();

    begin_test("control bit 7 is set for an unmapped address, which changes nothing");
    table_writes.delete();
    foreach (unmapped[i]) begin
      access(i % PORTS, 1'b1, unmapped[i], 32'h0, 1'b1, value);
      access((i + 1) % PORTS, 1'b0, unmapped[i], 32'h0000_1234, 1'b1, value);
    end
    idle(4);
    expect_equal("stream table writes for unmapped addresses", 0, table_writes.size());
    check_model(2);
    check_outputs("after unmapped writes");
    end_test();

    begin_test("control bit 7 of a request does not mark a good access as failed");
    begin
      logic [63:0] answer;
      bit          ok;
      send(2, {8'h81, 24'h000001, 32'h0});
      wait_answer(2, answer, ok);
      if (ok) expect_equal("answer to a read of VERSION with request bit 7 set", {8'h01, 24'h000001, 32'h0001_0000}, answer);
      send(2, {8'hA0, 24'h000015, 32'd100});
      wait_answer(2, answer, ok);
      if (ok) expect_equal("answer to a write of PROBE_US with request bit 7 set", {8'h20, 24'h000015, 32'd100}, answer);
      model[24'h15] = 100;
    end
    end_test();

    begin_test("stream table writes reach the router and reads return its data");
    begin
      int          entries [] = '{0, 5, 31, 32, 200, 255, 128, 7};
      logic [8:0]  values [] = '{9'h000, 9'h11F, 9'h105, 9'h1FF, 9'h11A, 9'h003, 9'h100, 9'h0E7};
      table_writes.delete();
      foreach (entries[i]) write_register(24'h1000 + entries[i], 32'(values[i]), i % PORTS);
      idle(4);
      expect_equal("stream table writes", entries.size(), table_writes.size());
      foreach (table_writes[i]) begin
        expect_equal($sformatf("stream table write %0d address", i), entries[i], table_writes[i].addr);
        expect_equal($sformatf("stream table write %0d data", i), values[i], table_writes[i].data);
      end
      table_writes.delete();
      foreach (entries[i]) begin
        check_register(24'h1000 + entries[i], 32'(values[i]), (i + 1) % PORTS);
        check_register(24'h1000 + ((entries[i] + 1) % 256), 32'(stream_table[(entries[i] + 1) % 256]));
      end
      write_register(24'h1000 + 77, 32'h0000_010C);
      check_register(24'h1000 + 77, 32'h0000_010C);
      check_register(24'h1000 + 76, 32'(stream_default(76)));
      expect_equal("stream table writes by one write", 1, table_writes.size());
    end
    end_test();

    begin_test("counters count pulses");
    begin
      int expected [COUNTERS];
      for (int i = 0; i < COUNTERS; i++) expected[i] = 0;
      @(negedge clk);
      for (int step = 0; step < 200; step++) begin
        logic [COUNTERS-1:0] pulses;
        pulses = step < 3 ? '1 : {$urandom, $urandom, $urandom};
        for (int i = 0; i < COUNTERS; i++) if (pulses[i] && (step % (i % 7 + 1)) == 0) begin
          cnt_pulse[i] = 1'b1;
          expected[i]++;
        end
        @(negedge clk);
        cnt_pulse = '0;
        if (step % 3 == 0) @(negedge clk);
      end
      // a read sees every event counted 100 cycles before it
      idle(100);
      for (int i = 0; i < COUNTERS; i++) check_register(24'h2000 + i, expected[i], i % PORTS);
      cnt_pulse[40] = 1'b1;
      @(negedge clk);
      cnt_pulse = '0;
      idle(100);
      check_register(24'h2000 + 40, expected[40] + 1);
    end
    end_test();

    begin_test("two ports on one register are served one command each in turn");
    begin
      logic [31:0] current;
      logic [23:0] address = 24'h000203;
      clear_logs();
      current = model[address];
      fork
        for (int i = 0; i < 8; i++) send(0, {8'(i % 2 ? 8'h01 : 8'h00), address, 32'h0000_A000 + i});
        for (int i = 0; i < 8; i++) send(1, {8'(i % 2 ? 8'h01 : 8'h00), address, 32'h0000_B000 + i});
      join
      wait_answers(16, 400);
      idle(10);
      expect_equal("answers", 16, answer_order.size());
      foreach (answer_order[i]) begin
        logic [63:0] answer;
        answer = answer_order[i].answer;
        if (i > 0 && i < 16)
          expect_equal($sformatf("port of answer %0d", i), !answer_order[i - 1].port, answer_order[i].port);
        if (answer[56]) expect_equal($sformatf("read %0d after the commands before it", i), current, answer[31:0]);
        else current = {16'h0, answer[15:0]};
      end
      model[address] = current;
      clear_logs();
      check_register(address, current, 2);
      check_outputs("after interleaved writes");
    end
    end_test();

    begin_test("two ports on one stream table entry see each other's writes in order");
    begin
      logic [8:0]  current;
      logic [23:0] address = 24'h001009;
      clear_logs();
      current = stream_table[9];
      fork
        for (int i = 0; i < 8; i++) send(0, {8'(i % 2 ? 8'h01 : 8'h00), address, 32'h0000_0100 + 32'(i)});
        for (int i = 0; i < 8; i++) send(1, {8'(i % 3 ? 8'h01 : 8'h00), address, 32'h0000_0110 + 32'(i)});
      join
      wait_answers(16, 400);
      idle(10);
      expect_equal("answers", 16, answer_order.size());
      foreach (answer_order[i]) begin
        logic [63:0] answer;
        answer = answer_order[i].answer;
        if (answer[56]) expect_equal($sformatf("read %0d after the commands before it", i), current, answer[31:0]);
        else current = answer[8:0];
      end
      clear_logs();
      check_register(address, 32'(current), 3);
    end
    end_test();

    begin_test("four ports are served round robin, answers in each port's order");
    begin
      logic [23:0] address = 24'h000011;
      int          count [PORTS];
      clear_logs();
      fork
        for (int i = 0; i < 6; i++) send(0, {8'h00, address, 32'h0000_0100 + i});
        for (int i = 0; i < 6; i++) send(1, {8'h00, address, 32'h0000_0200 + i});
        for (int i = 0; i < 6; i++) send(2, {8'h00, address, 32'h0000_0300 + i});
        for (int i = 0; i < 6; i++) send(3, {8'h00, address, 32'h0000_0400 + i});
      join
      wait_answers(24, 400);
      idle(10);
      expect_equal("answers", 24, answer_order.size());
      for (int p = 0; p < PORTS; p++) count[p] = 0;
      foreach (answer_order[i]) begin
        int port;
        port = answer_order[i].port;
        for (int back = 1; back < PORTS && back <= i; back++)
          if (answer_order[i - back].port == port)
            mismatch($sformatf("port of answer %0d, also the port of answer %0d", i, i - back), -1, port);
        expect_equal($sformatf("data of answer %0d on port %0d", i, port),
                     32'h100 * (port + 1) + count[port], answer_order[i].answer[31:0]);
        count[port]++;
      end
      if (answer_order.size() != 0) model[address] = answer_order[$].answer[31:0];
      clear_logs();
      check_register(address, model[address]);
    end
    end_test();

    begin_test("engine_ready rising edge sends every setting to the engine");
    clear_logs();
    engine_ready = '1;
    idle(40);
    for (int p = 0; p < PORTS; p++) expect_setting(1 << p, CMD_ENABLE, model[24'h20 + p], "first engine_ready");
    expect_setting('1, CMD_COALESCE, model[24'h10], "first engine_ready");
    expect_setting('1, CMD_RTO_MIN, model[24'h11], "first engine_ready");
    expect_setting('1, CMD_RTO_MAX, model[24'h12], "first engine_ready");
    expect_setting('1, CMD_HOLDOFF, model[24'h13], "first engine_ready");
    end_test();

    begin_test("a write to an engine setting becomes a command on every port");
    begin
      logic [23:0] addresses [] = '{24'h10, 24'h11, 24'h12, 24'h13};
      cmd_code_t   codes [] = '{CMD_COALESCE, CMD_RTO_MIN, CMD_RTO_MAX, CMD_HOLDOFF};
      foreach (addresses[i]) begin
        logic [31:0] data;
        data = 32'(17 + 29 * i);
        clear_logs();
        write_register(addresses[i], data, i % PORTS);
        model[addresses[i]] = data;
        idle(20);
        expect_setting('1, codes[i], data, $sformatf("write of %0d to 0x%02h", data, addresses[i]));
      end
      for (int n = 0; n < PORTS; n++) begin
        logic [31:0] data;
        data = 32'h0000_00A5 ^ n;
        clear_logs();
        write_register(24'h20 + n, data, 3 - n);
        model[24'h20 + n] = data;
        idle(20);
        expect_setting(1 << n, CMD_ENABLE, data, $sformatf("write of 0x%02h to ENABLE[%0d]", data, n));
      end
    end
    end_test();

    begin_test("a stalled engine takes the latest value once it is ready");
    clear_logs();
    cmd_ready[3] = 1'b0;
    write_register(24'h10, 32'd50);
    write_register(24'h10, 32'd60);
    model[24'h10] = 60;
    idle(5);
    cmd_ready[3] = 1'b1;
    idle(20);
    expect_setting('1, CMD_COALESCE, 60, "COALESCE_US 50 then 60, port 3 stalled");
    end_test();

    begin_test("a supervisor command goes ahead of a pending setting");
    begin
      engine_cmd_t outage [PORTS];
      engine_cmd_t back [PORTS];
      clear_logs();
      cmd_ready = '0;
      write_register(24'h11, 32'd333);
      model[24'h11] = 333;
      idle(3);
      for (int p = 0; p < PORTS; p++) begin
        outage[p] = '{CMD_OUTAGE, 3'(p + 1), 32'h0000_1000 + p};
        back[p] = '{CMD_RETURN, 3'(p + 4), 32'h0000_2000 + p};
      end
      fork
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          fork
            begin
              sup_cmd[port] = outage[port];
              sup_valid[port] = 1'b1;
              #1;
              while (!sup_ready[port]) begin
                @(negedge clk);
                #1;
              end
              @(negedge clk);
              sup_cmd[port] = back[port];
              #1;
              while (!sup_ready[port]) begin
                @(negedge clk);
                #1;
              end
              @(negedge clk);
              sup_valid[port] = 1'b0;
            end
          join_none
        end
        begin
          idle(2);
          cmd_ready = 4'b0101;
          idle(3);
          cmd_ready = '1;
        end
      join
      idle(20);
      for (int p = 0; p < PORTS; p++) begin
        expect_equal($sformatf("supervisor commands taken on port %0d", p), 2, sup_log[p].size());
        if (engine_log[p].size() < 3) begin
          mismatch($sformatf("commands on port %0d", p), 3, engine_log[p].size());
          continue;
        end
        expect_equal($sformatf("first command on port %0d", p), outage[p], engine_log[p][0]);
        expect_equal($sformatf("second command on port %0d", p), back[p], engine_log[p][1]);
      end
      expect_setting('1, CMD_RTO_MIN, 333, "RTO_MIN_US behind the supervisor");
    end
    end_test();

    begin_test("engine_ready rising edge on one port sends every current setting again");
    clear_logs();
    engine_ready[1] = 1'b0;
    write_register(24'h13, 32'd4321);
    model[24'h13] = 4321;
    write_register(24'h21, 32'h0000_003C);
    model[24'h21] = 32'h3C;
    idle(20);
    clear_logs();
    engine_ready[1] = 1'b1;
    idle(30);
    expect_setting(4'b0010, CMD_ENABLE, model[24'h21], "engine_ready rise on port 1");
    expect_setting(4'b0010, CMD_COALESCE, model[24'h10], "engine_ready rise on port 1");
    expect_setting(4'b0010, CMD_RTO_MIN, model[24'h11], "engine_ready rise on port 1");
    expect_setting(4'b0010, CMD_RTO_MAX, model[24'h12], "engine_ready rise on port 1");
    expect_setting(4'b0010, CMD_HOLDOFF, model[24'h13], "engine_ready rise on port 1");
    end_test();

    begin_test("a reset in mid-traffic restores every register and answers nothing while held");
    clear_logs();
    reset_answers = 0;
    reset_table_writes = 0;
    fork
      for (int i = 0; i < 12; i++) send(0, {8'h00, 24'h000102, 32'h0A0A_0000 + i});
      for (int i = 0; i < 12; i++) send(1, {8'h00, 24'h001000 + 24'(i), 32'h0000_0111});
    join_none
    idle(9);
    @(posedge clk);
    #2;
    rst = 1'b1;
    disable fork;
    gw_req_valid = '0;
    repeat (6) begin
      @(negedge clk);
      expect_equal("gw_req_ready in reset", 0, gw_req_ready);
    end
    rst = 1'b0;
    idle(10);
    expect_equal("answers while in reset", 0, reset_answers);
    expect_equal("stream table writes while in reset", 0, reset_table_writes);
    clear_logs();
    model_reset();
    check_model(3);
    check_outputs("after a reset in mid-traffic");
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("FAIL time limit reached in test %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
