Readout Board Image Specification
=================================

The image runs on an LFE5U-85F, speed grade 7, in the 554-ball package (83,640 LUT4, 208 EBR, 259 user I/O). It takes fragments from two front-end cables of four lanes each, stores them per connection in two external 512Kx36 SRAMs and sends them to surface hosts as TCP byte streams over four RGMII gigabit ports. Every byte stays in its connection's 128 KiB retransmission ring until the host acknowledges it, so a lost frame or a dark link costs time but never data.

The pins, registers and conflict outcomes that you see from outside the device are in :doc:`interface`. The internal unit ports are in :doc:`units`. The pin and bank plan is in :doc:`pinout`.

Data path
---------

Each lane is captured by an IDDRX2F cell, aligned on commas, decoded and checked. A fragment whose CRC is good is committed to its lane FIFO. The router reads committed fragments, looks the stream up in the stream table and writes the fragment whole, as a record, at the tail of its connection's ring. A sender engine per port decides what each connection sends. A stager per port fetches the payload from SRAM, sums it, builds the headers with the finished checksums and hands the frame to its MAC. Acknowledgments come back through the MAC and the receive parser to the engine, which frees the acknowledged bytes.

Each unit is placed in its own region of the floorplan (:doc:`floorplan`). Every signal that crosses a region boundary leaves a flop and enters one, and the top level adds register stages between the port quadrants, the cable edges and the middle of the device. The stages and the latencies that they add are listed in :doc:`units`.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Module
   * - Link receiver
     - 8
     - dclk_l, dclk_r
     - ``lane_rx``, ``lane_fifo``
   * - Cable monitor
     - 2
     - clk125
     - ``cable_monitor``
   * - Fragment router and buffer writer
     - 1
     - clk125
     - ``frag_router``
   * - SRAM controller with parity
     - 1 (two PHYs)
     - clk125
     - ``sram_ctrl``
   * - TCP sender engine
     - 4
     - clk62
     - ``tcp_engine``
   * - Segment stager
     - 4
     - clk125
     - ``seg_stager``
   * - Receive parser
     - 4
     - clk125
     - ``rx_parser``
   * - RGMII MAC
     - 4
     - rx_clk[n], clk125
     - ``rgmii_mac``
   * - Register gateway, statistics, outage supervisor
     - 1
     - clk125
     - ``reg_gateway``, ``outage_supervisor``
   * - Port settings (addresses and TCP ports)
     - 4
     - clk125
     - ``port_settings``

Lane format
-----------

Each lane is a 400 Mb/s 8b/10b stream. A 10-bit character is sent with bit ``a`` first (the LSB of the 10-bit code as written ``jhgfiedcba``), with running disparity as in IEEE 802.3 clause 36. The forwarded clock runs at 200 MHz and both of its edges carry data. The first bit after any rising edge of the forwarded clock has no fixed relation to character boundaries, so alignment uses commas.

.. list-table::
   :header-rows: 1

   * - Character
     - Use
   * - K28.5
     - idle, sent between fragments, at least two after every fragment
   * - K27.7
     - start of fragment
   * - K29.7
     - end of fragment
   * - D.x.y
     - header, payload and CRC bytes

A fragment is K27.7, a 4-byte header, the payload, a 4-byte CRC and K29.7. Multi-byte fields are big-endian except the CRC.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - stream number (0 to 255)
   * - 1
     - per-stream sequence number, incremented by one per fragment of that stream, modulo 256
   * - 2, 3
     - payload length in bytes, 56 to 1,024
   * - 4 to 3+L
     - payload
   * - 4+L to 7+L
     - CRC-32 over bytes 0 to 3+L

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). Its least significant byte is sent first, as in the Ethernet FCS, so the residue over the bytes 0 to 7+L is the constant 0xDEBB20E3 (before the final XOR) when the fragment is intact.

The link receiver drops a fragment whole and counts it when any of these holds:

* the CRC does not match;
* the length is below 56 or above 1,024, or K29.7 does not follow exactly 8+L data bytes after K27.7;
* a code violation or disparity error occurs between K27.7 and K29.7;
* K27.7 arrives inside a fragment (the first fragment is dropped, the new one is taken).

The router then drops and counts a fragment whose stream is not enabled in the stream table. Sequence numbers are checked per stream. A fragment whose sequence number is not the previous one plus one is still stored, and the gap is counted in ``seq_gaps``. The first fragment of a stream after a clk125 reset sets the expected number.

Records and the TCP byte stream
-------------------------------

The router stores each fragment as one record. A record is the fragment's header, payload and CRC, bytes 0 to 7+L, so a record is 64 to 1,032 bytes long. The delimiters are not stored.

Every connection carries a byte stream of records. Each connection counts its stream offset in bytes from zero at the release of the clk125 reset. Records of one stream keep their order in the connection. Records of different streams that share one connection interleave in router service order, which is left free. With the default stream table every connection is fed by one lane, so each connection's byte stream is fully determined by the lane input.

Each time a TCP connection opens, the first 16 bytes that it carries are the resume header, and the stream follows it from the resume point.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - resume offset R, the stream offset of the byte that follows the header (big-endian)
   * - 8 to 15
     - first record offset F, the stream offset of the first record that starts at or after R (big-endian)

The resume point R is the connection's last acknowledged stream offset (zero at the first open). The host discards the F minus R bytes that follow the header and then parses records. F equals R when R is at a record boundary.

Stream table and connections
----------------------------

The stream table has 256 entries, one per stream number, each with an enable bit and a 5-bit connection number. Connection c belongs to port c/8. The reset default enables streams 0 to 31 and maps stream s to connection s, so lane n, which carries streams 4n to 4n+3, feeds four connections of port n/2.

