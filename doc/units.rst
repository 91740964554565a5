Unit Interfaces
===============

The units talk through valid/ready handshakes, pulses and two-cycle block-RAM reads. A transfer takes place on a rising edge where both ``valid`` and ``ready`` are high. ``valid`` never waits for ``ready``, and the payload holds while ``valid`` is high and ``ready`` is low. ``ready`` can be high while ``valid`` is low. The shared types are in ``rtl/common/readout_pkg.sv``, and the clock-crossing cells are ``sync_bit``, ``reset_sync`` and ``async_fifo`` in ``rtl/common``. Every reset input is active high and asserted asynchronously.

Each unit sits in its own region of the floorplan, so every signal of its ports enters a flop before any logic or leaves from one. Valid/ready channels pass through ``skid_buffer`` stages at full rate. Where a channel carries at most one transfer every few cycles, it lands in a one-entry register instead, whose ``ready`` is a flop that falls in the cycle after each transfer. Such a port takes at most one transfer every other cycle. The tables below give the latency of a port where it matters to the unit on the other side. The top level adds further register stages between the regions, listed under `Links between regions`_.

Names in the tables drop the clock and reset ports, which every unit has for each of its domains.

Link receiver (``lane_rx``, dclk)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``ddr_bits[3:0]``
     - in
     - IDDRX2F outputs, ``ddr_bits[0]`` the oldest bit
   * - ``word_valid``, ``word[63:0]``
     - out
     - next 8 record bytes, byte k of the word in bits 8k+7 to 8k
   * - ``frag_commit``
     - out
     - pulse, the fragment just ended is good (its last word was given with ``word_valid`` in the same or an earlier cycle)
   * - ``frag_drop``
     - out
     - pulse, the fragment in progress is dropped
   * - ``locked``
     - out
     - character alignment found
   * - ``crc_error``, ``len_error``, ``code_error``
     - out
     - pulses, one per dropped fragment, by cause

Lane FIFO (``lane_fifo``, dclk write, clk125 read)
--------------------------------------------------

The write side takes ``word_valid``, ``word``, ``frag_commit`` and ``frag_drop`` from ``lane_rx``. A fragment that does not fit is dropped and reported on ``overflow`` (pulse, dclk). The read side of each lane and its crossings take their own copy of the cable's clk125 reset, so they leave reset one cycle after the cable's reset input.

.. list-table::
   :header-rows: 1

   * - Port (clk125)
     - Dir
     - Meaning
   * - ``frag_ready``
     - out
     - at least one committed fragment has not been read, from a register
   * - ``rd_req``
     - in
     - read the next word, one per cycle at most, registered on entry. A request while ``frag_ready`` is low is ignored
   * - ``rd_valid``, ``rd_data[63:0]``
     - out
     - the word, three cycles after ``rd_req``
   * - ``rd_frag_end``
     - in
     - given with the ``rd_req`` of a fragment's last word, registered on entry with it
   * - ``level[9:0]``
     - out
     - words held, for the throttle's high mark

Cable monitor (``cable_monitor``, clk125)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``dclk_toggle``
     - in
     - a dclk-domain flop that toggles every dclk cycle
   * - ``eclk_stop``
     - out
     - to ECLKSYNCB ``STOP``
   * - ``div_rst``
     - out
     - to CLKDIVF ``RST``
   * - ``cable_rst``
     - out
     - reset of the cable's dclk domain, asserted only while the edge clock is stopped
   * - ``cable_up``
     - out
     - the forwarded clock runs and the reset is released
   * - ``realigns``
     - out
     - pulse per reset sequence, for the counter

