# First full-size place and route

The whole design was synthesized with `synth_ecp5` and placed and routed with nextpnr-ecp5 0.11.1 on the LFE5U-85F-7 in the CABGA554 package, with `constraints/pins.lpf` and `constraints/timing.lpf`, seed 1. The design places, and the placement proves the clock plan. The first six runs did not route. The seventh, the CI dry run at commit `e5211c7`, routed, but no clock meets its target, so nextpnr stops before it writes a configuration and there is no bitstream yet.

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
| CI | third (`e5211c7`) | static, router2 | | overuse 0 after 94 iterations, router2 418 s, whole run 21 minutes, 3.1 GB | routed, timing fails |

The second netlist has the gateway counters in block RAM, the network units and the router closed out of context, and the engine with its S1 checks. Its placement estimate rose from 43.9 to about 57 MHz for clk125, still less than half of the 125 MHz target, while every clk125 unit passes 167 MHz out of context except the gateway (134 MHz).

## Routed timing

The third netlist adds the gateway's registered read multiplexer, the settings copies next to each port and the stager's bounded walk. It uses 63,531 LUT4 (75%), 35,976 flip-flops and 70 EBR, and it routed.

| Clock | Routed Fmax | Target | Worst path | Routing share |
|---|---|---|---|---|
| clk125 | 66.84 MHz | 125 MHz | gateway address decode to a TCP port register's clock enable | 12.8 of 15.0 ns |
| clk62 | 55.57 MHz | 62.5 MHz | reset of port 0's command FIFO to port 3's engine S1 register | 16.4 of 18.0 ns |
| dclk_l / dclk_r | 90.03 / 83.92 MHz | 100 MHz | lane 2 decoder error flag | 8.8 to 9.2 ns |
| rx_clk[0..3] | 119.0 to 109.7 MHz | 125 MHz | MAC read-pointer Gray decode | 5.5 to 6.2 ns |
| clk25 | 283.9 MHz | 25 MHz | power-on counter | |

No hold violation was reported. Report lines of the two worst paths:

```
== posedge $glbnet$clk62
Info:  clk-to-q  0.46  g_port[0].u_cmd_fifo.rd_rst_TRELLIS_FF_Q
Info:   routing  6.88  g_port[3].u_rx_fifo.mem.0.29_DO_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1
Info:   routing  5.83  g_port[3].u_engine.s1_event_TRELLIS_FF_Q_145
== posedge $glbnet$clk125
Info:  clk-to-q  0.46  u_gateway.request_TRELLIS_FF_Q_50
Info:   routing  3.39  u_gateway.host_port_TRELLIS_FF_Q_28_CE_LUT4_Z
Info:   routing  1.76  u_gateway.host_port_TRELLIS_FF_Q_79
```

Routing takes 80 to 90% of every worst path. The clk62 path starts at a reset flop that yosys merged across every event FIFO of the domain, because the reset synchronizers are identical, and the merged net reaches all four engines. The FIFO's read valid no longer takes the reset term, since the reset already clears both the pointer and its synchronizer. The clk125 path is a register write enable decoded in the gateway and carried to settings registers that the placer put next to the ports. The write now takes effect a cycle after the answer, from registered address and data. The result of both fixes is in the next section.

## Runs after the two fixes

The netlist of commit `56d5878` has both fixes and 42,729 LUT4, 36,025 flip-flops and 70 EBR after synthesis. It did not route on any of seeds 1 to 3, and every run was stopped. Seed 1 reached overuse 1,376 at iteration 39 and 10,627 at 63. Seed 2 came closest, with 515 at iteration 19, and then grew again to 2,649 at 91. Seed 3 reached 1,255 at iteration 14 and 6,598 at 55. The CI dry run of `a5d59f2`, which has the same RTL, diverged in the same way on seed 1.

Routing therefore converges on some placements of this design and not on others, so routed timing cannot yet be compared before and after a change. Lowering the congestion comes before any further timing work.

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