A write to the table takes effect between two fragments. A fragment that the router has started to write is finished under the old entry.

Connection c of port p has these reset defaults. The registers that change them are in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Field
     - Default
   * - board MAC address of port p
     - 02:00:00:00:00:0p
   * - board IP address of port p
     - 10.1.p.2
   * - host IP address of port p
     - 10.1.p.1
   * - host MAC address of port p
     - 02:00:00:00:01:0p, replaced by the address that ARP resolves
   * - local TCP port of connection c
     - 49152 + c
   * - host TCP port of connection c
     - 5001 + (c mod 8)
   * - register gateway UDP port
     - 7000 on every port

Retransmission rings and SRAM
-----------------------------

The two SRAMs run in lockstep as one memory of 512K words of 64 data bits and 8 parity bits. Connection c owns word addresses c x 16,384 to c x 16,384 + 16,383, a 128 KiB ring. The byte at stream offset o of connection c is in word c x 16,384 + (o mod 131,072)/8, byte lane o mod 8. Byte lane k is bits 8k+7 to 8k of the 64-bit word. Lanes 0 to 3 are in SRAM A and lanes 4 to 7 in SRAM B. Each byte has its own parity bit, even parity over the nine bits, so the parity bit is the XOR of the byte.

Bytes are written with byte enables, so a record that starts inside a word is written without a read-modify-write. After the clk125 reset the controller writes every word with zeros and good parity (524,288 cycles, 4.2 ms) and only then reports ``init_done``. No connection opens before ``init_done``.

One scheduler serves router writes and stager reads. It keeps a direction for at least eight words while the other direction has work, and inserts one idle cycle at every change of direction. The router reports a new tail for a record only after the controller reports the record's last word written, so a segment never covers a byte that is not yet in SRAM.

Parity is checked only on the byte lanes that belong to the segment being fetched. A parity error makes the stager fetch the same burst again once. If the error repeats, the data is sent as read, with checksums computed over what was read, and the event is counted in ``parity_errors`` with its connection and sequence number stored in ``parity_last``. A stored error therefore never stalls a connection, and the host finds the damaged record by its CRC.

Free space, anchors and the throttle
------------------------------------

The router keeps for every connection its 64-bit ``tail`` (stream offset after the last record written and reported) and its ``una`` (the last acknowledged stream offset that the engine reported). It also keeps an anchor table of 128 entries per connection. Anchor b holds the ring offset of the record that contains ring offset 1,024 x b, or that starts exactly there. A record of up to 1,032 bytes crosses at most two such boundaries, so it writes at most two anchors.

A resume walk starts at the anchor of the 1 KiB block that contains R, which is at most 1,023 + 1,031 = 2,054 bytes below R. The bytes from there to R must survive until the connection reopens, so the router counts them as occupied.

::

   free = 131,072 - 2,054 - (tail - una)

A record is written only when its length fits in ``free``. Otherwise its lane waits, which fills the lane FIFO. A cable's throttle is asserted while any connection that the cable fed within the last 1 ms has ``free`` below the headroom of 6,144 bytes, or while any of its four lane FIFOs holds more than 2,048 bytes. The throttle is released when neither holds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - clk25
     - oscillator on pin W2 (LLC_GPLL0T_IN)
     - 25 MHz
     - PLL reference only, through the PLL's dedicated input; no logic runs on it
   * - clk125
     - EHXPLLL CLKOP, VCO 625 MHz
     - 125 MHz
     - SRAM, router, stagers, parsers, MAC transmit, gateway
   * - clk62
     - EHXPLLL CLKOS
     - 62.5 MHz
     - sender engines
   * - rx_clk[0..3]
     - PHY RXC pins
     - 125 MHz +/- 100 ppm
     - MAC receive
   * - eclk_l, eclk_r
     - forwarded clock through ECLKSYNCB
     - 200 MHz
     - IDDRX2F cells only
   * - dclk_l, dclk_r
     - CLKDIVF (divide by 2) of the edge clock
     - 100 MHz
     - link receivers, write side of the lane FIFOs

Every crossing is built as an asynchronous crossing, including clk125 to clk62, because nextpnr times paths only within a clock and between related clocks of equal frequency, and its false-path command has no effect. The crossings are listed under `Clock crossings`_.

Link receiver
-------------

The IDDRX2F cell gives four bits per dclk cycle, oldest bit first in ``Q0``. The receiver shifts them into a 14-bit window and searches it for the comma pattern (0011111 or 1100000 in bits ``abcdeif``). Once a comma is found at one bit offset on three characters in a row, the offset is locked, and a 10-bit character is taken from the stream every 2.5 dclk cycles on average. Lock is lost when 16 code or disparity violations fall within 256 consecutive characters, and the search starts again. The window slides by one character, not by blocks of 256, because a burst of errors that straddles a block edge must not keep a bad lock. Counted from the character of the first violation to that of the sixteenth, both included, 16 violations within 256 characters lose the lock, and 16 spread over 257 characters keep it. Only characters received while locked are counted, and the count starts afresh at each lock. The decoder checks codes and running disparity, and the framer assembles bytes into 64-bit words, byte k of the record in bits 8(k mod 8)+7 to 8(k mod 8). The CRC runs over the bytes as they arrive.

Lane FIFO
---------

Each lane FIFO holds 512 words of 64 bits (4 KiB) in one EBR pair. A record starts at a word boundary, and its last word is padded with zeros. The write side advances its write pointer per word. At K29.7 with a good fragment it commits, which adds one to the commit count. A dropped fragment rewinds the write pointer to the word after the last committed fragment. The fragment is dropped, not stalled, when the FIFO has no room for it, and ``lane_overflows`` counts it.

