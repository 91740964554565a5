Board Interface
===============

You see the image through its pins, through four TCP byte streams per port, and through the register gateway. This page gives what each of them does, precisely enough to verify against. The record and TCP rules are in :doc:`specification`, and the ball of every port is in :doc:`pinout`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Function
   * - ``clk25``
     - in
     - LVCMOS25
     - 25 MHz oscillator, +/-100 ppm
   * - ``fclk_l``, ``fclk_r``
     - in
     - LVDS
     - 200 MHz forwarded clock of the left and right cable, data on both edges
   * - ``lane_l[3:0]``, ``lane_r[3:0]``
     - in
     - LVDS
     - lanes 0 to 3 and 4 to 7, 400 Mb/s 8b/10b, bit ``a`` first
   * - ``throttle_l``, ``throttle_r``
     - out
     - LVDS
     - high asks the cable's front end to stop between fragments
   * - ``rgmii_txc[n]``, ``rgmii_tx_ctl[n]``, ``rgmii_txd[4n+3:4n]``
     - out
     - LVCMOS25
     - RGMII transmit of port n, clock edge-aligned with data (the PHY adds the delay)
   * - ``rgmii_rxc[n]``, ``rgmii_rx_ctl[n]``, ``rgmii_rxd[4n+3:4n]``
     - in
     - LVCMOS25
     - RGMII receive of port n, clock centred by the PHY's internal delay
   * - ``mdc``, ``mdio``
     - out, inout
     - LVCMOS25
     - PHY management, driven from the MDIO register
   * - ``phy_reset_n``
     - out
     - LVCMOS25
     - low while the board is in reset or the PHY reset bit is set
   * - ``sram_a_clk``, ``sram_b_clk``
     - out
     - LVCMOS33
     - clk125 inverted
   * - ``sram_x_addr[18:0]``, ``sram_x_ce_n``, ``sram_x_we_n``, ``sram_x_bw_n[3:0]``
     - out
     - LVCMOS33
     - SRAM address and commands, registered in the PIO
   * - ``sram_x_dq[35:0]``
     - inout
     - LVCMOS33
     - ``dq[9k+7:9k]`` is byte lane k of the chip and ``dq[9k+8]`` its parity, SRAM A holding lanes 0 to 3 and SRAM B lanes 4 to 7. Output data, input data and the output enable of every pin are registered in the PIO, and the FPGA drives the pins only in the cycle of each write's data

TCP streams
-----------

Port n (0 to 3) has board MAC 02:00:00:00:00:0n and IP 10.1.n.2 after reset. Connection c = 8n + k connects from board TCP port 49152 + c to the host's port 5001 + k at 10.1.n.1. The board opens each connection itself as soon as the SRAM is cleared, so the host must listen on the eight ports. Every opening starts with the 16-byte resume header and continues with the connection's record stream from the resume offset R. The board never sends a FIN. A connection that the host resets reopens after the hold-off and resumes at the last acknowledged byte.

A host that reads the streams must:

* skip F minus R bytes after each resume header, then parse records of 8 + length bytes;
* check each record's CRC to find a record damaged in SRAM;
* expect a new opening, with a new resume header, after any reset of its side or of the board.

Register gateway
----------------

Each port answers UDP datagrams sent to its IP address on port 7000. The payload is a sequence of 64-bit commands, each of 8 control bits, 24 address bits and 32 data bits, sent most significant byte first. The board executes the commands in order and returns one datagram with one 64-bit answer per command, to the sender's address and port. An answer repeats the control and address fields. For a read it carries the register's value in the data field, and for a write it repeats the written data. This follows "FPGA Communications Based on Gigabit Ethernet", section "On-board Local Bus to UDP Gateway".

.. list-table::
   :header-rows: 1

   * - Control bit
     - Meaning
   * - 0
     - 1 reads, 0 writes
   * - 6 to 1
     - returned unchanged
   * - 7
     - set in the answer when the address is not mapped, or a write hits a read-only register

A datagram whose UDP payload is not a multiple of 8 bytes is answered for its whole commands only, so a payload of fewer than 8 bytes is answered with an empty datagram. A payload of more than 1,472 bytes is dropped.

Registers
~~~~~~~~~