Fragment router (``frag_router``, clk125)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``lane_frag_ready[8]``, ``lane_rd_req[8]``, ``lane_rd_valid[8]``, ``lane_rd_data[8][63:0]``, ``lane_rd_frag_end[8]``
     - both
     - lane FIFO read ports, as above, through the lane links. Every input is registered on entry. At most one of the eight ``lane_rd_req`` is high in a cycle
   * - ``lane_level[8][9:0]``
     - in
     - FIFO levels for the throttle, registered on entry
   * - ``st_we``, ``st_addr[7:0]``, ``st_wdata[8:0]``, ``st_rdata[8:0]``
     - both
     - stream table access from the gateway, bit 8 enable, bits 4:0 connection, read data two cycles after the address. Writes in the 256 cycles of the table sweep after reset are lost
   * - ``wr_valid``, ``wr_ready``, ``wr`` (``sram_wr_t``)
     - out/in
     - SRAM write words, through a skid buffer
   * - ``wr_done``
     - in
     - pulse per ``last`` word written, in order, registered on entry
   * - ``init_done``
     - in
     - SRAM cleared, registered on entry
   * - ``engine_ready[4]``
     - in
     - engine out of reset and its rows rewritten (synchronized), registered on entry
   * - ``upd_valid[4]``, ``upd_ready[4]``, ``upd[4]`` (``ring_upd_t``)
     - out/in
     - tail updates and syncs, one channel per port, from a register
   * - ``una_valid[4]``, ``una_ready[4]``, ``una[4]`` (``una_upd_t``)
     - in/out
     - una updates, one channel per port, into a one-entry register
   * - ``anc_req[4]``, ``anc_gnt[4]``, ``anc_conn[4][4:0]``, ``anc_block[4][6:0]``
     - in/out
     - anchor lookup from the stagers, into a one-entry register. ``anc_gnt`` is the channel's ready, so it can be high without ``anc_req``, and a request is taken on an edge where both are high. ``anc_conn`` is the absolute connection number
   * - ``anc_valid[4]``, ``anc_offset[16:0]``, ``anc_tail[63:0]``, ``anc_una[63:0]``
     - out
     - lookup answer, a one-cycle pulse on the asking port's ``anc_valid`` with the shared anchor and the 64-bit tail and una of the connection. One lookup runs at a time
   * - ``throttle[2]``
     - out
     - throttle of the left and right cable
   * - ``cnt_*``
     - out
     - counter pulses (``disabled_streams``, ``seq_gaps``)

A sync (``sync`` = 1) carries the absolute una and tail of one connection. The router sends one for each of the eight connections of a port after ``init_done`` and after every rising edge of that port's ``engine_ready``, before any other update to that port.

The una and anchor request channels of every port, and the stagers' read ports at the controller, take at most one transfer every other cycle. The ready outputs of the una and anchor channels stay low until the router runs, which is after ``init_done`` and the table sweep. An update is withdrawn when the port's engine drops out: ``upd_valid`` falls on the second edge after ``engine_ready`` falls at the router's port, and the withdrawn update is dropped, because the sync after the engine's return carries the absolute tail.

The router merges the answers of the eight lanes with an OR, so every lane must answer with the same latency, as the specification's section on the router sets out.

SRAM controller (``sram_ctrl``, clk125)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_valid``, ``wr_ready``, ``wr``
     - in/out
     - write words from the router, through a skid buffer. ``wr_ready`` comes from a register and falls one entry before the write queue is full
   * - ``wr_done``
     - out
     - pulse per ``last`` word, in order, on the edge that launches its data, 4 + ``LINK_STAGES`` edges after the write enters the command register
   * - ``rd_valid[4]``, ``rd_ready[4]``, ``rd[4]`` (``sram_rd_t``)
     - in/out
     - read requests from the stagers, 1 to 256 words, wrapping inside the ring. Each port lands in a one-entry register and takes at most one request every other cycle
   * - ``ret_valid``, ``ret_port[1:0]``, ``ret_data[63:0]``, ``ret_perr[7:0]``
     - out
     - read words in request order, with per-byte parity errors, each 9 + 2 x ``LINK_STAGES`` edges after its read enters the command register
   * - ``init_done``
     - out
     - SRAM cleared with good parity. No request is taken before it
   * - SRAM A and B pins
     - both
     - as in :doc:`interface`

