// Loopback scripted SRAM controller

`timescale 1ns/1ps

module lb_sram_ctrl
  import tb_pkg::*;
(
  input  wire        clk,
  output wire        sram_clk,
  output wire [18:0] sram_addr,
  inout  wire [35:0] sram_dq,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire [3:0]  sram_bw_n,
  output logic       done
);

  typedef struct {
    bit          valid;
    bit          write;
    logic [18:0] addr;
    logic [3:0]  bw_n;
    logic [35:0] data;
  } op_t;

  op_t   script [$];
  logic [35:0] shadow [int];
  int    errors;
  int    mismatches;
  int    checked;
  string inject;

  // pins through DDR cells as the controller will have them
  logic [18:0] addr_d = '0;
  logic        ce_n_d = 1'b1;
  logic        we_n_d = 1'b1;
  logic [3:0]  bw_n_d = '1;
  logic [35:0] data_d = '0;
  logic        oe_d = 1'b0;
  logic        oe_q = 1'b0;
  wire  [35:0] data_q;
  wire  [35:0] capture;

  ODDRX1F u_clk (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));
  ODDRX1F u_ce (.SCLK(clk), .RST(1'b0), .D0(ce_n_d), .D1(ce_n_d), .Q(sram_ce_n));
  ODDRX1F u_we (.SCLK(clk), .RST(1'b0), .D0(we_n_d), .D1(we_n_d), .Q(sram_we_n));
  for (genvar i = 0; i < 19; i++) begin : g_addr
    ODDRX1F u_addr (.SCLK(clk), .RST(1'b0), .D0(addr_d[i]), .D1(addr_d[i]), .Q(sram_addr[i]));
  end
  for (genvar i = 0; i < 4; i++) begin : g_bw
    ODDRX1F u_bw (.SCLK(clk), .RST(1'b0), .D0(bw_n_d[i]), .D1(bw_n_d[i]), .Q(sram_bw_n[i]));
  end
  for (genvar i = 0; i < 36; i++) begin : g_dq
    ODDRX1F u_out (.SCLK(clk), .RST(1'b0), .D0(data_d[i]), .D1(data_d[i]), .Q(data_q[i]));
    IDDRX1F u_in (.D(sram_dq[i]), .SCLK(clk), .RST(1'b0), .Q0(capture[i]), .Q1());
  end
  always @(posedge clk) oe_q <= oe_d;
  assign sram_dq = oe_q ? data_q : 36'bz;

  // byte lane b in dq[9b+7:9b], its parity in dq[9b+8]
  function automatic logic [35:0] with_parity(logic [31:0] value);
    logic [35:0] word;
    for (int b = 0; b < 4; b++) word[9 * b +: 9] = {^value[8 * b +: 8], value[8 * b +: 8]};
    return word;
  endfunction

  function automatic void add(bit valid, bit write, int addr, logic [3:0] bw_n, logic [35:0] data);
    op_t op;
    op.valid = valid;
    op.write = write;
    op.addr = 19'(addr);
    op.bw_n = bw_n;
    op.data = data;
    script.push_back(op);
  endfunction

  // bursts in both directions with one idle cycle at each turn
  initial begin
    automatic int base = 1000;
    done = 1'b0;
    if (!$value$plusargs("lb_inject=%s", inject)) inject = "";
    for (int i = 0; i < 64; i++) add(1, 1, base + i, 4'h0, with_parity($urandom));
    for (int i = 0; i < 64; i += 3) add(1, 1, base + i, 4'(i % 15 + 1), with_parity($urandom));
    add(0, 0, 0, 4'hF, '0);
    for (int i = 0; i < 64; i++) add(1, 0, base + i, 4'h0, '0);
    for (int round = 0; round < 8; round++) begin
      if (!(inject == "turnaround" && round == 3)) add(0, 0, 0, 4'hF, '0);
      for (int i = 0; i < 8; i++) add(1, 1, base + 100 + 8 * round + i, 4'h0, with_parity($urandom));
      add(0, 0, 0, 4'hF, '0);
      for (int i = 0; i < 8; i++) add(1, 0, base + 100 + 8 * round + i, 4'h0, '0);
    end
    for (int i = 0; i < 10; i++) add(0, 0, 0, 4'hF, '0);
  end

  // issue one operation per cycle and check reads five cycles later
  int   expect_addr [int];
  logic [35:0] write_data [int];
  bit   undriven [int];
  int   cycle = 0;

  always @(posedge clk) begin
    op_t op;

    if (write_data.exists(cycle)) begin
      data_d <= write_data[cycle];
      oe_d <= !undriven.exists(cycle);
      write_data.delete(cycle);
    end else begin
      oe_d <= 1'b0;
    end

    if (script.size() != 0 && cycle > 20) begin
      op = script.pop_front();
      addr_d <= op.addr;
      ce_n_d <= !op.valid;
      we_n_d <= !op.write;
      bw_n_d <= op.bw_n;
      if (op.valid && op.write) begin
        automatic logic [35:0] value = shadow.exists(int'(op.addr)) ? shadow[int'(op.addr)] : '0;
        for (int b = 0; b < 4; b++)
          if (!op.bw_n[b]) value[9 * b +: 9] = op.data[9 * b +: 9];
        shadow[int'(op.addr)] = value;

        // the data follows two cycles after its command
        write_data[cycle + 2] = op.data;
        if (inject == "undriven" && op.addr == 19'd1010) undriven[cycle + 2] = 1'b1;
      end
      if (op.valid && !op.write) expect_addr[cycle + 1] = int'(op.addr);
    end else begin
      ce_n_d <= 1'b1;
      if (script.size() == 0 && cycle > 40 && expect_addr.size() == 0) done = 1'b1;
    end

    // a read launched at edge k is in the fabric after edge k+5
    #1;
    if (expect_addr.exists(cycle - 5)) begin
      automatic int addr = expect_addr[cycle - 5];
      automatic logic [35:0] want = shadow[addr];
      expect_addr.delete(cycle - 5);
      checked++;
      if (capture !== want) begin
        if (mismatches < 10)
          $display("%0t sram check: word %0d read %09h, written %09h", $time, addr, capture, want);
        mismatches++;
      end
    end
    cycle++;
  end

endmodule
