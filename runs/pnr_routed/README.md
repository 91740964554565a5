# Whole design routed and packed

The whole design was synthesized with `synth_ecp5` (`make synth`) and placed and routed with nextpnr-ecp5 0.11.1 on the LFE5U-85F-7 in the CABGA554 package (`make pnr SEED=n`: static placer, router2, `constraints/pins.lpf` and `constraints/timing.lpf`). Since commit `297b664` nextpnr writes the routed configuration even when a clock misses, `make pack` packs it with ecppack, and `make timing` judges the clocks. The earlier runs are in `runs/pnr_first`.

## What kept the design from routing

nextpnr promotes every clock with five or more clock loads to a primary clock network, but it routes a promoted clock that also reaches block RAM or logic inputs only on networks 0 to 7. When a ninth such clock exists, it is skipped without a warning and left to the general router. The design had nine: clk125, clk62, two dclk, four rx_clk and clk25, which ran a 17-flop power-on counter. Every earlier run routed global networks 0 to 7 to the other eight clocks, and clk125, with 23,499 loads, went to router2 as an ordinary net:

```
Info:     routing clock net $glbnet$clk25$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$clk62 using global 7
```

That net is the congestion that made router2's overuse grow again after 20 to 40 iterations in `runs/pnr_first`, and the clk125 figures recorded there came from a clock routed in the fabric. The counter also did nothing on the device: it drove the PLL's RST input, which the PLL ignores unless `PLLRST_ENA` is enabled. Commit `8846c1c` removed it, so clk25 drives only the PLL's dedicated input and takes no network, and `scripts/check_timing.py` now fails when a promoted clock is not routed on a network (on the log of the earlier seed-2 run it names clk125).

The per-port settings were moved out of the gateway onto a narrow settings bus in `8e0ee4b`, which took about 1,580 wires out of the congested region around the gateway.

## Runs

| Run | Netlist | Seed | Outcome | Placement | Router2 | Whole run |
|---|---|---|---|---|---|---|
| 1 | `8846c1c` | 1 | routed, overuse 0 at iteration 136 | 724 s | | 22.5 min, 3.1 GB |
| 2 | `8846c1c` | 2 | routed, overuse 0 at iteration 71 | 724 s | 312 s | 22.2 min, 3.1 GB |
| 3 | `8846c1c` | 3 | overuse fell to 220 at iteration 37, then grew to 2,596 at 134; stopped | | | |
| 4 | `8846c1c` | 1, `--threads 8 --parallel-refine` | routed, every clock's Fmax equal to run 1: the option does not change the static placer's result | 520 s | | 20.7 min |
| 5 | `65a95fd` | 1 | routed, overuse 0 at iteration 91; packed by ecppack in 3.9 s into a 1.47 MB compressed bitstream (not committed) | 725 s | 384 s | 23.7 min, 3.1 GB |
| 6a, 6b, 6c | working tree after `297b664`: engine stage enables removed, free count registered, gateway status register | 1, 2, 3 | 2 and 3 routed (3 at iteration 190); 1 was stopped to free the machine | | | |
| 7a | `6187703` | 1 | routed, overuse 0 at iteration 64 | 658 s | 323 s | 22.6 min |
| 7b | `6187703` | 2 | overuse fell slowly, from 37 at iteration 221 to 30 at 306; stopped | | | |
| 7c | `6187703` | 3 | routed, overuse 0 at iteration 118 | 596 s | 435 s | 22.8 min |
| 8a | `49b77b6` | 1 | overuse grew from 248 at iteration 34 to 937 at 93; stopped | | | |
| 8b | `49b77b6` | 2 | routed, overuse 0 at iteration 116 | | | 26.5 min |
| 8c | `49b77b6` | 3 | routed, overuse 0 at iteration 101 | | | 21.3 min |
| 9a | `8b695c9` | 1 | routed, overuse 0 at iteration 154 | 458 s | 414 s | 20.0 min |
| 9b | `8b695c9` | 2 | routed, overuse 0 at iteration 90 | 369 s | 327 s | 16.8 min |
| 9c | `8b695c9` | 3 | overuse 692 at iteration 130; stopped | | | |
| 10a | `7f16c77` | 1 | routed, overuse 0 at iteration 265 | 474 s | 565 s | 22.6 min |
| 10b | `7f16c77` | 2 | overuse 516 at iteration 96; stopped | | | |
| 10c | `7f16c77` | 3 | routed, overuse 0 at iteration 103 | 540 s | 292 s | 18.9 min |

