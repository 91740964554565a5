Clock and Reset Plan
====================

The board takes one 25 MHz oscillator, the 200 MHz forwarded clocks of the two cables and the 125 MHz receive clocks of the four PHYs. One PLL makes clk125 and clk62 from the oscillator, and each cable's forwarded clock drives an edge clock for its capture cells and, divided by two, the cable's dclk. Eight clocks reach logic, and each of them runs on a primary clock network of its own. No logic runs on clk25. Every crossing between these clocks is built as an asynchronous crossing (specification, "Clock crossings"), and :doc:`crossings` gives its routed delay. The clock pins and banks are in :doc:`pinout`, and the regions that the reset tree serves are in :doc:`floorplan`.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Network
     - Loads
     - Units
   * - clk25
     - pin W2 (LLC_GPLL0T_IN), into the dedicated input of the lower-left PLL
     - 25 MHz +/-100 ppm
     - none
     - 1 (PLL input)
     - none
   * - clk125
     - EHXPLLL ``CLKOP`` (``u_clock.u_pll``, placed at EHXPLL_LL)
     - 125 MHz, +/-100 ppm with the oscillator
     - primary 7
     - 34,227
     - SRAM controller and its pin stages, router, read side of the lane FIFOs, cable monitors, stagers, parsers, port settings, MAC transmit and the read side of its receive FIFO, gateway, supervisor, the clk125 side of the event FIFOs, every link stage
   * - clk62
     - EHXPLLL ``CLKOS``
     - 62.5 MHz, +/-100 ppm with the oscillator
     - primary 6
     - 9,443
     - sender engines, the clk62 side of the event FIFOs
   * - eclk_l, eclk_r
     - ``fclk_l`` (N6/N5, PCLKT7_0) and ``fclk_r`` (N21/N22, PCLKT2_0), each through the ECLKSYNCB of its bank
     - 200 MHz
     - edge clock ECLK0 of bank 7 and of bank 2
     - 5 each
     - the cable's four IDDRX2F cells and its CLKDIVF
   * - dclk_l, dclk_r
     - CLKDIVF of the edge clock, divide by 2
     - 100 MHz
     - primary 5 (dclk_l) and 4 (dclk_r)
     - 1,751 each
     - link receivers, write side of the lane FIFOs, the dclk side of the lane counters, the activity toggle that the cable monitor watches
   * - rx_clk[0] to rx_clk[3]
     - ``rgmii_rxc[n]`` on K4, K23, H2 and H3 (PCLK pins)
     - 125 MHz +/-100 ppm
     - primary 1, 0, 2 and 3
     - 221 each
     - MAC receive capture and the write side of its receive FIFO

The network numbers are the "routing clock net ... using global" lines of a place-and-route log on seed 1 of an earlier netlist, without the link stages of commit ``4690dc7``, because no run of the current netlist has reached routing yet. The numbers can change with the netlist, and they are to be read again from the first routed run of it. nextpnr-ecp5 routes a clock that reaches block RAM or logic on primary networks 0 to 7 only, so these eight clocks take all of them, and a ninth such clock would be left to the general router without a warning. ``scripts/check_timing.py`` fails when a promoted clock is not routed on a network.

The specification gives no frequency tolerance for the forwarded clocks. The top-level cases run each cable 100 ppm off.

PLL
~~~

The PLL multiplies the 25 MHz reference by 5 (``CLKI_DIV`` 1, ``CLKFB_DIV`` 5, feedback from ``CLKOP``). The VCO runs at 625 MHz, ``CLKOP_DIV`` 5 gives clk125 and ``CLKOS_DIV`` 10 gives clk62, both at phase zero. clk62 is exactly half of clk125, but every path between them is still built as a crossing, because nextpnr times paths only within a clock and between related clocks of equal frequency. The PLL's reset input is disabled (``PLLRST_ENA``), so it starts when configuration ends, and the board stays in reset until ``LOCK`` rises.

Clocks at the pins
~~~~~~~~~~~~~~~~~~