Only the committed fragment count crosses to clk125, Gray-coded, so that it steps by one per fragment and a sample taken during its change is either the old or the new count. The reader takes each record's length from its header word. The read pointer crosses back to dclk, Gray-coded, for the free-space check, and it also steps by one per word.

The read side registers each read request and its end-of-record flag on entry, because they come from the router across the device, and gives the word three cycles after the request.

Fragment router
---------------

The router serves the eight lane FIFOs round robin, one whole record at a time. It fetches the header word of every lane that holds a committed record ahead of time, at most one fetch every other cycle, and chooses the next record only among lanes whose header has arrived. It looks the stream up, and then writes the record's words to SRAM shifted to the byte lane of the connection's tail, with byte enables on the first and last word. A record that crosses the end of its ring wraps to the ring's first word. The router writes an anchor for every 1 KiB boundary the record covers, and posts the record's new tail to a small in-order queue. When the controller reports the record's last word written, the router pops the queue, updates ``tail`` and sends a tail update with the absolute tail to the connection's engine.

The free-space check uses the router's write tail, which already counts records written but not yet reported, so it is stricter than the published tail. A cable has fed a connection recently when it wrote a record to it within the last 1.0 to 1.25 ms (the fed window is kept in ticks of 0.25 ms). While a port's engine is not ready, its update channel is withdrawn and a pending update is dropped, because the sync that follows the engine's return carries the absolute tail. The update is withdrawn two cycles after ``engine_ready`` falls at the router, because the router registers it on entry.

Every lane input is registered at the router, and the words of the eight lanes are merged with an OR, each idle lane cleared in its entry register. The router sends at most one lane request per cycle, and the top level gives every lane the same number of register stages each way, so at most one lane answers in any cycle. A lane with a different number of stages would corrupt the merged words. The una and anchor request channels of each port and the stagers' read ports at the controller land in one-entry registers with a registered ready, so each takes at most one transfer every other cycle (62.5 M per second).

Una updates from the engines carry the low 32 bits of the stream offset. The router extends them to 64 bits from its tail, because una never lags tail by 2^17 or more.

SRAM controller
---------------

The SRAMs are pipelined no-bus-latency parts (ZBT class, 3.3 V). The SRAM samples address and command at its clock edge n, samples write data at its edge n+2, and drives read data from tCO after its edge n+2 until tDOH after its edge n+3. Every SRAM pin has all of its registers in the PIO: ODDRX1F with both data inputs equal for outputs, IDDRX1F (rising sample ``Q0``) for the data inputs, and for each data pin a tristate register that drives the ``T`` input of its ``BB`` buffer directly, which nextpnr packs into the I/O logic. ``OE_N`` is tied low on the board, and the controller alone decides when the data bus is driven, with one idle cycle at each change of direction.

The SRAM clock is clk125 inverted, forwarded by an ODDRX1F cell (``D0`` = 0, ``D1`` = 1), so the SRAM samples its inputs in the middle of the 8 ns window in which the FPGA holds them. Its edge n therefore comes 4 ns after the FPGA edge that launched the command, plus the clock-to-pad delay that clock and data share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Status
   * - FPGA clock-to-pad, every SRAM output
     - 4.0 ns
     - assumed
   * - board flight, each way
     - 0.5 ns
     - assumed
   * - SRAM tCO
     - 3.2 ns
     - assumed
   * - SRAM tDOH
     - 1.5 ns
     - assumed
   * - SRAM setup and hold
     - 1.5 ns and 0.5 ns
     - assumed

The pins of each chip are driven by a pin stage of their own (``u_io_a``, ``u_io_b``), reset by its own copy of the controller's reset. ``LINK_STAGES`` register stages (two at the top level) lie between the controller's command register and each pin stage, and as many carry the read data back. The pin stage registers the command on entry and launches it from the ODDRX1F cells on the next edge.

A read launched at FPGA edge k is sampled by the SRAM at 8k + 4 + 4.0 + 0.5 = 8k + 8.5 ns. Its data is valid at the FPGA pins from 8k + 8.5 + 16 + 3.2 + 0.5 = 8k + 28.2 ns until 8k + 8.5 + 24 + 1.5 + 0.5 = 8k + 34.5 ns. The controller captures it at FPGA edge k+4 (8k + 32 ns), which leaves 3.8 ns of setup and 2.5 ns of hold less the input delay of the pad, and the word is seen in the fabric after edge k+5. Write data for a write launched at edge k is launched at edge k+2, and the tristate registers of all the chip's data pins turn their drivers on at the same edge, for that cycle only. The byte enables act through ``BW_N`` alone. Counted from the edge that loads a command into the controller's command register, a read word reaches ``ret_data`` 9 + 2 x ``LINK_STAGES`` edges later (13 at the top level), and the ``wr_done`` of a write's last word rises 4 + ``LINK_STAGES`` edges later (6), on the edge that launches its data. ``init_done`` rises two edges after the data of the last clear word. The testbench's SRAM model applies these delays. It sees every FPGA output, clock included, 4.5 ns after the FPGA pin changes in simulation, and its read data reaches the FPGA pins 0.5 ns after it drives them, with tCO and tDOH as above.

Requests are queued per direction. A write request is one word with its byte enables and a ``last`` flag, and the controller reports each ``last`` word in order once it has been driven with its data. A read request is a start word address within a ring and a word count of 1 to 256, and the words come back in order with the requesting port's number and a per-byte parity error flag. Reads of the four stagers are served round robin, one request at a time, and each stager's port takes at most one request every other cycle. A read that runs past the end of a ring wraps to the ring's first word. The controller takes no request before ``init_done``.

TCP sender
----------

