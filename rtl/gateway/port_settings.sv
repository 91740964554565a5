// Settings of one port, kept next to its stager and parser
//
// The register gateway writes and reads them over a narrow settings bus,
// so that about 80 wires cross the device instead of every port's
// addresses and TCP ports in parallel.
//
// Bus timing (clk125): the gateway drives set_tcp, set_addr and set_data
// from registers and pulses set_we for one cycle. The bus is registered
// on entry, the write lands one cycle later, and rd_data, the register
// that the registered address selects, follows two cycles after the
// address. rd_data does not depend on whether the address names this
// port: the gateway picks the port.

module port_settings
  import readout_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,

  // settings bus from the gateway
  input  logic        set_we,
  input  logic        set_tcp,       // 1: TCP port block, 0: address block
  input  logic [5:0]  set_addr,      // register address bits 5..0
  input  logic [31:0] set_data,
  output logic [31:0] rd_data,

  // host MAC as learned by ARP, or its default
  input  logic [47:0] host_mac,

  // settings for the stager and the parser
  output port_cfg_t   cfg,
  output logic [15:0] local_port [CONNS_PER_PORT],
  output logic [15:0] host_port [CONNS_PER_PORT]
);

  logic        we_q, tcp_q;
  logic [5:0]  addr_q;
  logic [31:0] data_q;
  logic [47:0] board_mac, host_mac_q;
  logic [31:0] board_ip, host_ip;

  // the address block holds the port in bits 5..4, the TCP port block
  // holds the connection in bits 4..0 and the host side in bit 5
  logic mine;
  assign mine = tcp_q ? (addr_q[4:3] == 2'(PORT)) : (addr_q[5:4] == 2'(PORT));

  // The settings hold about 370 flops with reset values, so the address
  // block and the TCP ports each take their own copy of the reset.
  logic rst_address, rst_ports;

  reset_copy u_rst_address (.clk(clk), .rst_in(rst), .rst_out(rst_address));
  reset_copy u_rst_ports (.clk(clk), .rst_in(rst), .rst_out(rst_ports));

  always_ff @(posedge clk or posedge rst)
    if (rst) we_q <= 1'b0;
    else     we_q <= set_we;

  // The write decode and the read each take their own copy of the bus.
  // Every copy is kept, one block per bit, because yosys merges an
  // unkept flop into a kept one of the same input.
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_addr
    (* keep *) always_ff @(posedge clk) addr_q[bit_index] <= set_addr[bit_index];
  end

  (* keep *) always_ff @(posedge clk) tcp_q <= set_tcp;

  always_ff @(posedge clk) data_q <= set_data;

  // Decode each register's write enable into a flop of its own, so that
  // every enable drives only its own register's 16 or 32 flops.
  logic [3:0]                address_we;
  logic [CONNS_PER_PORT-1:0] local_we, host_we;
  logic [31:0]               write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address_we <= '0;
      local_we   <= '0;
      host_we    <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        address_we[k] <= we_q && mine && !tcp_q && addr_q[3:0] == 4'(k);
      for (int k = 0; k < CONNS_PER_PORT; k++) begin
        local_we[k] <= we_q && mine && tcp_q && !addr_q[5] && addr_q[2:0] == 3'(k);
        host_we[k]  <= we_q && mine && tcp_q &&  addr_q[5] && addr_q[2:0] == 3'(k);
      end
    end

  always_ff @(posedge clk) write_data <= data_q;

  always_ff @(posedge clk or posedge rst_address)
    if (rst_address) begin
      board_mac <= {40'h02_00_00_00_00, 8'(PORT)};
      board_ip  <= {8'd10, 8'd1, 8'(PORT), 8'd2};
      host_ip   <= {8'd10, 8'd1, 8'(PORT), 8'd1};
    end else begin
      if (address_we[0]) board_mac[47:32] <= write_data[15:0];
      if (address_we[1]) board_mac[31:0]  <= write_data;
      if (address_we[2]) board_ip         <= write_data;
      if (address_we[3]) host_ip          <= write_data;
    end

  always_ff @(posedge clk or posedge rst_ports)
    if (rst_ports) begin
      for (int k = 0; k < CONNS_PER_PORT; k++) begin
        local_port[k] <= 16'(49152 + CONNS_PER_PORT * PORT + k);
        host_port[k]  <= 16'(5001 + k);
      end
    end else begin
      for (int k = 0; k < CONNS_PER_PORT; k++) begin
        if (local_we[k]) local_port[k] <= write_data[15:0];
        if (host_we[k])  host_port[k]  <= write_data[15:0];
      end
    end

  // read back, three cycles after the address
  // the host MAC is copied in reset too, so it is valid when reset ends
  always_ff @(posedge clk) host_mac_q <= host_mac;

  // Select the TCP port and the address word a cycle ahead of the final
  // choice, which keeps the sixteen-way port multiplexer out of the path
  // into rd_data.
  logic [15:0] port_word;
  logic [31:0] address_word;
  logic [31:0] address_regs [8];
  logic        tcp_word, read_tcp;

  assign address_regs = '{{16'h0, board_mac[47:32]}, board_mac[31:0], board_ip, host_ip,
                          {16'h0, host_mac_q[47:32]}, host_mac_q[31:0], 32'h0, 32'h0};

  // Each quarter of the port word and each half of the address word has
  // its own copy of the read address, so that no address bit drives more
  // than about 40 multiplexer inputs. A port copy holds bits 5, 2, 1 and
  // 0, a word copy bits 3 to 0.
  logic [3:0][3:0] port_addr;
  logic [1:0][3:0] word_addr;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_port_quarter
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk)
        port_addr[quarter][bit_index] <= set_addr[bit_index == 3 ? 5 : bit_index];
    end

    always_ff @(posedge clk)
      port_word[4*quarter +: 4] <= port_addr[quarter][3] ? host_port[port_addr[quarter][2:0]][4*quarter +: 4] :
                                                           local_port[port_addr[quarter][2:0]][4*quarter +: 4];
  end

  for (genvar half = 0; half < 2; half++) begin : g_word_half
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      (* keep *) always_ff @(posedge clk)
        word_addr[half][bit_index] <= set_addr[bit_index];
    end

    always_ff @(posedge clk)
      address_word[16*half +: 16] <= word_addr[half][3] ? 16'h0 :
                                     address_regs[word_addr[half][2:0]][16*half +: 16];
  end

  (* keep *) always_ff @(posedge clk) read_tcp <= set_tcp;

  always_ff @(posedge clk) begin
    tcp_word <= read_tcp;
    rd_data  <= tcp_word ? {16'h0, port_word} : address_word;
  end

  assign cfg.board_mac = board_mac;
  assign cfg.host_mac  = host_mac_q;
  assign cfg.board_ip  = board_ip;
  assign cfg.host_ip   = host_ip;

endmodule