The pins of each chip are driven by a pin stage of its own (``sram_io``, instances ``u_io_a`` and ``u_io_b``), each with its own copy of the controller's reset. The parameter ``LINK_STAGES`` (default 1, 2 at the top level) sets the register stages between the controller's command register and each pin stage, and the same number back for the read data. Every register of a pin is in its I/O cell: ODDRX1F for the clock, address, controls and write data, IDDRX1F for the read data, and a flop that drives the ``T`` input of the pin's ``BB`` buffer directly for the output enable of each data pin.

TCP engine (``tcp_engine``, clk62)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rx_valid``, ``rx_ready``, ``rx`` (``rx_seg_t``)
     - in/out
     - received segments
   * - ``upd_valid``, ``upd_ready``, ``upd`` (``ring_upd_t``)
     - in/out
     - tail updates and syncs
   * - ``cmd_valid``, ``cmd_ready``, ``cmd`` (``engine_cmd_t``)
     - in/out
     - configuration and supervisor events
   * - ``desc_valid``, ``desc_ready``, ``desc`` (``seg_desc_t``), ``desc_free[4:0]``
     - out/in
     - segment descriptors to the stager, and the free entries of their FIFO
   * - ``una_valid``, ``una_ready``, ``una`` (``una_upd_t``)
     - out/in
     - una updates to the router
   * - ``ready``
     - out
     - rows rewritten after reset
   * - ``outstanding``
     - out
     - some connection of the port has bytes in flight
   * - ``open_count[3:0]``
     - out
     - connections in ESTABLISHED

Segment stager (``seg_stager``, clk125)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``desc_valid``, ``desc_ready``, ``desc``
     - in/out
     - descriptors from the engine's FIFO. ``desc_ready`` comes from a flop and falls in the cycle after each take
   * - ``rd_valid``, ``rd_ready``, ``rd``
     - out/in
     - SRAM read requests, through a skid buffer
   * - ``ret_valid``, ``ret_port``, ``ret_data``, ``ret_perr``
     - in
     - SRAM read words, registered on entry and taken when ``ret_port`` is this port
   * - anchor lookup
     - both
     - as at the router, the request through a skid buffer and the answer registered on entry
   * - ``cfg`` (``port_cfg_t``), ``local_port[8][15:0]``, ``host_port[8][15:0]``
     - in
     - addresses and TCP ports
   * - ``tx_valid``, ``tx_ready``, ``tx_data[7:0]``, ``tx_last``
     - out/in
     - frame bytes to the MAC, from destination MAC to the last payload byte
   * - ``cnt_parity``, ``parity_conn[4:0]``, ``parity_seq[31:0]``
     - out
     - pulse per repeated parity error, with its connection and sequence number

The frame bytes of one frame come on consecutive cycles while ``tx_ready`` is high. ``tx_ready`` stays high for the whole frame once the MAC has taken its first byte.

RGMII MAC (``rgmii_mac``, rx_clk and clk125)
--------------------------------------------

The MAC has the clock ports ``clk125`` and ``rxc`` and one reset ``rst`` (clk125), from which it builds its receive-side reset. Both transmit streams enter through skid buffers, and received bytes leave from an output register of the receive FIFO.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``txc``, ``tx_ctl``, ``txd[3:0]``
     - out
     - RGMII transmit pins, through ODDRX1F
   * - ``rxc``, ``rx_ctl``, ``rxd[3:0]``
     - in
     - RGMII receive pins, through IDDRX1F on ``rxc``
   * - ``a_valid``, ``a_ready``, ``a_data``, ``a_last``
     - in/out
     - frames from the stager
   * - ``b_valid``, ``b_ready``, ``b_data``, ``b_last``
     - in/out
     - frames from the parser (replies and probes), served first at a frame boundary
   * - ``rx_valid``, ``rx_ready``, ``rx_data[7:0]``, ``rx_last``
     - out/in
     - good received frames without preamble and FCS, clk125
   * - ``rx_rst_req``
     - in
     - receive reset request (clk125 level)
   * - ``cnt_tx_frames``, ``cnt_rx_frames``, ``cnt_fcs_errors``, ``cnt_len_errors``, ``cnt_overflows``
     - out
     - counter pulses in clk125