Routing converges on the committed seed 1 of every netlist since the clock fix. Seed 3 of `8846c1c` diverged, and seed 2 of `6187703` still had 30 overused wires after 306 iterations, so a seed can still fail on a new netlist.

## Resources (runs 5 and 7)

| Resource | Run 5 (`65a95fd`) | Run 7 (`6187703`) | Available | Plan |
|---|---|---|---|---|
| LUT4, all uses (nextpnr's "Total LUT4s") | 63,344 | 62,141 | 83,640 (74%) | 50,700 (60%) |
| of which logic | 42,492 | 41,287 | | |
| of which carry | 15,326 | 15,328 | | |
| of which distributed RAM (RAM and RAMW) | 5,526 | 5,526 | | |
| TRELLIS_COMB cells after packing | 67,747 | 66,544 | 83,640 (80%) | |
| flip-flops | 34,609 | 35,292 | 83,640 (42%) | |
| DP16KD and PDPW16KD | 70 | 70 | 208 | 132 |
| EHXPLLL | 1 | 1 | 4 | 1 |
| DCCA (primary clocks) | 8 | 8 | 56 | 8 |

The LUT total is about that of `runs/pnr_first` (63,531): the four `port_settings` units (686 LUT4 each, `runs/ooc_gateway`) took about what left the gateway and the settings copies. Carry chains take 7,633 CCU2C cells after synthesis: 2,904 in the engines, 1,640 in the stagers and 1,272 in the parsers.

## Routed timing (run 5)

| Clock | Placement estimate | Routed Fmax | Target | Worst path | Routing share |
|---|---|---|---|---|---|
| clk125 | 55.60 MHz | 70.46 MHz | 125 MHz | gateway read address at (20,50) out to the status word's sources near (60,40) and back into the base read register at (56,42), 14.19 ns | 12.45 ns |
| clk62 | 51.06 MHz | 56.48 MHz | 62.5 MHz | synchronized read pointer of port 2's descriptor FIFO through the engine's emit decision into `s0_valid`, which fans out to about 600 clock enables across the engine, 17.70 ns | 14.20 ns, 5.69 ns of it the last net |
| dclk (cable 0 / 1) | 86.39 / 86.42 MHz | 92.28 / 88.90 MHz | 100 MHz | lane decoder into the character lock of a lane, 11.25 ns | 8.32 ns |
| rx_clk[0..3] | 132.0 to 139.1 MHz | 101.50 / 111.09 / 116.09 / 117.44 MHz | 125 MHz | MAC read pointer, synchronized into rx_clk, through its Gray decode into the full test, 8.5 to 9.9 ns | 5.6 to 7.1 ns |

Runs 1 and 2 gave clk125 64.54 and 65.79 MHz, clk62 58.52 and 58.71 MHz, dclk 81.3 to 87.5 MHz and rx_clk 94.2 to 128.5 MHz. nextpnr 0.11.1 prints a hold section only when it finds a violation, and none was printed in any routed run.

Report lines of run 5:

```
Info: Max frequency for clock '$glbnet$clk125': 70.46 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk62': 56.48 MHz (FAIL at 62.50 MHz)
Info:   clk-to-q  0.46  0.46 Source g_port[2].u_desc_fifo.u_rd_gray_at_wr.meta_TRELLIS_FF_Q_2.Q
Info:    routing  5.69  17.70 Net g_port[2].u_engine.s0_valid (63,72) -> (29,72)
Info: 3.51 ns logic, 14.20 ns routing
```

## After the first fixes (run 7)

Run 6 showed the next limit of clk125 on every seed: rst125 itself, 15,000 loads and 14.6 ns of routing from one flop to the far corner. Commit `6187703` and the four before it give every unit its own registered reset copy, register the gateway's status word, decode Gray pointers with an XOR tree per bit, split the 8b/10b decoder into two stages (`runs/ooc_lane`) and build the engine's descriptor after S2 (`runs/ooc_engine`).

| Clock | Target | Run 5, seed 1 | Run 7a, seed 1 | Run 7c, seed 3 | Worst path of run 7a |
|---|---|---|---|---|---|
| clk125 | 125 MHz | 70.46 MHz | 70.78 MHz | 72.18 MHz | router's lane choice (`sel_any`) into the read enable of a lane FIFO on the other side of the device, 14.13 ns, 5.10 ns of it the last net |
| clk62 | 62.5 MHz | 56.48 MHz | 61.14 MHz | 60.52 MHz | engine S2 result forwarded into S1 (`s2_mss_end` through `pick_len` and `s2_next` to `s1_row`), 16.36 ns, 13.03 ns routing |
| dclk, cable 0 / 1 | 100 MHz | 92.28 / 88.90 MHz | 90.44 / 94.14 MHz | 82.08 / 89.21 MHz | framer of lane 0: CRC result into the fragment decision, 11.06 ns |
| rx_clk[0..3] | 125 MHz | 101.5 to 117.4 MHz | 139.1 to 177.4 MHz | 128.6 to 173.3 MHz | met |

Every rx_clk now meets 125 MHz, clk62 is within 2.5% of its target, and clk125 stays at about 56% of it. The reset nets no longer appear in any worst path.

```
Info: Max frequency for clock '$glbnet$clk62': 61.14 MHz (FAIL at 62.50 MHz)
Info:    routing  5.10  13.83 Net g_cable[0].u_cable.u_core.g_lane[1].u_fifo.accept (88,15) -> (28,22)
Info: 1.80 ns logic, 12.33 ns routing
```

Run 8 added two changes. Every SRAM data pin got its own drive flop (`f7fe1f4`), because yosys had merged the 72 copies despite `keep` on their wires and one flop drove every tristate with a 10.1 ns route. Each stager got its SRAM read words through a register of its own (`49b77b6`), because the stagers spread from their MACs towards the SRAM controller (port 0's stager from column 18 to 113 in run 7a). Seeds 2 and 3 gave clk125 74.10 and 68.82 MHz and clk62 60.42 and 58.03 MHz, within the spread of run 7, and seed 1 did not converge. The read word registers were taken out again in `8b695c9`, and the drive flops stay.

## Run 9

Run 9 is the netlist of `8b695c9`: run 7's netlist with one drive flop per SRAM data pin. It gave the best figures so far on seed 1, with clk62 0.03 MHz short of its target. Seed 2 shows how far a placement moves them.

| Clock | Target | Run 9a, seed 1 | Run 9b, seed 2 | Worst path of run 9a |
|---|---|---|---|---|
| clk125 | 125 MHz | 80.46 MHz | 65.72 MHz | the gateway's reset copy to its 1,400 flops, 12.43 ns, all but 0.82 ns routing |
| clk62 | 62.5 MHz | 62.47 MHz | 61.50 MHz | port 3's command FIFO read through the microsecond-to-tick conversion into the RTO settings, 16.01 ns |
| dclk, cable 0 / 1 | 100 MHz | 95.24 / 88.46 MHz | 87.50 / 83.71 MHz | framer of lane 1 of cable 1: `term_locked` into the `accum` enables, 11.31 ns |
| rx_clk[0..3] | 125 MHz | 132.1 to 184.3 MHz | 134.3 to 169.4 MHz | met |

```
Info: Max frequency for clock '$glbnet$clk62': 62.47 MHz (FAIL at 62.50 MHz)
Info: Max frequency for clock '$glbnet$clk125': 80.46 MHz (FAIL at 125.00 MHz)
Info:    routing  11.61  12.07 Net rst_gateway (17,50) -> (13,43)
```

A reset copy of 1,400 loads still takes 11.6 ns to reach its last flop, so the larger units need a second level of copies. The command path of clk62 is taken off in `7f16c77`, which applies each engine setting a cycle after its command.

## Run 10

Run 10 is the netlist of `7f16c77`, which applies each engine setting a cycle after its command. clk62 meets 62.5 MHz on both routed seeds, with no hold violation reported.

| Clock | Target | Run 10a, seed 1 | Run 10c, seed 3 | Worst path of run 10a |
|---|---|---|---|---|
| clk125 | 125 MHz | 65.63 MHz | 64.34 MHz | port 2's descriptor FIFO read, placed next to the engine at (89,53), across the device into the stager at (30,51), 15.24 ns, 14.15 ns of it routing |
| clk62 | 62.5 MHz | 65.23 MHz (met) | 63.84 MHz (met) | command FIFO read through the engine's event choice (`read_conn`) into the fast row RAM's read register, 15.33 ns |
| dclk, cable 0 / 1 | 100 MHz | 80.65 / 99.56 MHz | 90.18 / 82.12 MHz | framer of lane 3 of cable 0: `term_locked` into the `accum` enables, 12.40 ns |
| rx_clk[0..3] | 125 MHz | 137.8 to 170.4 MHz | 139.8 to 179.7 MHz | met |

```
Info: Max frequency for clock '$glbnet$clk62': 65.23 MHz (PASS at 62.50 MHz)
Info:    routing  7.60  9.92 Net g_port[2].desc_125[112] (89,53) -> (30,51)
```

The asynchronous FIFOs between the engines and the stagers read their distributed RAM straight into the stager, so wherever the placer puts the RAM, one side's path crosses the device. A read register at the stager is the next step for clk125, together with a second level of reset copies and the router's lane FIFO reads.

## Causes

Routing is 80 to 90% of every worst path. The placement (`placement.png`, now of run 7a; engines red, stagers orange, parsers green, MACs blue, router purple, SRAM controller brown, cables cyan, gateway and supervisor magenta, the rest grey) shows why: at 81% of the logic cells (75% of the LUTs) the placer spreads each unit wide, and one engine spans some 37 columns, so a pipeline enable such as `s0_valid` crosses half the device. The units passed their out-of-context targets with a third to spare, and the full device takes back more than that third.

The paths that cross between units have no register stage where they leave a unit. The gateway's status word (throttle, engine, lane, cable and PLL state) came straight from its sources into the read multiplexer, so the placer put part of the multiplexer near the sources and the read address crossed the device and back. The engine decided on the descriptor FIFO's free count in the same cycle that the count was decoded from its synchronizer at the FIFO. The nets of the clk125 path carry the names of signals that yosys merged with them (`mdc`, a command FIFO's write data, a receive reset request, `throttle_l`); the cells' positions and the report's source and sink show the function.

## Next steps

Steps 1 and 2 of the first list (a status register, and no enable on the engine's stage registers) are in run 7. What remains:

1. A register stage on the router's lane FIFO reads, whose enables and data cross between the two cables' edges and the router.
2. The engine's S2 to S1 forward loop, which limits clk62 in the full device and out of context.
3. The framer enables of `lane_rx` for dclk.
4. Fewer LUTs, towards the planned 60%: the carry chains of the engines, stagers and parsers come first.
5. Route on four seeds and find why some seeds converge slowly or not at all.

## Not run

No run met a clock, so the crossing delays between the PLL clocks and the lane and MAC clocks are not yet judged against the synchronizer budgets, and no netlist simulation of the routed design was made.
