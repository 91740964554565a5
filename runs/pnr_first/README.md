# First full-size place and route

The whole design was synthesized with `synth_ecp5` and placed and routed with nextpnr-ecp5 0.11.1 on the LFE5U-85F-7 in the CABGA554 package, with `constraints/pins.lpf` and `constraints/timing.lpf`, seed 1. The design places, and the placement proves the clock plan, but it does not route: no run brought the routing overuse to zero, so there is no bitstream and no routed timing yet.

## Resources

Second netlist, of commit `bb2f495` (`make synth`, 6.6 minutes):

| Resource | Used | Available | Estimate |
|---|---|---|---|
| LUT4 (logic) | 42,392 | | |
| CCU2C carry cells (two LUT4 each) | 7,570 | | |
| LUT4 after packing, carries and RAM included | 63,058 | 83,640 (75%) | 50,700 |
| TRELLIS_DPR16X4 distributed RAM | 921 | | |
| flip-flops | 35,792 | 83,640 (42%) | |
| EBR (43 DP16KD, 27 PDPW16KD) | 70 | 208 | 132 |
| EHXPLLL | 1 | 4 | 1 |
| multipliers | 0 | 156 | 0 |

The units exceed their LUT estimates, mostly the sender engines (about 6,400 LUT4 each against 5,000 with the stager) and the stagers and parsers (about 2,400 and 2,300 each). The EBR count is below the estimate, because the engine keeps its rows in 7 EBR and the stagers their slots in 2.

## Clock plan

Every run reported the same placement of the clock cells:

```
Info: placed PLL 'u_clock.u_pll' at bel 'X2/Y94/EHXPLL_LL'
Info:     promoting clock net clk125 to global network
Info:     promoting clock net clk62 to global network
Info:     promoting clock net g_cable[0].u_cable.dclk to global network
Info:     promoting clock net g_cable[1].u_cable.dclk to global network
Info:     promoting clock net rgmii_rxc[0]$TRELLIS_IO_IN to global network
Info: 	             CLKDIVF:       2/      4    50%
Info: 	           ECLKSYNCB:       2/     10    20%
```

The PLL sits in the lower-left corner, fed from W2, so the upper PLLs stay free (R8). Both forwarded clocks drive their ECLKSYNCB and CLKDIVF from the PCLK pins of banks 7 and 2, and nextpnr derives the 100 MHz divided clocks from them. Every RXC is promoted to a primary clock. The global clocks were routed in every run (`Routing globals...` completes before the main router starts). The pinout is frozen on this result.

## Runs

| Run | Netlist | Placer, router | Placement estimate clk125 / clk62 | Routing | Outcome |
|---|---|---|---|---|---|
| 1 | first (`f26c523`) | static, router1 | 43.9 / 51.0 MHz | 295,678 of 298,169 arcs left after 770 s | stopped, router1 would take hours |
| 2 | first (`f26c523`) | static, router2 | 43.9 / 51.0 MHz | overuse 561 wires at iteration 23, 5,194 at 63 | stopped after 35 minutes |
| A | second | static, router2 | 56.5 / 51.9 MHz | overuse 1,502 at iteration 16, 4,751 at 41 | stopped |
| B | second | HeAP, router2 | 57.0 / 48.4 MHz | overuse 193 at iteration 30, 978 at 120, 3,348 at 134 | stopped |
| C | second | static, router1 | 56.5 / 51.9 MHz | 290,471 arcs left after 243 s | stopped |
| E | second | HeAP without timing-driven placement, router2 | 37.1 / 36.7 MHz | overuse 852 at iteration 27, 1,205 at 32 | stopped |

The second netlist has the gateway counters in block RAM, the network units and the router closed out of context, and the engine with its S1 checks. Its placement estimate rose from 43.9 to about 57 MHz for clk125, still less than half of the 125 MHz target, while every clk125 unit passes 167 MHz out of context except the gateway (134 MHz).

## Causes and what comes next

The overuse falls for the first 20 to 30 router2 iterations and then grows again, in every placement. Run A wrote a congestion map (`--router2-heatmap`), and the placement of the same netlist, placer and seed was dumped with `scripts/dump_placement.py` and drawn as `placement.png`. The 200 most congested tiles and their neighbours hold these cells:

| Unit near the hot tiles | Cells |
|---|---|
| register gateway | 3,492 |
| parser of port 2 | 1,687 |
| stager of port 2 | 853 |
| parser of port 0 | 613 |
| stager of port 0 | 490 |
| parser of port 1 | 396 |

The gateway holds every port's addresses and all 64 TCP port numbers in flip-flops and sends them in parallel to the four stagers and parsers, about 1,660 wires, besides the four 64-bit command and answer channels. That fan-out meets the parsers and stagers in the upper left of the device. The fix is to keep each port's settings next to its stager and parser and write them over a narrow register bus, so that some 60 wires leave the gateway instead of 1,660.

In `placement.png` the engines are red, the stagers orange, the parsers green, the MACs blue, the router purple, the SRAM controller brown, the cables cyan and the gateway and supervisor magenta.

The placement estimates show that the full design takes back far more than the third that the out-of-context margin allows. The long paths run between units placed far apart: SRAM pins at two edges, one controller, four stagers next to their MACs on the left and right, and lane FIFOs at the left and right edges read by one router.

The next steps, in order:

1. Move the port settings out of the gateway into per-port registers written over a narrow bus.
2. Cut the LUT use towards the 60% that the specification plans for, starting with the engines and the parsers.
3. Add a register stage on every bus that crosses the device (SRAM read data to the stagers, lane FIFO data to the router, SRAM pin levels per chip) and floorplan the SRAM controller between its two banks.
4. Route again with the routed critical paths as the guide, and on four seeds.

## Not run

No run produced a routed design, so routed Fmax, hold, the bitstream and the crossing delays are not measured. The timing estimates above are nextpnr's placement estimates.