Receive parser (``rx_parser``, clk125)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rx_valid``, ``rx_ready``, ``rx_data``, ``rx_last``
     - in/out
     - frames from the MAC, through a skid buffer
   * - ``cfg``, ``local_port[8]``, ``host_port[8]``
     - in
     - as at the stager, ``cfg.host_mac`` unused
   * - ``seg_valid``, ``seg_ready``, ``seg`` (``rx_seg_t``)
     - out/in
     - TCP segments to the engine's event FIFO
   * - ``reply_valid``, ``reply_ready``, ``reply_data``, ``reply_last``
     - out/in
     - ARP replies, echo replies, gateway replies and probes to the MAC, through a skid buffer
   * - ``probe_req``
     - in
     - pulse, send an ARP request for ``cfg.host_ip``, registered on entry
   * - ``host_mac[47:0]``, ``host_mac_valid``
     - out
     - learned by ARP
   * - ``gw_req_valid``, ``gw_req_ready``, ``gw_req[63:0]``
     - out/in
     - gateway commands, one per 64-bit word of a datagram
   * - ``gw_rsp_valid``, ``gw_rsp[63:0]``
     - in
     - gateway answers, in order, registered on entry
   * - ``frame_seen``
     - out
     - pulse per frame addressed to the board

Register gateway (``reg_gateway``) and outage supervisor (``outage_supervisor``), clk125
---------------------------------------------------------------------------------------

The gateway serves the four parsers' command channels round robin, one command at a time, and answers each on the channel that sent it. Each port's addresses and TCP ports are kept next to its stager and parser in a ``port_settings`` unit, which the gateway writes and reads over a settings bus, described below. The supervisor takes ``frame_seen[4]``, the synchronized ``outstanding[4]`` and the settings ``silence_us``, ``probe_us`` and ``outage_us`` (16 bits each), drives ``probe_req[4]`` and sends CMD_OUTAGE and CMD_RETURN into the engines' command FIFOs. It registers every input on entry. The register map is in :doc:`interface`.

Every input of the gateway enters a flop, including the status word, the counter pulses, ``st_rdata``, ``set_rdata[4]``, ``engine_ready[4]`` and ``cmd_ready[4]``. Each parser's command lands in a one-entry register, and ``gw_req_ready`` comes from a flop, so a channel takes at most one command every other cycle. Supervisor commands enter through a skid buffer per port and the engine commands leave through one. A changed setting is offered to an engine only while that engine's ``cmd_ready`` was high in the cycle before and neither the changed-setting flags nor the settings changed in that cycle, so that a supervisor command never waits behind a setting held by a stalled engine. Supervisor commands go first.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Top level
     - Meaning
   * - ``ST_READ_LATENCY``
     - 0
     - 0
     - register stages on the stream-table round trip. A table read waits 3 + ``ST_READ_LATENCY`` cycles for ``st_rdata``
   * - ``SET_READ_LATENCY``
     - 0
     - 4
     - register stages on the settings-bus round trip, out and back. A settings read waits 5 + ``SET_READ_LATENCY`` cycles for ``set_rdata``

Port settings (``port_settings``), clk125, one per port
-------------------------------------------------------

The unit holds the port's board MAC, board IP, host IP and the local and host TCP ports of its eight connections, with the reset defaults of the register map, and gives them to the port's stager and parser as ``cfg`` (``port_cfg_t``), ``local_port[8]`` and ``host_port[8]``. ``cfg.host_mac`` is the ``host_mac[47:0]`` input (learned by ARP, or the default), registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``set_we``
     - in
     - one-cycle write strobe, given only for a writable register of the address block (0x0001xx) or the TCP port block (0x0002xx)
   * - ``set_tcp``
     - in
     - 1 for the TCP port block, 0 for the address block
   * - ``set_addr[5:0]``
     - in
     - register address bits 5 to 0: port in bits 5 to 4 and register in bits 3 to 0 for the address block; host side in bit 5 and connection in bits 4 to 0 for the TCP port block
   * - ``set_data[31:0]``
     - in
     - write data
   * - ``rd_data[31:0]``
     - out
     - value of the register that ``set_tcp`` and ``set_addr`` name, three cycles after them, whichever port the address names
   * - ``host_mac[47:0]``
     - in
     - the port's host MAC