The SRAM and RGMII transmit clocks leave the device from ODDRX1F cells clocked by clk125, so they take no network of their own. ``sram_a_clk`` and ``sram_b_clk`` are clk125 inverted (``D0`` = 0, ``D1`` = 1), which puts the SRAM's sampling edge in the middle of the 8 ns window in which the FPGA holds its outputs. Each ``rgmii_txc[n]`` is clk125 itself (``D0`` = 1, ``D1`` = 0), edge-aligned with its data, because the PHY adds the delay. Their budgets are in :doc:`io_budget`.

Loads
~~~~~

The loads are the clock inputs of the cells in the synthesized netlist of commit ``4690dc7`` (``make synth``), counted by clock net and cell port. nextpnr does not print loads per clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Distributed RAM write clocks
     - Block RAM ports
     - I/O registers
     - Other
     - Total
   * - clk125
     - 33,349
     - 597
     - 60
     - 220 (148 ODDRX1F, 72 IDDRX1F)
     - 1 (PLL feedback)
     - 34,227
   * - clk62
     - 9,015
     - 388
     - 40
     -
     -
     - 9,443
   * - each eclk
     -
     -
     -
     - 4 (IDDRX2F ``ECLK``)
     - 1 (CLKDIVF)
     - 5
   * - each dclk
     - 1,731
     - 8
     - 8
     - 4 (IDDRX2F ``SCLK``)
     -
     - 1,751
   * - each rx_clk
     - 208
     - 6
     - 2
     - 5 (IDDRX1F)
     -
     - 221

The clk125 flip-flops include the 72 output-enable registers of the SRAM data pins, which nextpnr packs into the I/O logic. The packed design therefore has 46,586 flip-flops in the fabric against 46,658 in the netlist.

.. list-table:: clk125 and clk62 loads by unit
   :header-rows: 1

   * - Unit
     - Clock
     - Loads
   * - stagers, four
     - clk125
     - 8,288
   * - link stages between regions
     - clk125
     - 7,931
   * - parsers, four
     - clk125
     - 6,678
   * - router
     - clk125
     - 3,134
   * - gateway
     - clk125
     - 2,035
   * - SRAM controller and pin stages
     - clk125
     - 1,683
   * - event FIFOs, clk125 side
     - clk125
     - 1,233
   * - cables, clk125 side
     - clk125
     - 1,084
   * - MACs, four
     - clk125
     - 1,040
   * - port settings, four
     - clk125
     - 781
   * - supervisor
     - clk125
     - 190
   * - reset copies and top-level registers
     - clk125
     - 150
   * - engines, four
     - clk62
     - 8,849
   * - event FIFOs, clk62 side
     - clk62
     - 579
   * - reset copies
     - clk62
     - 15

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously by a ``reset_sync`` of three flops, so that a domain leaves reset on the third edge of its own clock after the cause goes away. The board has no reset pin. Its resets start from the PLL's lock, the gateway's CONTROL register and the two cable monitors.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Source
     - Synchronizer
   * - ``rst125``
     - clk125
     - PLL ``LOCK`` low, from the end of configuration until the first lock and whenever lock is lost
     - ``u_clock.u_rst125``, three flops
   * - ``rst62``
     - clk62
     - ``rst125``, or CONTROL bit 0 (engine reset)
     - ``u_clock.u_rst62``, three flops
   * - receive reset ``rx_rst``
     - rx_clk[n]
     - the MAC's copy of the clk125 reset
     - ``g_port[n].u_mac.u_rx_rst``, three flops
   * - receive reset request ``rx_drop``
     - rx_clk[n]
     - CONTROL bit 4 + n, through three clk125 link stages (four for port 2)
     - ``g_port[n].u_mac.u_rx_drop``, two flops. It is asserted and released on rx_clk, not asynchronously, so that a commit is never cut in half
   * - cable reset ``dclk_rst``
     - dclk_l, dclk_r
     - ``cable_rst`` of the cable monitor (clk125), asserted while the edge clock is stopped. At a clk125 reset it is asserted at once, together with the stop, which is safe because ``keep_rst`` then clears the commit state as well
     - ``u_core.u_dclk_rst``, three flops
   * - commit-state reset ``keep_rst``
     - dclk_l, dclk_r
     - the cable's copy of the clk125 reset
     - ``u_core.u_keep_rst`` and one in each lane FIFO, three flops each
   * - event FIFO resets
     - clk125 and clk62
     - ``rst_any``, the port's clk125 region copy OR its clk62 region copy
     - ``u_wr_rst`` and ``u_rd_rst`` in each event FIFO, three flops each, then one copy each (``u_wr_rst_copy``, ``u_rd_rst_copy``)
   * - ``phy_reset_n`` (pin)
     - PHYs
     - low while ``rst125`` or CONTROL bit 8 is set
     - none, the PHY takes it as a level