Each engine serves the eight connections of its port. The state of one connection is one row of 360 bits. The 244 bits that only S2 uses are in block RAM, and the 116 bits that S1 checks are in distributed RAM, both read with one cycle of latency.

Connection states
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - CLOSED
     - not open, waiting for ``init_done``, the port's enable and the end of any hold-off
   * - SYN_SENT
     - SYN sent, waiting for SYN-ACK
   * - ESTABLISHED
     - sending the resume header and the stream
   * - HOLDOFF
     - reset received, waiting ``holdoff_us`` before reopening

The board opens every connection itself. The SYN carries an MSS option of 1,460 and a window-scale option of 0, and a window of zero. The initial sequence number is the engine's free-running 32-bit counter of clk62 cycles at the moment the SYN is built. A SYN-ACK whose acknowledgment is ISS+1 moves the connection to ESTABLISHED and is answered with an ACK. The effective MSS is the smaller of 1,460 and the host's MSS option (536 without one). The host's window is scaled by its window-scale option if the SYN-ACK carried one, and is limited to 131,071 bytes. The SYN is resent with the RTO rules below.

In SYN_SENT, a segment with ACK set whose acknowledgment is not ISS+1 is answered with a RST whose sequence number is that acknowledgment, and the SYN is then sent again after ``rto_min``. This is how a host that still holds an old connection after a board or engine reset is made to drop it.

A RST whose sequence number is inside the expected range moves the connection to HOLDOFF, from which it reopens after ``holdoff_us`` with a new ISS and resumes from its last acknowledged byte. The board never accepts data. It advertises a window of zero in every segment and ignores any payload that arrives, and it answers a FIN with a RST and a reopen.

Sequence space
~~~~~~~~~~~~~~

After the SYN, sequence number ISS+1 carries byte 0 of the resume header and ISS+17 carries stream offset R. Sequence numbers are compared by signed 32-bit difference, which is safe because no window exceeds 2^17 bytes. The header is always sent as a segment of its own, so every data segment lies inside one ring.

Sending
~~~~~~~

The usable window is the smaller of ``cwnd`` and the host's window, less the bytes in flight (``snd_nxt`` - ``snd_una``). A data segment takes the smaller of the MSS, the usable window and the bytes between ``snd_nxt`` and the tail. It is sent when it is a full MSS, when it resends bytes below ``snd_max``, or when the oldest byte after ``snd_nxt`` has waited ``coalesce_us`` (at most 100 µs). A segment never carries bytes at or beyond the tail.

When the host's window is zero and bytes wait, the persist timer sends a one-byte probe at ``snd_nxt`` each RTO, with backoff.

Acknowledgments
~~~~~~~~~~~~~~~

An acknowledgment above ``snd_una`` and at or below ``snd_max`` frees the bytes below it. The engine sends the new una to the router, clears the duplicate count and the backoff, restarts the retransmit timer if bytes remain in flight, and takes an RTT sample if the timed segment is covered and was not retransmitted. An acknowledgment equal to ``snd_una``, with data in flight and the window unchanged, is a duplicate. Any other acknowledgment is ignored except for its window.

Round-trip time
~~~~~~~~~~~~~~~

Times are counted in ticks of 64 clk62 cycles (1.024 µs). The first sample sets SRTT to the sample and RTTVAR to half of it. Later samples use shifts only:

::

   RTTVAR = RTTVAR + (|SRTT - sample| - RTTVAR) / 4
   SRTT   = SRTT + (sample - SRTT) / 8
   RTO    = SRTT + 4 x RTTVAR, limited to rto_min .. rto_max

A timeout doubles the RTO up to ``rto_max``. The defaults are ``rto_min`` 200 µs, ``rto_max`` 1 ms and an initial RTO of 1 ms.

Congestion control
~~~~~~~~~~~~~~~~~~

``cwnd`` starts at ten MSS and ``ssthresh`` at 131,072. In slow start (``cwnd`` below ``ssthresh``) each new acknowledgment adds the smaller of the acknowledged bytes and one MSS. In congestion avoidance the acknowledged bytes are added to ``bytes_acked``, and when that reaches ``cwnd`` it is reduced by ``cwnd`` and ``cwnd`` grows by one MSS. ``cwnd`` never exceeds 131,072.

On a timeout, ``ssthresh`` becomes half the bytes in flight (at least two MSS), ``cwnd`` becomes two MSS and ``snd_nxt`` goes back to ``snd_una`` (go-back-N). The loss window is two MSS rather than one because a host that receives a single segment may hold its acknowledgment for its delayed-ACK time.

On the third duplicate acknowledgment, ``ssthresh`` becomes half the bytes in flight (at least two MSS), ``cwnd`` becomes ``ssthresh`` and the segment at ``snd_una`` is sent again once. Further duplicates change nothing.

Silence and outages
~~~~~~~~~~~~~~~~~~~

The outage supervisor watches every port. A port is silent when data is outstanding on any of its connections and no frame has arrived for ``silence_us`` (200 µs). While silent, the supervisor sends an ARP request for the host's address every ``probe_us`` (100 µs), because a host answers ARP at once, whereas it rate-limits its answers to out-of-window TCP segments. A frame that arrives ends the silence.

Silence alone is not an outage, because 200 µs is less than a round trip under load. An outage is declared when the probes have stayed unanswered for ``outage_us`` (1 ms). The engine saves ``cwnd`` and ``ssthresh`` of a connection at every acknowledgment it accepts. A timeout during an outage restarts its timer and sends nothing, without changing ``cwnd`` or ``ssthresh``, because the probes alone find the return. Retransmitting into the dark link instead left a burst in flight at the return, whose duplicates set off fast retransmits that cut every window of the port, and the rings then overran the throttle point (``runs/model``). A timeout during silence before the outage is declared is handled as congestion. When an outage is declared, every connection of the port takes back its saved ``cwnd`` and ``ssthresh``. The first frame after an outage restarts the retransmission of every connection of the port from ``snd_una`` at once, with that window.

