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

Three ports have their pins on the left edge and one on the right, and the four ports take about 78% of the logic, so they cannot all sit at their pins. Each port takes a quadrant, and port 2, whose pins lie between the left cable and port 3, keeps only its MAC at its pins. The quadrants stop short of a middle band (rows 43 to 54) that holds the router, the SRAM controller core, the gateway and the supervisor, with the two cables at its ends.

.. list-table:: Regions (inclusive tile coordinates)
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Contents
   * - ``port0``
     - 2 to 61
     - 2 to 42
     - engine, stager, parser, port settings and event FIFOs of port 0
   * - ``port1``
     - 63 to 124
     - 2 to 42
     - the same for port 1
   * - ``port2``
     - 63 to 124
     - 55 to 93
     - the same for port 2
   * - ``port3``
     - 2 to 61
     - 55 to 93
     - the same for port 3
   * - ``mac0`` to ``mac3``
     - 2 to 22, 104 to 124, 2 to 18, 2 to 22
     - 8 to 24, 8 to 24, 45 to 62, 64 to 84
     - each port's MAC, next to its RGMII pins
   * - ``cable0``, ``cable1``
     - 2 to 26, 100 to 124
     - 29 to 54
     - lane receivers, lane FIFOs and cable monitor of each cable
   * - ``router``, ``center``
     - 27 to 99
     - 43 to 54
     - fragment router, gateway, supervisor, clock and reset
   * - ``sram``
     - 45 to 81
     - 43 to 54
     - SRAM controller core
   * - ``sram_a``
     - 4 to 114
     - 2 to 5
     - SRAM A I/O stage, along the top edge
   * - ``sram_b``
     - 110 to 124
     - 45 to 93
     - SRAM B I/O stage, along the right edge

The MAC, cable and SRAM I/O regions lie inside or across the larger regions, so the fill of a port quadrant counts its MAC as well. The block RAM of each unit lies inside its region: the quadrants hold 104 DP16KD each, against at most 12 needed by a port.

A cell belongs to the region of the first rule that matches its name (``g_port[n].u_mac`` to ``macn``, the rest of ``g_port[n]`` to ``portn``, ``g_cable[n]`` to ``cablen``, ``u_sram.u_io_a`` and ``u_sram.u_io_b`` to their I/O regions, ``u_sram`` to ``sram``, ``u_router`` to ``router``, the gateway, supervisor and clock to ``center``). A cell whose name matches no rule, such as a carry cell that nextpnr renamed, takes the region of most of its neighbours on nets of 32 loads or fewer, and every cell of a carry chain goes where most of the chain goes. Cells of a link stage (an instance named ``u_link...``) stay free, so the placer puts them between the two regions that they join.

Links between regions
---------------------

A route across 60 columns took 7.6 ns in the routed runs of the unfloorplanned design, which leaves no room for logic at 125 MHz. Every signal that leaves a region therefore leaves a flop and enters a flop, and a link longer than about 40 tiles (columns plus rows) gets a free stage in the middle. Valid/ready links use ``skid_buffer`` stages, so that back-pressure crosses on registered signals at full rate, and links without back-pressure use ``pipe_reg``.

.. list-table:: Links between regions
   :header-rows: 1

   * - Link
     - From
     - To
     - Distance (tiles)
     - Stages
   * - lane words and fragment ends
     - ``cable0``, ``cable1``
     - ``router``
     - 30 to 60
     - flop at each end, one free stage
   * - buffer writes
     - ``router``
     - ``sram``
     - under 30
     - flop at each end
   * - SRAM A command, address and write data; read data back
     - ``sram``
     - ``sram_a``
     - up to 100
     - flop at each end, one free stage, I/O registers in the I/O cells
   * - SRAM B command, address and write data; read data back
     - ``sram``
     - ``sram_b``
     - up to 80
     - flop at each end, one free stage
   * - read requests, read words
     - ``portn``
     - ``sram``
     - 40 to 90
     - flop at each end, one free stage per port
   * - anchors, una and tail updates
     - ``portn``
     - ``router``
     - 40 to 90
     - flop at each end, one free stage per port
   * - gateway datagrams and answers, settings bus, engine commands
     - ``center``
     - ``portn``
     - 40 to 90
     - flop at each end, one free stage per port
   * - status words and counter pulses
     - every region
     - ``center``
     - up to 90
     - flop at each end, one free stage
   * - throttle
     - ``router``
     - left and right pins
     - about 60
     - flop at each end, one free stage
   * - port 2 transmit and receive bytes
     - ``port2``
     - ``mac2``
     - 60 to 120
     - flop at each end, two free stages
   * - domain resets
     - ``center``
     - every region
     - up to 100
     - one copy per region, then one copy per unit

Fill
----

The fill below is the share of each region's LUT4 sites taken by the cells of that region, on the netlist of commit ``7f16c77`` (report of ``scripts/floorplan.py``). It is redone on every netlist that is placed.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Sites
     - Fill
   * - ``port0`` with ``mac0``
     - 15,384
     - 18,240
     - 84%
   * - ``port1`` with ``mac1``
     - 13,389
     - 18,848
     - 71%
   * - ``port2``
     - 12,333
     - 17,856
     - 69%
   * - ``mac2``
     - 579
     - 2,176
     - 27%
   * - ``port3`` with ``mac3``
     - 13,093
     - 17,280
     - 76%
   * - ``cable0``
     - 3,282
     - 4,800
     - 68%
   * - ``cable1``
     - 4,041
     - 4,800
     - 84%
   * - ``router``, ``sram`` and ``center`` together
     - 5,172
     - 6,424
     - 81%

Port 0 carries about 1,600 cells that yosys merged across the four ports' settings and named after port 0.