Addresses count 32-bit registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000000
     - ID
     - R
     - 0x52445031
     - board identifier
   * - 0x000001
     - VERSION
     - R
     - 0x00010000
     - image version
   * - 0x000002
     - STATUS
     - R
     -
     - bit 0 SRAM cleared, bit 1 PLL locked, bit 2 left cable up, bit 3 right cable up, bit 4 + n lane n locked, bit 12 + p engine p ready, bit 20 left throttle, bit 21 right throttle
   * - 0x000003
     - CONTROL
     - RW
     - 0
     - bit 0 holds the engines in reset, bits 7:4 hold the receive side of ports 3:0 in reset, bit 8 holds the PHYs in reset
   * - 0x000004
     - MDIO
     - RW
     - 0
     - bit 0 MDC, bit 1 MDIO output, bit 2 MDIO output enable, bit 8 MDIO input (read only)
   * - 0x000010
     - COALESCE_US
     - RW
     - 100
     - longest wait of a partial segment, 0 to 100 µs
   * - 0x000011
     - RTO_MIN_US
     - RW
     - 200
     - smallest retransmission timeout
   * - 0x000012
     - RTO_MAX_US
     - RW
     - 1000
     - largest retransmission timeout, and the end of backoff
   * - 0x000013
     - HOLDOFF_US
     - RW
     - 1000
     - wait after a reset from the host before reopening
   * - 0x000014
     - SILENCE_US
     - RW
     - 200
     - time without frames, with data outstanding, before a port is silent
   * - 0x000015
     - PROBE_US
     - RW
     - 100
     - ARP probe period while silent
   * - 0x000016
     - OUTAGE_US
     - RW
     - 1000
     - unanswered probing before an outage is declared
   * - 0x000020 + n
     - ENABLE[n]
     - RW
     - 0xFF
     - bit k lets connection 8n + k open. Clearing a bit aborts that connection with a RST
   * - 0x000100 + 16n
     - BOARD_MAC_HI[n]
     - RW
     - 0x0200
     - MAC address bits 47:32 of port n
   * - 0x000101 + 16n
     - BOARD_MAC_LO[n]
     - RW
     - 0x0000000n
     - MAC address bits 31:0
   * - 0x000102 + 16n
     - BOARD_IP[n]
     - RW
     - 10.1.n.2
     - IPv4 address of port n
   * - 0x000103 + 16n
     - HOST_IP[n]
     - RW
     - 10.1.n.1
     - host of port n
   * - 0x000104 + 16n, 0x000105 + 16n
     - HOST_MAC_HI[n], HOST_MAC_LO[n]
     - R
     - 02:00:00:00:01:0n
     - host MAC address, as last learned by ARP
   * - 0x000200 + c
     - LOCAL_PORT[c]
     - RW
     - 49152 + c
     - board TCP port of connection c
   * - 0x000220 + c
     - HOST_PORT[c]
     - RW
     - 5001 + (c mod 8)
     - host TCP port of connection c
   * - 0x001000 + s
     - STREAM[s]
     - RW
     - s < 32: 0x100 + s, else 0
     - bit 8 enables stream s, bits 4:0 name its connection
   * - 0x002000 + i
     - COUNTER[i]
     - R
     - 0
     - event counters, 32 bits, wrapping, listed below. A read returns every event counted at least 100 clk125 cycles (0.8 µs) before it, because the counts are gathered into one block RAM by a sweep
   * - 0x002041
     - PARITY_CONN
     - R
     - 0
     - connection of the last repeated parity error
   * - 0x002042
     - PARITY_SEQ
     - R
     - 0
     - sequence number of the segment with that error

Address, port and TCP port registers take effect at the next connection opening. They should be written while the connections concerned are disabled.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Counts
   * - 0 + n
     - fragments of lane n dropped for a bad CRC
   * - 8 + n
     - fragments of lane n dropped for a bad length or framing
   * - 16 + n
     - fragments of lane n dropped for a code violation
   * - 24 + n
     - fragments of lane n dropped because its FIFO was full
   * - 32, 33
     - realignments of the left and right cable
   * - 34
     - fragments of disabled streams
   * - 35
     - per-stream sequence gaps
   * - 36 + n
     - frames sent by port n
   * - 40 + n
     - frames received by port n
   * - 44 + n
     - frames of port n dropped for a bad FCS
   * - 48 + n
     - frames of port n dropped for a bad length
   * - 52 + n
     - frames of port n dropped because the receive FIFO was full
   * - 56
     - repeated SRAM parity errors
   * - 57 + n
     - outages declared on port n
   * - 61 + n
     - ARP probes sent by port n

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register datagrams from two ports that address one register
     - the gateway executes one command at a time and serves the ports round robin, one command each in turn, so commands of two datagrams interleave. Each command is atomic, and a read returns the value after every command executed before it
   * - a STREAM write while fragments of that stream flow
     - a fragment whose first word the router has read is written under the old entry. The next fragment uses the new entry
   * - a write to COALESCE_US, RTO_MIN_US, RTO_MAX_US, HOLDOFF_US or ENABLE while the engine runs
     - the value reaches the engine as a command. It applies from the first event after the command, and a timer already running keeps its deadline
   * - an acknowledgment and a retransmission timeout for one connection in one engine cycle
     - the acknowledgment is processed first because received segments have priority. The timer check follows as a later service event and finds the timer restarted if the acknowledgment freed data
   * - an acknowledgment and a tail update for one connection in one cycle
     - the acknowledgment is processed first, the tail update in the next cycle, and each sees the other's result through the pipeline's forwarding
   * - router writes and stager reads of one ring word
     - the order is free in SRAM. No segment covers a byte whose write has not been reported, and the router never writes a byte that is not yet acknowledged, so no read returns a byte that changes afterwards
   * - two stagers' reads
     - served round robin, one request each
   * - ARP probe and stager frame on one port
     - replies and probes go first at the next frame boundary. A frame once started is never interrupted
   * - an engine reset (CONTROL bit 0) during traffic
     - every connection of every port closes without a RST and reopens after the bit is cleared, resuming at its last acknowledged byte. The hosts see a new SYN while still holding the old connection, answer it with an acknowledgment, and the board clears it with a RST before its next SYN
   * - a receive reset (CONTROL bits 7:4) during a frame
     - the frame in progress is dropped, committed frames are delivered
   * - a STREAM command during the SRAM clear after a clk125 reset
     - it is executed once the clear has ended (STATUS bit 0), because the router loads the table's defaults during the clear. The gateway executes one command at a time, so the commands behind it, of every port, wait until then
