// Testbench frame builders

package tb_net_pkg;

  typedef logic [7:0] bytes_t [$];

  function automatic void push16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push32(ref bytes_t data, input logic [31:0] value);
    push16(data, value[31:16]);
    push16(data, value[15:0]);
  endfunction

  function automatic void push48(ref bytes_t data, input logic [47:0] value);
    push16(data, value[47:32]);
    push32(data, value[31:0]);
  endfunction

  function automatic void append(ref bytes_t data, input bytes_t tail);
    foreach (tail[i]) data.push_back(tail[i]);
  endfunction

  // ones-complement sum, bytes in network order
  function automatic logic [15:0] ones_sum(input bytes_t data, input logic [15:0] start);
    logic [31:0] sum;
    sum = 32'(start);
    for (int i = 0; i < data.size(); i += 2) begin
      sum += {16'd0, data[i], (i + 1 < data.size()) ? data[i+1] : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return sum[15:0];
  endfunction

  // bitwise reflected CRC-32
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = ((crc[0] ^ data[i][b]) != 0) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return ~crc;
  endfunction

  function automatic bytes_t ethernet(input logic [47:0] dst, input logic [47:0] src,
                                      input logic [15:0] ether_type, input bytes_t payload);
    bytes_t frame;
    push48(frame, dst);
    push48(frame, src);
    push16(frame, ether_type);
    append(frame, payload);
    return frame;
  endfunction

  function automatic bytes_t ipv4(input logic [31:0] src, input logic [31:0] dst,
                                  input logic [7:0] protocol, input bytes_t payload);
    bytes_t packet;
    logic [15:0] sum;
    packet.push_back(8'h45);
    packet.push_back(8'h00);
    push16(packet, 16'(20 + payload.size()));
    push16(packet, 16'h1234);
    push16(packet, 16'h4000);
    packet.push_back(8'd64);
    packet.push_back(protocol);
    push16(packet, 16'h0000);
    push32(packet, src);
    push32(packet, dst);
    sum = ~ones_sum(packet, 16'h0000);
    packet[10] = sum[15:8];
    packet[11] = sum[7:0];
    append(packet, payload);
    return packet;
  endfunction

  function automatic logic [15:0] pseudo_sum(input logic [31:0] src, input logic [31:0] dst,
                                             input logic [7:0] protocol, input int length);
    bytes_t pseudo;
    push32(pseudo, src);
    push32(pseudo, dst);
    push16(pseudo, {8'h00, protocol});
    push16(pseudo, 16'(length));
    return ones_sum(pseudo, 16'h0000);
  endfunction

  function automatic bytes_t tcp(input logic [31:0] src, input logic [31:0] dst,
                                 input logic [15:0] sport, input logic [15:0] dport,
                                 input logic [31:0] seq, input logic [31:0] ack,
                                 input logic [7:0] flags, input logic [15:0] window,
                                 input bytes_t options, input bytes_t payload);
    bytes_t segment;
    logic [15:0] sum;
    push16(segment, sport);
    push16(segment, dport);
    push32(segment, seq);
    push32(segment, ack);
    segment.push_back(8'((5 + options.size() / 4) << 4));
    segment.push_back(flags);
    push16(segment, window);
    push16(segment, 16'h0000);
    push16(segment, 16'h0000);
    append(segment, options);
    append(segment, payload);
    sum = ~ones_sum(segment, pseudo_sum(src, dst, 8'd6, segment.size()));
    segment[16] = sum[15:8];
    segment[17] = sum[7:0];
    return ipv4(src, dst, 8'd6, segment);
  endfunction

  function automatic bytes_t udp(input logic [31:0] src, input logic [31:0] dst,
                                 input logic [15:0] sport, input logic [15:0] dport,
                                 input bytes_t payload, input bit with_sum);
    bytes_t datagram;
    logic [15:0] sum;
    push16(datagram, sport);
    push16(datagram, dport);
    push16(datagram, 16'(8 + payload.size()));
    push16(datagram, 16'h0000);
    append(datagram, payload);
    if (with_sum) begin
      sum = ~ones_sum(datagram, pseudo_sum(src, dst, 8'd17, datagram.size()));
      if (sum == 16'h0000) sum = 16'hFFFF;
      datagram[6] = sum[15:8];
      datagram[7] = sum[7:0];
    end
    return ipv4(src, dst, 8'd17, datagram);
  endfunction

  function automatic bytes_t icmp(input logic [31:0] src, input logic [31:0] dst,
                                  input logic [7:0] icmp_type, input logic [15:0] ident,
                                  input logic [15:0] sequence_number, input bytes_t payload);
    bytes_t message;
    logic [15:0] sum;
    message.push_back(icmp_type);
    message.push_back(8'h00);
    push16(message, 16'h0000);
    push16(message, ident);
    push16(message, sequence_number);
    append(message, payload);
    sum = ~ones_sum(message, 16'h0000);
    message[2] = sum[15:8];
    message[3] = sum[7:0];
    return ipv4(src, dst, 8'd1, message);
  endfunction

  function automatic bytes_t arp(input logic [15:0] oper, input logic [47:0] sha, input logic [31:0] spa,
                                 input logic [47:0] tha, input logic [31:0] tpa);
    bytes_t message;
    push16(message, 16'd1);
    push16(message, 16'h0800);
    message.push_back(8'd6);
    message.push_back(8'd4);
    push16(message, oper);
    push48(message, sha);
    push32(message, spa);
    push48(message, tha);
    push32(message, tpa);
    return message;
  endfunction

  function automatic bytes_t random_bytes(input int count);
    bytes_t data;
    for (int i = 0; i < count; i++) data.push_back(8'($urandom));
    return data;
  endfunction

endpackage
