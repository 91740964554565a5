Pin and Bank Plan
=================

The pinout is frozen. It follows the bank plan below and is generated, together with ``constraints/pins.lpf``, by ``scripts/pinout.py`` from the Trellis package database of the LFE5U-85F in the CABGA554 package. CI runs ``python3 scripts/pinout.py --check``, which fails when the committed files differ from the plan or when a port breaks a bank rule.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 7
     - left, upper
     - 2.5 V
     - left cable (forwarded clock on PCLKT7_0), RGMII port 0 (RXC on PCLKT7_1), MDC, MDIO, PHY reset
   * - 2
     - right, upper
     - 2.5 V
     - right cable (forwarded clock on PCLKT2_0), RGMII port 1 (RXC on PCLKT2_1)
   * - 6
     - left, lower
     - 2.5 V
     - RGMII ports 2 and 3 (RXC on PCLKT6_0 and PCLKT6_1), 25 MHz oscillator on LLC_GPLL0T_IN (W2)
   * - 0, 1
     - top
     - 3.3 V
     - SRAM A
   * - 3, 4
     - right lower, bottom right
     - 3.3 V
     - SRAM B
   * - 8
     - bottom
     - 3.3 V
     - configuration flash, no user pin

The SRAMs run at 3.3 V in banks of their own, apart from the 2.5 V LVDS and RGMII banks. LVDS is used only in banks 7 and 2, on the true pin of each pair, and each throttle output sits on an A pin, which has a true LVDS output driver. The ball pairs C2/C1 (ULC_GPLL0) and C25/C26 (URC_GPLL0) stay free, so that the forwarded clocks can move to the upper PLLs if the edge-clock path is ever lost. A2/A3 and A24/A25 are kept free as well.

Each SRAM takes 62 pins (19 address, 36 data, clock, CE_N, WE_N and four byte writes), each RGMII port 12, each cable 12 (six LVDS pairs) and the oscillator and management 4, so 200 of the 259 user pins are used.

Clock pins
----------

The oscillator enters on W2, the dedicated input of the lower-left PLL, so the main PLL (EHXPLL_LL) sits in the lower-left corner and the upper PLLs stay free. Each forwarded clock enters on a PCLK pin of its bank, from which it reaches the bank's ECLKSYNCB, and each RXC enters on a PCLK pin that reaches a primary clock. Eight clocks take primary clock networks: clk125, clk62, dclk_l, dclk_r and the four rx_clk. They all reach block RAM or logic inputs, and nextpnr-ecp5 routes such clocks on primary networks 0 to 7 only, leaving any further clock to general routing without a warning. No logic therefore runs on clk25, so that it takes no primary network. The placement that the first full place-and-route reported is recorded in ``runs/pnr_first/``.

Pins
----

.. include:: pinout_table.rst.inc