The gateway drives every bus signal from registers. ``set_tcp``, ``set_addr`` and ``set_data`` follow the current command's address and data one cycle behind, and ``set_we`` pulses in the cycle after the answer. Each unit registers the bus on entry, so a write lands two cycles after the answer plus the link stages (four cycles at the top level), and ``rd_data`` follows three cycles after the address that reaches the unit. The top level inserts the same number of stages on every port's bus and read data, and ``SET_READ_LATENCY`` must equal their sum. About 80 wires leave the gateway this way, instead of every port's 160 address bits and 256 TCP port bits in parallel.

Links between regions
---------------------

The top level (``rtl/top/readout_top.sv``) places register stages between the regions. A ``skid_link`` is a chain of ``skid_buffer`` stages for a valid/ready channel, at full rate, and a ``pipe_reg`` is a chain of plain registers. Each adds one cycle per stage. ``PORT_LINKS`` is 2 and ``LANE_LINKS`` is 1.

.. list-table::
   :header-rows: 1

   * - Link (in ``g_port[n]`` unless named)
     - Cell
     - Stages
     - Signals
   * - ``g_cable[s].g_lane[k].u_link_up``, ``u_link_down``
     - ``pipe_reg``
     - ``LANE_LINKS`` each way, equal for every lane
     - lane FIFO read ports and levels
   * - ``u_link_throttle``
     - ``pipe_reg``
     - 1, then a flop at the pin
     - throttles
   * - ``u_link_status``
     - ``pipe_reg``
     - 2
     - status word and counter pulses to the gateway
   * - ``u_link_rd``, ``u_link_ret``
     - ``skid_link``, ``pipe_reg``
     - ``PORT_LINKS``
     - SRAM read requests and read words
   * - ``u_link_anc_req``, ``u_link_anc``
     - ``skid_link``, ``pipe_reg``
     - ``PORT_LINKS``
     - anchor requests and answers
   * - ``u_link_upd``, ``u_link_una``
     - ``skid_link``
     - ``PORT_LINKS``
     - tail updates and una updates
   * - ``u_link_cmd``
     - ``skid_link``
     - ``PORT_LINKS``
     - engine commands
   * - ``u_link_gw_req``, ``u_link_gw_rsp``
     - ``skid_link``, ``pipe_reg``
     - ``PORT_LINKS``
     - gateway commands and answers
   * - ``u_link_probe``, ``u_link_frame_seen``
     - ``pipe_reg``
     - ``PORT_LINKS``
     - supervisor probe requests and frame pulses
   * - ``u_link_set``, ``u_link_set_rdata``
     - ``pipe_reg``
     - ``PORT_LINKS`` each way
     - settings bus and its read data
   * - ``u_link_parity``
     - ``pipe_reg``
     - ``PORT_LINKS``
     - parity events
   * - ``u_link_engine_status``
     - ``pipe_reg``
     - ``PORT_LINKS``, after the synchronizer
     - ``engine_ready`` and ``outstanding`` in clk125
   * - ``u_link_mac_a``, ``u_link_mac_b``, ``u_link_mac_rx``
     - ``skid_link``
     - 2 for port 2, 1 for the others
     - MAC byte streams, because the pins of port 2 lie far from its quadrant
   * - ``u_link_rx_rst``
     - ``pipe_reg``
     - ``PORT_LINKS`` plus the MAC links
     - receive reset request

Each stage of a ``skid_link`` takes a copy of the previous stage's reset, so stage n leaves reset n + 1 cycles after the link's reset and keeps its ``ready`` low until then. No unit counts cycles across a link except the gateway and the SRAM controller, whose parameters above cover them, and the router, which needs equal lane links. The descriptor and una FIFOs are built with ``OUTPUT_REG`` set: the word leaves from a register at the reader, which adds one cycle, and the FIFO holds one word more than its ``wr_free`` shows. Every event FIFO keeps ``wr_free`` in a register, computed from a registered copy of the synchronized read pointer, so it sees a read two write-clock cycles late and never shows more room than there is.