Settled details
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Rule
   * - RST acceptance
     - in ESTABLISHED a RST is accepted only when its sequence number equals IRS+1, because the board's window is zero. In SYN_SENT a RST that acknowledges ISS+1 is accepted
   * - segments for a CLOSED or HOLDOFF connection
     - ignored
   * - resume header
     - sent as soon as the connection is ESTABLISHED, without coalescing
   * - bytes in flight
     - ``snd_nxt`` - ``snd_una`` for the usable window and the halving, ``snd_max`` - ``snd_una`` for keeping the retransmit timer running
   * - duplicate acknowledgment
     - an acknowledgment equal to ``snd_una`` without SYN or FIN, with the window unchanged, while ``snd_max`` is above ``snd_una``. The test uses ``snd_max`` because go-back-N sets ``snd_nxt`` back to ``snd_una``. The count stops at 3, and a timeout or a new acknowledgment clears it
   * - acknowledgment above ``snd_nxt``
     - after go-back-N an accepted acknowledgment can cover bytes above ``snd_nxt``, which then moves up to it
   * - segments in ESTABLISHED
     - an acknowledgment or RST is taken only when its sequence number equals ``rcv_nxt`` (IRS+1)
   * - segments in SYN_SENT
     - an ACK of ISS+1 without SYN is ignored. Any other ACK is answered with a RST, and the SYN is then sent again by the retransmit timer
   * - host window
     - the SYN-ACK window is taken unscaled, later windows are scaled
   * - persist probe
     - a timeout with a zero host window sets ``snd_nxt`` back to ``snd_una`` and sends one byte there, which counts in ``snd_max``, and ``cwnd`` is kept
   * - RTT samples
     - taken from data segments only. Each opening starts again with the initial RTO, ``cwnd`` of ten MSS and ``ssthresh`` of 131,072
   * - ``bytes_acked``
     - cleared by a congestion timeout and by a fast retransmit, kept by an outage restore and by a timeout during an outage
   * - timeouts that are not congestion
     - a timeout during an outage and a persist-probe timeout change neither ``ssthresh`` nor ``bytes_acked``. The persist probe is sent during an outage too, because it is one byte
   * - enable bit cleared before ESTABLISHED
     - a connection in SYN_SENT or HOLDOFF goes to CLOSED without a RST. A disabled connection keeps a sync that arrives and opens when its bit is set
   * - RST in SYN_SENT with a wrong acknowledgment
     - ignored, without an answer
   * - CMD_RETURN
     - clears the duplicate count as it restarts from ``snd_una``
   * - sync update
     - acts only on a CLOSED connection waiting for it. For any other connection it is taken as a tail update
   * - resume point
     - R is the engine's ``snd_una`` at the opening, carried in the header descriptor's ``offset``, because the router's una can lag the engine's
   * - stale resume header
     - a header descriptor whose R is below the router's una has been acknowledged already, so the stager sends F = R without a walk. A walk stops after 33 records, which covers the 2,054-byte reserve at 64 bytes per record
   * - descriptors at a reset
     - either reset empties the event FIFOs, so descriptors queued before a clk62 reset are dropped and later retransmitted
   * - CMD_ENABLE
     - ``value[7:0]`` is the mask of the port's connections. A connection whose bit is cleared is closed with a RST (sequence number ``snd_nxt``) and stays CLOSED until its bit is set again
   * - microsecond settings
     - converted to ticks of 1.024 µs, rounded up (200 µs is 196 ticks)

Engine pipeline
~~~~~~~~~~~~~~~

Events enter a four-stage pipeline, at most one per clk62 cycle. A segment descriptor is built in S3 and leaves the engine from a register one cycle later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 select and read
     - pick one event, present its connection to the state RAM read port
   * - S1 register with forwarding
     - take the row from the RAM or from a forward, form the checks, register both
   * - S2 compute
     - compute the new row and the outputs
   * - S3 write back and emit
     - write the row, emit una updates, build the segment descriptor

The RAM has a synchronous read with one cycle of latency, and a read on the edge that writes the same row returns an undefined row. The row for an event in S1 is therefore taken, in this order of priority, from the compute result of S2, from the row held in S3, from the row written on the previous edge, and only then from the RAM, each matched on connection number in S0. An event of the same connection can thus follow one, two or three cycles behind and still see every earlier update. The fields that S1 checks are kept in distributed RAM and the others in block RAM, and both parts take the same forwards.

A service event forms its checks in S1 and registers them for S2: the timer expiry, whether a segment is picked, which of the four limits ends it, and the flight plus one MSS. These checks are formed on the row without the S2 forward, to keep the segment pick off the S2 to S1 path. S0 therefore holds a service event back for one cycle while S1 holds an event of the same connection, and the service event then takes its row from S3 or later. The cycle is left empty, because every other event kind has priority over service. Two service events in a row are never of one connection, so only an event of another kind can hold a service event back. Without the hold, a service event one cycle behind an accepted acknowledgment would pick from the old flight, so its segment would be longer than the MSS, or it would take a timeout that the acknowledgment had stopped (Model Checking, Findings).

A received segment is checked in S1 as well. When it takes the S2 forward, its checks do not wait for the S2 result. The acknowledgment is compared with the acknowledgment of the segment in S2 when S2 accepts that segment, and with the new ISS+1 when S2 opens the connection. When S2 establishes the connection, the sequence number is compared with that of the SYN-ACK in S2 plus one, and the window is scaled with the SYN-ACK's scale. Otherwise ``una_seq``, ``rcv_nxt`` and the window scale come from the row that S2 started from, because no other S2 action changes them.

