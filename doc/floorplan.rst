Floorplan
=========

The static placer of nextpnr-ecp5 keeps every unit inside a rectangular region of the LFE5U-85F. The regions follow the pins: each cable's lane logic sits against its own edge, each port's MAC next to its RGMII bank, the rest of each port in one quadrant, and the router, SRAM controller core, gateway and supervisor in a band across the middle of the device. ``scripts/floorplan.py`` creates the regions before placement (``--pre-place``) and prints the fill of each.

Device grid
-----------

Logic tiles occupy columns 2 to 124 and rows 2 to 93, eight LUT4 and eight flip-flops each. Rows 10, 34 and 58 hold multipliers and rows 22, 46, 70 and 82 hold block RAM, 52 DP16KD per row. Column 0 is the left edge, column 126 the right edge, row 0 the top and row 95 the bottom.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Rows or columns
     - Pins
   * - left
     - rows 11 to 20
     - RGMII port 0, MDC, MDIO, PHY reset
   * - left
     - rows 35 to 44
     - left cable, forwarded clock and throttle
   * - left
     - row 44, row 47
     - RXC of port 0, RXC of ports 2 and 3
   * - right
     - row 44
     - RXC of port 1
   * - left
     - rows 50 to 56
     - RGMII port 2
   * - left
     - rows 71 to 77
     - RGMII port 3
   * - right
     - rows 14 to 20
     - RGMII port 1
   * - right
     - rows 35 to 44
     - right cable, forwarded clock and throttle
   * - top
     - columns 6 to 112
     - SRAM A (data across the whole edge, address at columns 60 to 83, control at 54 to 60)
   * - right and bottom
     - rows 47 to 95, columns 107 to 126
     - SRAM B

Regions
-------

Three ports have their pins on the left edge and one on the right, and the four ports take about three quarters of the logic, so they cannot all sit at their pins. Each port takes a quadrant, and port 2, whose pins lie between the left cable and port 3, keeps only its MAC at its pins. The quadrants stop short of a middle band (rows 41 to 57) that holds the router, the SRAM controller core, the gateway and the supervisor, with the two cables at its ends.

.. list-table:: Regions (inclusive tile coordinates)
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Contents
   * - ``port0``
     - 2 to 61
     - 2 to 40
     - engine, stager, parser, port settings and event FIFOs of port 0
   * - ``port1``
     - 62 to 124
     - 2 to 40
     - the same for port 1
   * - ``port2``
     - 65 to 124
     - 59 to 93
     - the same for port 2
   * - ``port3``
     - 2 to 64
     - 59 to 93
     - the same for port 3
   * - ``mac0`` to ``mac3``
     - 2 to 22, 104 to 124, 2 to 16, 2 to 22
     - 8 to 24, 8 to 24, 46 to 66, 64 to 84
     - each port's MAC and its reset copy, next to its RGMII pins
   * - ``cable0``, ``cable1``
     - 2 to 24, 102 to 124
     - 29 to 57
     - lane receivers, lane FIFOs and cable monitor of each cable
   * - ``router``, ``center``
     - 25 to 101
     - 41 to 57
     - fragment router, gateway, supervisor, clock and the middle band's reset copies
   * - ``sram``
     - 45 to 81
     - 41 to 57
     - SRAM controller core
   * - ``sram_a``
     - 4 to 114
     - 2 to 5
     - SRAM A pin stage, along the top edge
   * - ``sram_b``
     - 110 to 124
     - 45 to 93
     - SRAM B pin stage, along the right edge

The MAC, cable and SRAM I/O regions lie inside or across the larger regions, so the fill of a port quadrant counts its MAC as well. The block RAM of each unit lies inside its region. The upper quadrants hold 26 DP16KD each (row 22), the lower ones 48 and 56 (rows 70 and 82), against 8 needed by a port; ``mac2`` holds 6 of row 46 against 2.

A cell belongs to the region of the first rule that matches its name (``g_port[n].u_mac`` and ``g_port[n].u_rst_mac`` to ``macn``, the rest of ``g_port[n]`` to ``portn``, ``g_cable[n]`` to ``cablen``, ``u_sram.u_io_a`` and ``u_sram.u_io_b`` to their I/O regions, ``u_sram`` to ``sram``, ``u_router`` to ``router``, the gateway, supervisor and clock to ``center``). A cell whose name matches no rule, such as a carry cell that nextpnr renamed, takes the region of most of its neighbours on nets of 32 loads or fewer, and every cell of a carry chain goes where most of the chain goes. Cells of a link stage (an instance named ``u_link...``) stay free, so the placer puts them between the two regions that they join.

Links between regions
---------------------

