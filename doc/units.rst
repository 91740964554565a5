Unit Interfaces
===============

The units talk through valid/ready handshakes, pulses and two-cycle block-RAM reads. A transfer takes place on a rising edge where both ``valid`` and ``ready`` are high. ``valid`` never waits for ``ready``, and the payload holds while ``valid`` is high and ``ready`` is low. The shared types are in ``rtl/common/readout_pkg.sv``, and the clock-crossing cells are ``sync_bit``, ``reset_sync`` and ``async_fifo`` in ``rtl/common``. Every reset input is active high and asserted asynchronously.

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

The write side takes ``word_valid``, ``word``, ``frag_commit`` and ``frag_drop`` from ``lane_rx``. A fragment that does not fit is dropped and reported on ``overflow`` (pulse, dclk).

.. list-table::
   :header-rows: 1

   * - Port (clk125)
     - Dir
     - Meaning
   * - ``frag_ready``
     - out
     - at least one committed fragment has not been read
   * - ``rd_req``
     - in
     - read the next word, one per cycle at most
   * - ``rd_valid``, ``rd_data[63:0]``
     - out
     - the word, two cycles after ``rd_req``
   * - ``rd_frag_end``
     - in
     - given with the ``rd_req`` of a fragment's last word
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
     - lane FIFO read ports, as above
   * - ``lane_level[8][9:0]``
     - in
     - FIFO levels for the throttle
   * - ``st_we``, ``st_addr[7:0]``, ``st_wdata[8:0]``, ``st_rdata[8:0]``
     - both
     - stream table access from the gateway, bit 8 enable, bits 4:0 connection, read data two cycles after the address
   * - ``wr_valid``, ``wr_ready``, ``wr`` (``sram_wr_t``)
     - out/in
     - SRAM write words
   * - ``wr_done``
     - in
     - pulse per ``last`` word written, in order
   * - ``init_done``
     - in
     - SRAM cleared
   * - ``engine_ready[4]``
     - in
     - engine out of reset and its rows rewritten (synchronized)
   * - ``upd_valid[4]``, ``upd_ready[4]``, ``upd[4]`` (``ring_upd_t``)
     - out/in
     - tail updates and syncs, one channel per port
   * - ``una_valid[4]``, ``una_ready[4]``, ``una[4]`` (``una_upd_t``)
     - in/out
     - una updates, one channel per port
   * - ``anc_req[4]``, ``anc_gnt[4]``, ``anc_conn[4][4:0]``, ``anc_block[4][6:0]``
     - in/out
     - anchor lookup from the stagers
   * - ``anc_valid[4]``, ``anc_offset[16:0]``, ``anc_tail[63:0]``, ``anc_una[63:0]``
     - out
     - lookup answer, a one-cycle pulse on the asking port's ``anc_valid`` with the shared anchor and the 64-bit tail and una of the connection. ``anc_conn`` is the absolute connection number, and ``anc_gnt`` takes the request like a ready
   * - ``throttle[2]``
     - out
     - throttle of the left and right cable
   * - ``cnt_*``
     - out
     - counter pulses (``disabled_streams``, ``seq_gaps``)

A sync (``sync`` = 1) carries the absolute una and tail of one connection. The router sends one for each of the eight connections of a port after ``init_done`` and after every rising edge of that port's ``engine_ready``, before any other update to that port.

SRAM controller (``sram_ctrl``, clk125)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_valid``, ``wr_ready``, ``wr``
     - in/out
     - write words from the router
   * - ``wr_done``
     - out
     - pulse per ``last`` word, in order, once its data has been driven
   * - ``rd_valid[4]``, ``rd_ready[4]``, ``rd[4]`` (``sram_rd_t``)
     - in/out
     - read requests from the stagers, 1 to 256 words, wrapping inside the ring
   * - ``ret_valid``, ``ret_port[1:0]``, ``ret_data[63:0]``, ``ret_perr[7:0]``
     - out
     - read words in request order, with per-byte parity errors
   * - ``init_done``
     - out
     - SRAM cleared with good parity
   * - SRAM A and B pins
     - both
     - as in :doc:`interface`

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
     - descriptors from the engine's FIFO
   * - ``rd_valid``, ``rd_ready``, ``rd``
     - out/in
     - SRAM read requests
   * - ``ret_valid``, ``ret_port``, ``ret_data``, ``ret_perr``
     - in
     - SRAM read words, taken when ``ret_port`` is this port
   * - anchor lookup
     - both
     - as at the router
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

The MAC has the clock ports ``clk125`` and ``rxc`` and one reset ``rst`` (clk125), from which it builds its receive-side reset.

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
     - frames from the MAC
   * - ``cfg``, ``local_port[8]``, ``host_port[8]``
     - in
     - as at the stager, ``cfg.host_mac`` unused
   * - ``seg_valid``, ``seg_ready``, ``seg`` (``rx_seg_t``)
     - out/in
     - TCP segments to the engine's event FIFO
   * - ``reply_valid``, ``reply_ready``, ``reply_data``, ``reply_last``
     - out/in
     - ARP replies, echo replies, gateway replies and probes to the MAC
   * - ``probe_req``
     - in
     - pulse, send an ARP request for ``cfg.host_ip``
   * - ``host_mac[47:0]``, ``host_mac_valid``
     - out
     - learned by ARP
   * - ``gw_req_valid``, ``gw_req_ready``, ``gw_req[63:0]``
     - out/in
     - gateway commands, one per 64-bit word of a datagram
   * - ``gw_rsp_valid``, ``gw_rsp[63:0]``
     - in
     - gateway answers, in order
   * - ``frame_seen``
     - out
     - pulse per frame addressed to the board

Register gateway (``reg_gateway``) and outage supervisor (``outage_supervisor``), clk125
---------------------------------------------------------------------------------------

The gateway serves the four parsers' command channels round robin, one command at a time, and answers each on the channel that sent it. Each port's addresses and TCP ports are kept next to its stager and parser in a ``port_settings`` unit, which the gateway writes and reads over a settings bus, described below. The supervisor takes ``frame_seen[4]``, the synchronized ``outstanding[4]`` and the settings ``silence_us``, ``probe_us`` and ``outage_us`` (16 bits each), drives ``probe_req[4]`` and sends CMD_OUTAGE and CMD_RETURN into the engines' command FIFOs. The register map is in :doc:`interface`.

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
     - value of the register that ``set_tcp`` and ``set_addr`` name, two cycles after them, whichever port the address names
   * - ``host_mac[47:0]``
     - in
     - the port's host MAC

The gateway drives every bus signal from registers. ``set_tcp``, ``set_addr`` and ``set_data`` follow the current command's address and data one cycle behind; ``set_we`` pulses in the cycle after the answer. Each unit registers the bus on entry, so a write lands two cycles after the answer, and the gateway takes ``rd_data`` of the addressed port three cycles after the command's decode. About 80 wires leave the gateway this way, instead of every port's 160 address bits and 256 TCP port bits in parallel.