Reset tree
~~~~~~~~~~

A domain reset is never fanned out from its synchronizer. It passes a link copy, which the placer puts between the clock unit and the region, then a region copy inside the region, and then one copy per unit, so that no reset net leaves its region. Every copy is a ``reset_copy`` flop, asserted asynchronously and released one cycle after its input. Each unit therefore leaves reset three cycles after the domain reset, and the flops behind a copy inside a unit four cycles after it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cables (clk125)
     - Middle band (clk125)
     - Port n (clk125)
     - Port n (clk62)
   * - link copy
     - ``g_cable[s].u_link_rst``
     - ``u_link_rst_mid``
     - ``g_port[n].u_link_rst125``
     - ``g_port[n].u_link_rst62``
   * - region copy
     - ``g_cable[s].u_rst_region``
     - ``u_rst_mid``
     - ``g_port[n].u_rst_port125``
     - ``g_port[n].u_rst_port62``
   * - unit copies
     - ``g_cable[s].u_rst_cable``
     - ``u_rst_sram``, ``u_rst_router``, ``u_rst_gateway``, ``u_rst_supervisor``
     - ``u_rst_settings``, ``u_rst_stager``, ``u_rst_parser``, and ``u_rst_mac`` in the MAC's own region
     - ``u_rst_engine``
   * - copies inside units
     - ``g_lane[k].u_read_rst``, the clk125 side of each lane FIFO and its crossings
     - router ``u_rst_front``, ``u_rst_back``, ``u_rst_seq``, ``u_rst_port``; SRAM controller ``u_rst_core``, ``u_rst_io_a``, ``u_rst_io_b``; gateway ``u_rst_control``, ``u_rst_config`` and nine counter groups ``g_group[g].u_rst_group``
     - port settings ``u_rst_address``, ``u_rst_ports``
     -

The links between regions take their resets from the port's region copy, or from the cable's link copy for the lane links. Each stage of a ``skid_link`` takes a copy of the previous stage's reset, so stage n leaves reset n + 1 cycles after the link's reset and keeps its ``ready`` low until then. A ``pipe_reg`` clears only its valid flops. The throttle, status and counter, settings read-back, receive reset request and engine status links carry their data without a valid flag, so they take no reset.

The dclk tree starts at the cable monitor. ``u_dclk_rst`` clears the write side of the cable's four lane FIFOs, and each link receiver takes its own copy (``g_lane[k].u_lane_rst``), one dclk cycle later. The rx_clk reset is the MAC's own synchronizer of its clk125 copy, so the receive side of port n leaves reset three clk125 cycles and then three rx_clk cycles after ``rst125``.

No port accepts a transfer while the logic behind it is in reset. Skid buffers and one-entry registers at the unit boundaries hold ``ready`` low until their own copy has released. An event FIFO's ``wr_ready`` is low while its write-side reset copy holds, so a writer whose reader is in reset is held. The engines take no event until they have rewritten their eight rows, which takes eight clk62 cycles after their copy releases. The router and the SRAM controller hold their ports until ``init_done``, and the router also until its 256-cycle table sweep has ended.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - clk125
     - the whole board. The SRAM is cleared again (524,288 words, 4.2 ms), stream offsets start from zero, every register returns to its default, the PHYs are held in reset, and every connection reopens at offset zero. It also asserts ``rst62``, every MAC's ``rx_rst`` and every cable's ``keep_rst`` and ``cable_rst``
     - nothing
   * - clk62
     - the state of every engine and both sides of every event FIFO. After release every engine rewrites its rows as CLOSED, the router sends absolute una and tail for every connection, and only then do connections reopen
     - the rings in SRAM, the router's tails, una and anchors, the gateway's registers and counters, the MACs, parsers and stagers. Each connection resumes from its last acknowledged byte
   * - rx_clk[n] (``rx_rst``)
     - the receive capture and the write side of the port's receive FIFO, together with its read side, which takes the same clk125 copy
     - nothing of the port, which the clk125 reset restarts as a whole
   * - receive reset request (CONTROL bit 4 + n)
     - the frame being received, and every frame that starts while the bit is set. The write pointer returns to the last committed frame
     - committed frames, which are delivered, and the rest of the port
   * - dclk_l, dclk_r
     - the write side of the cable's four lane FIFOs, whose write pointers return to their committed fragments, and the alignment of each lane
     - the committed count and the read side, so the router drains whole records. The other cable and every connection carry on. The commit state of a lane FIFO is cleared only by the clk125 reset