A route across 60 columns took 7.6 ns in the routed runs of the unfloorplanned design, which leaves no room for logic at 125 MHz. Every signal that leaves a region therefore leaves a flop and enters a flop, and a link longer than about 40 tiles (columns plus rows) gets a free stage in the middle. Valid/ready links use ``skid_buffer`` stages, so that back-pressure crosses on registered signals at full rate, and links without back-pressure use ``pipe_reg``.

.. list-table:: Links between regions
   :header-rows: 1

   * - Link
     - From
     - To
     - Distance (tiles)
     - Free stages
   * - lane words, fragment ends and levels
     - ``cable0``, ``cable1``
     - ``router``
     - 20 to 60
     - one each way (``LANE_LINKS``), the same for all eight lanes
   * - buffer writes
     - ``router``
     - ``sram``
     - under 30
     - none
   * - SRAM commands, addresses and write data; read words back
     - ``sram``
     - ``sram_a``, ``sram_b``
     - up to 127
     - two each way (``LINK_STAGES``), the same for both chips, with the pin registers in the I/O cells
   * - read requests, read words
     - ``portn``
     - ``sram``
     - 40 to 110
     - two each way (``PORT_LINKS``)
   * - anchors, una and tail updates
     - ``portn``
     - ``router``
     - 40 to 110
     - two each way
   * - gateway datagrams and answers, settings bus and read-back, engine commands, engine status, parity events
     - ``center``
     - ``portn``
     - 40 to 110
     - two each way
   * - status words and counter pulses
     - every region
     - ``center``
     - up to 100
     - two
   * - throttle
     - ``router``
     - left and right pins
     - about 60
     - one, then a flop at the edge
   * - transmit and receive bytes
     - ``portn``
     - ``macn``
     - 20 to 60, for port 2 60 to 170
     - one, for port 2 two
   * - domain resets
     - ``center``
     - every region
     - up to 150
     - a link copy, then a copy in the region, then one per unit

Fill
----

The fill below is the share of LUT sites taken by each region's cells (a distributed RAM write cell counts two), together with every region that overlaps it, on the netlist of commit ``c8f1278`` as ``scripts/floorplan.py`` reports it before placement. It is redone on every netlist that is placed, and the script stops the run above 85%.

.. list-table::
   :header-rows: 1

   * - Region with its overlapping regions
     - LUT sites used
     - LUT sites
     - Fill
   * - ``port0``, ``mac0``, ``cable0``, ``sram_a``
     - 16,134
     - 21,920
     - 73.6%
   * - ``port1``, ``mac1``, ``cable1``, ``sram_a``
     - 16,253
     - 22,944
     - 70.8%
   * - ``port2``, ``sram_b``
     - 12,274
     - 17,280
     - 71.0%
   * - ``port3``, ``mac2``, ``mac3``
     - 13,766
     - 17,952
     - 76.7%
   * - ``mac2``, ``port3``, ``mac3``, ``cable0``
     - 16,912
     - 21,600
     - 78.3%
   * - ``cable1``, ``port1``, ``sram_b``
     - 15,464
     - 25,048
     - 61.7%
   * - ``router``, ``sram``, ``center``
     - 7,812
     - 9,856
     - 79.3%

The link stages, 2,554 LUT sites, belong to no region.

Placement with nextpnr
----------------------

The regions are checked on every run, but the committed flow places without them (``FLOORPLAN_MODE=none``), because none of the placers of nextpnr 0.11.1 legalises this design into them in reasonable time. The static placer moves cells by wirelength and density alone and applies the regions only in its final legalisation, which searches around each cell's unconstrained position with a slowly growing radius. It had not finished after 35 minutes, and with only the MACs, cables and SRAM pin stages constrained it had not finished after 25. HeAP's first iteration did not finish in 25 minutes, and the annealer's initial placement stalled with 13,000 cells unplaced. Each unit's reset copies fixed near the centre of its region, as anchors for the static placer, made nextpnr abort in its annealing refinement. The runs are recorded in ``runs/pnr_floorplan``.

You apply the regions with ``make pnr FLOORPLAN_MODE=full``. A cell that belongs to a nextpnr cluster (a carry chain, a distributed RAM with its write cell, a wide multiplexer, or a LUT with the flop or multiplexer it feeds inside its slice) goes whole into the region of most of its cells, because a cluster split over two regions can never be placed.

.. figure:: ../runs/pnr_floorplan/placement.png

   Routed placement of seed 2 of run 13n (netlist of ``822f072``, placed without regions), with the regions outlined. Engines are red, stagers orange, parsers green, MACs blue, the router purple, the cables cyan, and the gateway and supervisor magenta. Each engine still spreads over half of the device.
