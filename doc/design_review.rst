Design Review
=============

The plan was broken on purpose before any design work, by working concrete cases through it. Each row is a case that failed on the plan, with its fix and the test or run that covers it. A row stays open until its test or run has passed on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 25 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - An ACK for connection 3 writes its row on the edge on which a later event for connection 3 reads it. The RAM returns the old row, the later event writes it back, and snd_una and cwnd step back while the router's una has moved on.
     - high
     - The S2 result, the S3 row and the row written on the previous edge are forwarded into S1, matched on connection.
     - ``formal/pipeline.m``; engine testbench with same-connection events 1, 2 and 3 cycles apart
     - closed: ``make model`` passes and fails with each forward removed; engine testbench 36 passed, 0 failed
   * - R2
     - The router posts a tail while the record's words still wait behind a long read burst. A segment up to that tail reads the previous lap's bytes with a valid checksum, and TCP never resends them.
     - high
     - The tail is published only after the controller reports the record's last word written.
     - buffer unit test with read bursts that starve writes; top-level test with small records and zero coalescing
     - closed: buffer testbench checks every byte below each published tail; top-level case ``small_records`` matches the model on every stream (``runs/tb``)
   * - R3
     - After power-up the unwritten bytes of a segment's last word fail parity 31 times in 32, and the frame is aborted on every retransmission. A stored bit error stalls the connection for good.
     - high
     - The SRAM is cleared with good parity first, parity is checked only on the segment's byte lanes, and a repeated error is sent as read and counted.
     - buffer unit test with a stored bit error; top-level test with random SRAM contents and a stream that pauses mid-word
     - closed: controller testbench flags a flipped bit on its byte alone, stager testbench rereads once and counts a repeat; the top-level smoke case runs with random SRAM contents beyond a 4,096-word clear
   * - R4
     - A 10 ms outage at 80 Mb/s per connection reached the throttle at about 9.8 ms, because the budget left out the delayed-ACK segment, coalescing, queueing and the slow restart after a timeout.
     - high
     - Silence detection with probes, no window cut during an outage, restart with the previous window, coalescing of at most 100 µs and a 6,144-byte headroom.
     - model run: 10 ms outage on every port at full load, peak occupancy against 122,874 bytes
     - closed in the model: peak 118,680 bytes, no throttle, no byte lost (``runs/model``); not run in RTL at full length
   * - R5
     - A cable pull reset both sides of the lane FIFOs. Committed fragments were lost and the router was left inside a record.
     - high
     - A dclk reset clears only the write side and rewinds to the committed fragments.
     - lane unit test that stops the forwarded clock mid-fragment; top-level cable-pull test
     - closed: lane testbench stops the forwarded clock mid-fragment; top-level case ``disturb`` pulls the right cable for 40 µs and every stream matches the model
   * - R6
     - A clk62 reset while a cable is throttled cleared the event FIFOs, the engine never relearned the tail, and the throttle never released. Uncleared block RAM also let a timer scan resume an old connection.
     - high
     - The engine rewrites every row as CLOSED, then the router sends absolute una and tail for every connection before any opens.
     - engine testbench reset in mid-traffic with an event in the first cycle after release; top-level engine reset while throttled
     - partly closed: the engine testbench resets in mid-traffic and offers events from the first cycle after release, and the top-level case ``top_engine_reset`` resets the engines in mid-traffic with every stream matching; the reset while a cable is throttled is not run, because a full ring takes about 20 ms of board time
   * - R7
     - A host that resets a connection resumes at its last acknowledged byte, which usually falls inside a record, so it cannot find the next record.
     - medium
     - The resume header carries the offset of the first record at or after the resume point, found by a walk from an anchor.
     - model host-reset test; stager unit test of the walk; top-level host reset mid-record
     - closed in the model and the stager testbench; the top-level cases ``disturb`` and ``top_resume`` reset hosts in mid-stream and every stream matches, but their resume points fell on record boundaries
   * - R8
     - The forwarded-clock fallback needs the upper PLLs, but an oscillator in bank 0 or 1 took one of them.
     - medium
     - The oscillator is on LLC_GPLL0T_IN (W2) and the main PLL in the lower-left corner.
     - first full place-and-route reports the PLL and edge-clock placement
     - closed: the placement reports the PLL at EHXPLL_LL, both ECLKSYNCB and CLKDIVF placed and every RXC promoted to a global clock, and the routed run of ``e5211c7`` routes every one of them (``runs/pnr_first``)
   * - R9
     - An unregistered block-RAM read takes about 4.8 ns in grade 7 and leaves no room in the 6 ns out-of-context period of clk125 units.
     - medium
     - Every clk125 block RAM is read through its output register.
     - out-of-context runs of every clk125 unit at 167 MHz
     - open for the gateway (134 MHz against 167 MHz); every other clk125 unit passes 167 MHz (``runs/ooc_*``)
   * - S1
     - With 1,000-byte records, a host acknowledges 8,100 and dies while the ring fills to tail 137,000. The anchor of the resume point's block now holds a record of the next lap, and the walk reads payload as headers.
     - high
     - Anchors mark the record that covers each 1 KiB boundary, and the 2,054 bytes below una are counted as occupied, so neither the anchor nor the walked records can be overwritten.
     - model test of the nearly full ring; router unit test of the free-space rule
     - closed: model test of the nearly full ring, router free-space test, and the Murphi mutation without the reserve fails
   * - S2
     - After a board or engine reset the host still holds the connection in ESTABLISHED and answers the new SYN with an ACK for the old connection. The board repeats its SYN for ever and the ring fills.
     - high
     - In SYN_SENT an unacceptable ACK is answered with a RST whose sequence number is that ACK, and the SYN is sent again. The host models keep half-open connections.
     - model board-reset test; ``formal/message.m``; engine testbench; top-level engine reset
     - closed: model board-reset scenario, ``formal/message.m`` liveness fails with the rule removed, engine testbench, and top-level case ``top_engine_reset``, where every host answers the new SYN with the old connection's ACK and the board clears it with a RST
   * - S3
     - A lane reset asserted asynchronously while dclk runs lands near an edge on which the commit pointer loads, and the pointer takes a mix of old and new bits.
     - high
     - The cable monitor stops the edge clock before it asserts the lane reset, and the receive reset of a MAC is asserted synchronously.
     - lane unit test of the reset sequence; cable-pull test
     - closed by design: the cable monitor stops the edge clock before it asserts the reset (lane testbench cable pull); zero-delay simulation cannot show the race itself
   * - S4
     - A Gray-coded commit pointer that jumps by a whole fragment changes several bits at once, and a sample taken between them decodes to a wrong fill level.
     - high
     - Only the count of committed fragments or frames crosses, which steps by one, and the reader takes each length from the stored header.
     - lane and MAC unit tests; crossing table in the specification
     - closed by design: lane FIFOs and MAC receive FIFOs cross only a count that steps by one; lane and MAC testbenches pass; zero-delay simulation cannot show the race itself
   * - S5
     - Silence after 200 µs is shorter than a loaded round trip, so congestion was treated as a dark link and the full window was restarted into a full queue.
     - medium
     - An outage is declared only after 1 ms of unanswered probes, cwnd and ssthresh are saved at each accepted ACK and restored only for a declared outage.
     - model congestion test with a 0.5 ms round trip
     - closed: model scenario with a 0.5 ms round trip declares no outage and cuts the window; supervisor and engine testbenches pass
   * - M1
     - Found by the message model: a resume header queued again by a timeout reaches the stager after the host has acknowledged it and the router has reused the block of R. The walk then starts in newer records and gives a wrong F.
     - low
     - The stager sends F = R without a walk when R is below the router's una, and stops any walk after 33 records. The host discards such a header anyway, because its bytes were acknowledged.
     - Murphi mutation ``message_walk_acknowledged_header``; stager testbench
     - closed: Murphi mutation fails as it must; ``tb/net/tb_stale_resume.sv`` offers a header with R below the router's una and passes (21 checks), and fails with its planted fault
   * - P1
     - Found by the place-and-route record: nextpnr-ecp5 routes at most eight promoted clocks that also reach block RAM or logic, on primary networks 0 to 7. The power-on counter made clk25 a ninth, so clk125 was left to the general router without a warning, and the routing did not converge.
     - high
     - No logic runs on clk25, which drives only the PLL's dedicated input; the PLL's reset input stays disabled, as it already was on the device. ``scripts/check_timing.py`` fails when a promoted clock is not routed on a primary network.
     - routed runs in ``runs/pnr_routed``; ``check_timing.py`` on the log of an earlier run
     - closed: runs 1, 2, 4 and 5 of ``runs/pnr_routed`` route all eight clocks on networks 0 to 7, clk125 on network 7; on the log of the earlier seed-2 run the check names clk125
   * - FP1
     - Found by the floorplan review: the cable regions overlap the upper quadrants, so the fill table counted 2,600 shared sites twice. Port 0 with its MAC and cable was at least 90% full, and the static placer stayed at 22 to 24% overlap after 1,300 iterations.
     - high
     - The quadrants stop at row 40 and the middle band takes rows 41 to 57. ``scripts/floorplan.py`` judges each region together with every region that overlaps it, counts two LUT sites for each distributed RAM write cell, and fails above 85%.
     - floorplan report on every placed netlist
     - closed: at ``c8f1278`` the fullest group is 79.3%
   * - FP2
     - The SRAM I/O rules named ``u_io_a`` and ``u_io_b`` while the RTL had one ``u_io``, so the pin-stage flops went to the middle band, 82 tiles from the pins of SRAM A. The output enable would reach a pad 10.7 ns after its edge with no timing report.
     - high
     - The controller has one pin stage per chip, ``u_io_a`` and ``u_io_b``, with the output-enable registers in the I/O cells. The script fails when a rule matches no cell.
     - floorplan report; ``scripts/io_budget.py`` on the routed netlist
     - closed for the rules (23 cells in each I/O region); the routed budget is in ``doc/io_budget.rst``
   * - FP3
     - yosys merged the four ports' settings entry flops and named the logic after port 0, so 1,632 LUTs of every port were ruled into port 0's quadrant, and a stager path of port 2 crossed to it and back (8.7 ns).
     - high
     - Each port takes the settings bus through its own link stages, one kept always block per bit, so no flop of one port equals another's.
     - floorplan report
     - closed: the four quadrants hold 12,180 to 12,291 LUT sites each at ``c8f1278``
   * - FP4
     - Port 2's MAC reset copy matched the port rule and would sit in the lower right quadrant, 68 tiles from the MAC's output registers. The SRAM reset reached both pin stages from the middle band.
     - high
     - The MAC rule also takes ``u_rst_mac``; each SRAM pin stage takes its own reset copy.
     - floorplan report
     - closed
   * - FP5
     - Several links were longer than the plan's 40 tiles per stage allowed: SRAM A's outer data pins (up to 127 tiles from the core), port 2's MAC (up to 170 tiles from its quadrant), resets (up to 149 tiles).
     - medium
     - Two free stages on every quadrant link and on port 2's MAC links, two stages to each SRAM pin stage, and a link copy plus a region copy of each reset.
     - routed runs of the floorplanned design (``runs/pnr_floorplan``)
     - open until a routed run meets clk125
   * - FP6
     - The added stages change fixed latencies: the SRAM read delay, the write-done delay, and the gateway's waits for the stream table and the port settings. Both SRAMs and all eight lanes must take equal stage counts.
     - low
     - The controller derives its delays from ``LINK_STAGES``; the gateway takes ``SET_READ_LATENCY`` and ``ST_READ_LATENCY``; one parameter sets both SRAM links and one all lane links.
     - gateway testbench in a configuration with three and two stages; smoke
     - closed: gateway testbench passes in both configurations (fails in the staged one without the parameters); smoke passes
   * - FP7
     - The rule that frees link stages did not match a link instance at the top level.
     - low
     - The rule matches ``u_link`` at any depth.
     - floorplan report
     - closed
   * - FP8
     - The plan gave each quadrant 104 block RAMs; the upper quadrants have 26.
     - low
     - The script counts block RAM sites per region and fails when a region needs more.
     - floorplan report
     - closed
   * - FP9
     - The pin table left out the RXC pins (rows 44 and 47).
     - low
     - Table corrected.
     - ``doc/floorplan.rst``
     - closed