No other stall or bypass exists. Event kinds are: received segment, tail update, command, supervisor event and service (timer check and segment pick). Received segments have priority, then tail updates, then commands and supervisor events, then service events, which visit the eight connections in turn. A service event is issued only while fewer than three descriptors wait in the descriptor FIFO and the pipeline. The retransmit timer starts when a segment is picked, so a segment that waited behind a deep queue on a saturated port could time out before it reached the wire. With 16 descriptors queued, a segment waited about 220 µs after a 10 ms outage, longer than the 200 µs minimum timeout, and the spurious timeouts let six rings reach the throttle point.

Segment staging
---------------

The stager takes one descriptor at a time. For a data segment it requests the payload words from SRAM, shifts them to byte order, checks parity on the segment's byte lanes and writes the bytes into a free staging slot while it sums them. It then builds the Ethernet, IPv4 and TCP headers with the finished checksums in front of the payload and hands the frame to the MAC. Two slots of 2 KiB each let the next fetch overlap the frame on the wire. A 1,460-byte fetch takes about 190 clk125 cycles and the frame about 1,540. The header words are then summed one per cycle into a single accumulator, the payload's sum last, which adds nine cycles per segment, far below the shortest frame time.

The IPv4 header has version 4, header length 5, no DSCP, identification 0, the DF flag set, TTL 64 and protocol 6. The TCP header is 20 bytes, or 28 in a SYN with the options MSS (kind 2), NOP and window scale (kind 3). The window field is zero.

The resume header is built by the stager from the router's 64-bit una and a walk of record headers in SRAM. The walk starts at the anchor of R's block and adds 8 plus each record's length until it reaches an offset at or above R, which is F. When R equals the tail, F is R.

MAC and receive parser
----------------------

The PHYs are strapped for internal RGMII delay in both directions (assumed), so the MAC sends TXC edge-aligned with its data and captures receive data on RXC directly. The MAC sends preamble, start delimiter, the frame padded to 60 bytes and the FCS, then at least 12 idle bytes. After a reset it sends the inter-frame gap before its first frame. It receives on RXC with IDDRX1F cells into a store-and-forward FIFO that commits a frame only when its FCS is good and its length is 64 to 1,518 bytes. Any other frame is dropped whole and counted, as are frames that find the FIFO full. Only the committed frame count crosses to clk125, Gray-coded, and the read pointer and the count of frames read cross back to rx_clk, Gray-coded, for the free-space check. The read side gives whole frames, one byte per cycle, from an output register. The FCS, length and overflow events are counted in rx_clk and reach clk125 as 3-bit Gray counts, each step giving one counter pulse.