A cable monitor resets its cable when the forwarded clock has stopped for 1 µs. It stops the edge clock through ECLKSYNCB for eight clk125 cycles before it asserts ``cable_rst``, resets the divider, starts the edge clock again and releases ``cable_rst`` once the clock has run for 10 µs without a gap. No dclk edge can therefore meet the asynchronous assertion in the lane FIFOs. After a clk125 reset the monitor goes through the same steps, so a cable comes up at least 10 µs after the board.

Tests
-----

Each reset is run alone in mid-traffic by a top-level case, and the streams of every connection are compared with the reference model. You run a case with ``make tb CASE=tests/cases/NAME.json``. The results on the RTL of commit ``301ba61`` are recorded in ``runs/top_cases``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - Reset in the case
     - Access after the release
   * - clk125
     - ``top_board_restart``
     - PLL lock held low for 20 µs at 600 µs (``+pll_unlock=600:20``)
     - host 1 starts a gateway datagram on the first receive clock after ``phy_reset_n`` rises, and it is answered
   * - clk62
     - ``top_engine_reset``, ``ci_top``
     - CONTROL bit 0 set at 300 µs and cleared at 340 µs (``ci_top``: 2,300 and 2,340 µs)
     - not on the first cycle
   * - receive reset request of port 2
     - ``top_rx_reset``
     - CONTROL bit 6 set at 304 µs while host 2 sends a long gateway datagram, cleared at 330 µs
     - not on the first cycle. Host 2's next datagram, at 360 µs, is answered
   * - dclk_l, dclk_r
     - ``top_cable_faults``, ``disturb``, ``ci_top``
     - left cable pulled for 40 µs at 600 µs inside fragments, right cable pulled for 40 µs at 150 µs and at 450 µs
     - not on the first cycle

The access cannot be placed on the first cycle after release in three of these cases. A clk62 reset is released through the clk62 synchronizer after the gateway write that clears CONTROL bit 0, and no pin shows that edge, while a host frame reaches the engine through the receive FIFO, the parser and an event FIFO with a latency that varies. The receive reset request is released on rx_clk inside the board for the same reason. A cable reset is released 10 µs after the forwarded clock returns, and a fragment that starts before then is lost, which the front end cannot know, so the front end waits 20 µs (``fe_settle_us``) before it sends again. The lane FIFO's read side stays in service through a cable reset, and the router drains the committed records during it. The unit testbenches make the access on the first cycle instead. ``tb/engine`` offers events from the first clk62 cycle after the engine reset, and ``tb/net/tb_rgmii_mac.sv``, ``tb/lane/tb_cable.sv``, ``tb/net/tb_rx_parser.sv``, ``tb/net/tb_seg_stager.sv``, ``tb/buffer/tb_frag_router.sv`` and ``tb/gateway`` make an access in the first clk125 cycle after their reset. No testbench makes one on the first cycle after a receive reset request or a cable reset.

Note that in ``top_board_restart`` the first bytes of the datagram reach a receive side that is still held by its own copies, three clk125 and then three rx_clk cycles after ``phy_reset_n`` rises. The MAC starts on a later byte of the preamble, because it takes any 0x55 as the start of one. A receive side held through all seven preamble bytes would lose the frame.

The engine reset while a cable is throttled and a port is in a declared outage (``top_engine_reset_throttled``) fails: the board answers no gateway datagram after the one that sets CONTROL bit 0. ``top_engine_reset_outage`` and ``top_engine_reset_stalled``, each with one of those two conditions, pass.
