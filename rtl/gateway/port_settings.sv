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

  always_ff @(posedge clk) begin
    tcp_q  <= set_tcp;
    addr_q <= set_addr;
    data_q <= set_data;
  end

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
  logic        tcp_word;

  // The read takes its own copy of the bus, one kept block per bit so that
  // yosys does not merge it with the copy that decodes the writes.
  // bit 4 of the read copy is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] read_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       read_tcp;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_addr
    (* keep *) always_ff @(posedge clk) read_addr[bit_index] <= set_addr[bit_index];
  end

  (* keep *) always_ff @(posedge clk) read_tcp <= set_tcp;

  always_ff @(posedge clk) begin
    tcp_word  <= read_tcp;
    port_word <= read_addr[5] ? host_port[read_addr[2:0]] : local_port[read_addr[2:0]];
    case (read_addr[3:0])
      4'h0: address_word <= {16'h0, board_mac[47:32]};
      4'h1: address_word <= board_mac[31:0];
      4'h2: address_word <= board_ip;
      4'h3: address_word <= host_ip;
      4'h4: address_word <= {16'h0, host_mac_q[47:32]};
      4'h5: address_word <= host_mac_q[31:0];
      default: address_word <= '0;
    endcase
    rd_data <= tcp_word ? {16'h0, port_word} : address_word;
  end

  assign cfg.board_mac = board_mac;
  assign cfg.host_mac  = host_mac_q;
  assign cfg.board_ip  = board_ip;
  assign cfg.host_ip   = host_ip;

endmodule