The parser checks the destination MAC (the port's address or broadcast), the IPv4 header checksum and the destination IP. It hands TCP segments that match a connection (host IP, host port, local port) to the engine with their flags, sequence number, acknowledgment, window and options. It answers ARP requests for the port's IP, learns the host's MAC from ARP replies and requests, and answers ICMP echo requests. UDP datagrams to the gateway port go to the register gateway.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously. No port accepts a transfer while the logic behind it is in reset, and a writer whose reader is in reset is held. The one exception is the received-segment path of each port: while its engine is in reset or rewriting its rows, the parser's segments are dropped rather than held, because a held segment would also hold the gateway datagram behind it that ends the engine reset. A dropped segment is an ACK or a window update that the host sends again. The domain reset reaches each region of the floorplan through two registered copies, one placed between the clock unit and the region and one inside the region, and each unit of clk125 and each engine takes its own copy of its region's, so that no reset net leaves its region. All of them leave reset on the same edge, three cycles of their clock after the domain reset.

Inside some units a large group of flops takes one more registered copy and leaves reset one cycle later: the router's front end, back end, sequencer and port channels, the SRAM controller's core and its two pin stages, the gateway's control, configuration and counter groups, the address and TCP port blocks of each port's settings, the clk125 side of each lane FIFO, and in dclk each link receiver. Each stage of a link between regions takes a copy of the previous stage's reset. No port accepts a transfer until its own copy has released. The skid buffers and one-entry registers at the unit boundaries clear their ready flops with that copy, and a skid buffer raises ``ready`` on the first edge after the release. The engines take no event until they have rewritten their rows after reset. The router and the SRAM controller hold their ports longer still, until ``init_done`` and, at the router, the table sweep. An event FIFO resets both of its sides when either domain's port reset is asserted (``rst_any``, the clk125 copy OR the clk62 copy), through a three-flop synchronizer on each side followed by one registered copy, and each side accepts nothing until its own copy has released.

.. list-table::
   :header-rows: 1

   * - Domain
     - Source
     - What a reset of this domain alone does
   * - clk125
     - PLL not locked: from the end of configuration until the first lock, and whenever lock is lost
     - restarts the board: stream offsets return to zero, the SRAM is cleared again and every connection reopens
   * - clk62
     - PLL lock lost, or the engine reset bit of the control register
     - loses the engines' state. After release every engine rewrites its eight rows as CLOSED, the router then sends absolute una and tail for every connection, and only then do connections reopen. Each resumes from its last acknowledged byte.
   * - rx_clk[n]
     - clk125 reset, or the port's receive reset bit
     - drops the frame being received. A receive reset request is asserted and released synchronously to rx_clk, so a commit is never cut in half. The clk125 reset restarts the board and reaches the receive side asynchronously, together with the FIFO's read side
   * - dclk_l, dclk_r
     - cable monitor
     - clears the write side of the cable's four lane FIFOs, rewinds each write pointer to its committed fragments and restarts alignment. The committed count and the read side are kept, so the router drains whole records and the other cable and every connection carry on. The commit state of a lane FIFO is cleared only by the clk125 reset

A cable monitor resets its cable when the forwarded clock stops for 1 µs. A fragment is committed only when the forwarded clock has run for eight more characters after its K29.7, because the capture, alignment, decoding and CRC stages need those edges. A fragment whose clock stops earlier is lost with the cable, so a front end that must lose nothing sends again every fragment that was not followed by eight idles when its cable went down. A lane that loses lock searches for commas again on its own, without a reset. It first stops the edge clock through ECLKSYNCB, then asserts the reset while no dclk edge can arrive, and keeps it asserted until the clock has run again for 10 µs. The commit count and write pointer therefore never take an asynchronous reset during a dclk edge.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Routed-delay bound
   * - dclk_l/r
     - clk125
     - lane FIFO committed count (10 bits)
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - dclk_l/r
     - clk125
     - lane FIFO filled-word pointer (10 bits), which steps by one word towards the commit point, for the fill level
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - dclk_l/r
     - clk125
     - lane error events for the counters
     - toggle, two flops
     - delay below one period of the destination clock
   * - clk125
     - dclk_l/r
     - lane FIFO read pointer (10 bits)
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - rx_clk[n]
     - clk125
     - MAC receive committed frame count
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - clk125
     - rx_clk[n]
     - MAC receive read pointer
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - clk125
     - rx_clk[n]
     - MAC receive read frame count (``u_read_count_sync``)
     - Gray code, two flops
     - skew between bits below one period of the faster clock
   * - rx_clk[n]
     - clk125
     - MAC receive error events, FCS, length and overflow (``g_port[n].u_mac.u_{fcs,len,ovf}_event.u_sync``)
     - 3-bit Gray count, two flops
     - skew between bits below one period of the faster clock
   * - clk125
     - clk62
     - received segments, tail updates, commands, supervisor events
     - event FIFO, Gray pointers
     - skew between bits below one period of the faster clock
   * - clk62
     - clk125
     - segment descriptors, una updates
     - event FIFO, Gray pointers
     - skew between bits below one period of the faster clock
   * - clk125
     - dclk_l/r, rx_clk[n], clk62
     - domain resets, and the receive reset request of each port
     - asynchronous assert, three-flop release (the request: two flops)
     - delay below one period of the destination clock
   * - clk125, clk62
     - clk62, clk125
     - event FIFO resets (``rst_any``, the port's clk125 reset OR its clk62 reset)
     - asynchronous assert into the reset synchronizer of both sides, three-flop release
     - delay below one period of the destination clock
   * - any
     - clk125
     - status bits (lock, alignment, link, engine status)
     - two flops
     - delay below one period of the destination clock

The bounds are routed delays into the first synchronizer flop, from the clock edge of the launching flop. A Gray-coded bus keeps the skew between its bits below one period of the faster of its two clocks, so that the destination never samples two steps of the count in flight at once. A single bit or a reset arrives within one period of the destination clock, so that its synchronizer adds at most one cycle to the latency that the design assumes. The periods are 8 ns for clk125 and rx_clk, 10 ns for dclk and 16 ns for clk62. nextpnr does not time these paths, so ``scripts/crossings.py`` (``make crossings``) finds every synchronizer in the synthesized netlist, checks each against this list and measures it in the routed timing report (:doc:`crossings`). The clk125 reset itself comes from the PLL lock, which no register launches, so it has no timed path.

Budgets
-------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Figure
   * - lane payload
     - 400 Mb/s x 8/10
     - 40 MB/s, eight lanes 320 MB/s (2.56 Gb/s)
   * - port goodput at MSS 1,460
     - 125 MB/s x 1,460/1,538
     - 118.7 MB/s, of which two lanes need 80 MB/s (67%)
   * - SRAM data bandwidth
     - 8 bytes x 125 MHz
     - 1,000 MB/s, 700 MB/s at 70% efficiency
   * - SRAM writes
     - 320 MB/s x 9/8 for 64-byte records
     - at most 360 MB/s
   * - SRAM reads, steady
     - payload, one partial word per segment, retransmissions
     - about 330 MB/s
   * - engine events
     - 62.5 M per second per engine
     - one ACK per two segments is about 5,000 per ms per port
   * - port channels at the router and the controller (una updates, anchor requests, read requests)
     - one transfer per two clk125 cycles
     - 62.5 M per second per channel, equal to the engine's peak of one una update per clk62 cycle

The steady total of about 690 MB/s needs a scheduler efficiency of at least 69% of the raw 1,000 MB/s. Bursts of eight words with one turnaround cycle give 8/9 = 89%, and the controller's testbench measures 0.889 with both directions saturated (17,775 words in 20,000 cycles).

Ring occupancy through a 10 ms outage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balanced rate of one connection is 10 MB/s (80 Mb/s). The host round trip is at most 0.5 ms (assumed).

.. list-table::
   :header-rows: 1

   * - Ring occupancy at its peak
     - Bytes
   * - 10 ms outage
     - 100,000
   * - in flight at outage start (one round trip)
     - 5,000
   * - segment held by the host's delayed acknowledgment
     - 1,460
   * - bytes waiting for coalescing (100 µs)
     - 1,000
   * - waiting behind the port's other seven connections (7 frames)
     - 860
   * - return detection (probe period 100 µs plus one round trip)
     - 6,000
   * - retransmission behind the port's other connections (40 KB at 118.7 MB/s)
     - 3,370
   * - peak occupancy
     - 117,690
   * - throttle point (131,072 less 2,054 anchor reserve less 6,144 headroom)
     - 122,874
   * - spare
     - 5,184

The headroom covers one full lane FIFO (4,096), 20 µs for the front end to stop after the throttle (800, assumed) and one record (1,032). The 10 ms guarantee holds for connections at or below 80 Mb/s, which the default table gives. A connection fed faster reaches its throttle sooner. Recovery after a 10 ms outage on every port drains about 3.4 MB with the read bandwidth left over from writes, so it takes a few tens of milliseconds, and a second outage in that time can reach the throttle.

Depths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Reason
   * - lane FIFO
     - 4 KiB
     - one largest record (1,032) plus 2 KiB high mark plus 20 µs of front-end stop (800)
   * - MAC receive FIFO
     - 4 KiB
     - two largest frames while the parser is busy
   * - staging slots
     - two of 2 KiB per port
     - one frame on the wire while the next is fetched
   * - event FIFOs
     - 16 entries
     - at one event per cycle the engine drains faster than any source fills
   * - descriptor FIFO
     - 16 entries and the output register
     - room for the service picks (at most three queued, see "Engine pipeline") and for the resends and replies that are queued without that limit. The engine sees only the 16 of the RAM in ``desc_free``, and the output register holds one more

Resources
~~~~~~~~~

The estimates come from the plan. The measured figures come from a synthesis of the whole design with the hierarchy kept (``make lut-account`` on the RTL of ``cf2e900``). LUT4 with carry counts two LUT4 for each CCU2C.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT estimate
     - LUT4
     - CCU2C
     - LUT4 with carry
     - EBR estimate
     - EBR
     - Cause of an overrun
   * - Link receiver, 8b/10b, fragment CRC
     - 8
     - 7,200
     - 4,950
     - 586
     - 6,122
     - 16
     - 16
     -
   * - Fragment router and buffer writer
     - 1
     - 1,500
     - 2,363
     - 237
     - 2,837
     - 6
     - 5
     - the byte shifter, needed because a record can start at any byte of a word; the fed window of 64 entries for the throttle; the read multiplexers of the 32-row tables; the 64-bit tail and una arithmetic
   * - SRAM controller with parity
     - 2
     - 3,000
     - 468
     - 27
     - 522
     - 8
     - 0
     -
   * - TCP sender engine with stager, 8 connections
     - 4
     - 20,000
     - 22,354
     - 3,260
     - 28,874
     - 48
     - 28
     - the engine's S2 rewrites the 360-bit row in a way of its own for each event kind (about 6,400 multiplexer inputs before mapping); the wrapping 32-bit sequence compares and window arithmetic take most of the carry cells
   * - Receive parser
     - 4
     - 8,000
     - 5,748
     - 1,280
     - 8,308
     - 16
     - 4
     - the header checksums and the TCP option decode
   * - RGMII MAC with FIFOs and counters
     - 4
     - 8,000
     - 2,256
     - 312
     - 2,880
     - 32
     - 8
     -
   * - Register gateway, statistics, outage supervisor
     - 1
     - 3,000
     - 5,043
     - 500
     - 6,043
     - 6
     - 1
     - the four port settings units, counted here (registers and their read multiplexers, not in the plan's estimate), the 65 event counters, and a skid buffer on each of the eight engine command and supervisor channels
   * - Top level: link stages, event FIFOs, reset tree
     -
     -
     - 4,046
     - 180
     - 4,406
     -
     - 0
     - the link stages between the floorplan regions, which the plan did not have
   * - Total
     -
     - 50,700
     - 47,228
     - 6,382
     - 59,992
     - 132
     - 62
     -

After packing, the whole device takes 63,293 LUT4 (75%, distributed RAM included), 67,152 logic cells (80%), 49,070 flip-flops and 62 EBR (run 17a of ``runs/pnr_fanout``, netlist of ``cf2e900``). The kept copies of wide enables added about 2,500 flip-flops and 800 logic cells to the netlist of run 13n. Redundant or over-wide logic was taken out unit by unit (``runs/ooc_*``), with no function removed: the engine went from 5,868 to 5,080 LUT4 with carry, the stager from 2,437 to 2,265, the parser from 2,288 to 2,070 and the router from 2,633 to 2,326 LUT4.



Verification
------------

Every function is run at the top level against the reference model (``tests/cases``, results in ``runs/top_cases``), and the release flow (``make release``) runs the full-length cases, coverage, the netlist smoke test and the four-state run. Each domain reset is run alone in mid-traffic, and an access is made right after its release, as the table gives. Where no pin shows the edge on which a reset is released, the access on the first cycle after it is made in a unit testbench.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Top-level case, in mid-traffic
     - Access on the first cycle after release
   * - clk125
     - ``top_board_restart``
     - top level: a gateway datagram starts on the first receive clock after ``phy_reset_n`` rises and is answered
   * - clk62
     - ``top_engine_reset``, ``ci_top``, ``top_engine_reset_throttled``
     - ``tb/engine``: events offered from the first clk62 cycle after the engine reset. At the top level the release is reached through the clk62 synchronizer, which no pin shows
   * - rx_clk of one port (receive reset request)
     - ``top_rx_reset``
     - not made: the request is released on rx_clk inside the board. The next datagram, 30 µs later, is answered
   * - dclk_l, dclk_r (cable reset)
     - ``top_cable_faults``, ``disturb``, ``ci_top``
     - not made: the reset is released 10 µs after the forwarded clock returns, and the front end waits 20 µs before it sends again. The lane FIFO's read side stays in service through the reset

The clk125 units' own testbenches also make an access in the first cycle after their reset (``tb/net``, ``tb/lane``, ``tb/buffer``, ``tb/gateway``). The clock and reset plan (``doc/clocks_resets.rst``) gives the cases' times and plusargs.
