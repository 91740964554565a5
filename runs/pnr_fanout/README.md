# Place and route after splitting the wide nets

These runs follow run 14 of `runs/pnr_floorplan`. They place without regions (`FLOORPLAN_MODE=none`), with router2, and judge a netlist by three figures of clk125: the worst path, the number of endpoints whose routed arrival exceeds 8 ns, and the summed excess of those arrivals over 8 ns (a total negative slack at 125 MHz). A single worst path moves by about 10 MHz from seed to seed; the other two move less. `make endpoints SEED=n` (`scripts/endpoint_report.py`) gives the late endpoints by unit, the nets of 48 loads or more that feed them and, with `HEATMAP=`, router2's most congested nets.

## Run 15: where the late endpoints come from

Netlist of `bdda90c` (the state of run 14).

| Seed, placer | clk125 | clk62 | dclk_l / dclk_r | rx_clk | router2 overuse 0 at | Wall time |
|---|---|---|---|---|---|---|
| 1, HeAP | 93.30 | 63.45 | 109.52 / 118.96 | all met | iteration 55 | 28.1 min |
| 2, HeAP | 89.09 | 65.87 | 100.97 / 118.51 | all met | iteration 88 | 25.7 min |
| 1, static, heat map | 93.89 | as run 14 | | | | |
| 1, static, `--tmg-ripup` | not finished: overuse 0 at iteration 191, then timing rip-up to iteration 312 without end; stopped at 35 min | | | | | |

The detailed report of run 14 seed 1 (static) had 822 clk125 endpoints over 8 ns (parsers 305, router 150, stagers 139, gateway 60, port settings 58) and 261 of them on nets of 48 loads or more: the parser's header shift enable (432 loads, 9.56 ns net), a descriptor FIFO's `ram_valid` (242), the gateway step (64) and the parser's `has_command` (129). Summed excess over 8 ns: 479 ns on seed 1, 1,360 ns on seed 3.

The heat map of the static seed: in router2's first iteration 223,162 overused wires on 57,197 nets, spread evenly over the device (282 to 1,707 per block of 8 by 8 tiles). The most congested nets were the engine's `fwd_s3` (532 to 575 overused wires), the engine's `accepted`, the gateway's `st_we` (323), the SRAM controller's `init_busy` (192 to 230) and the parser's `scan_step` (179 to 203). Router2 routed it all, so the wide nets cost delay, not routability.

Fix: replicate every clk125 net of more than about 64 loads into kept copies of at most 49 to 86 loads, each copy registered from the same inputs, and register the wide decisions a cycle ahead where the protocol allows: parser (`f475dce`), engine (`8a8b28e`), skid buffers, event FIFOs, stager, gateway and port settings (`cf2e900`), router and SRAM controller (`b9026a3`).

## Run 16: the split nets

Run 16a is the netlist with the parser and engine split (`8a8b28e`), 16b the netlist of `b9026a3` with every unit split (45,034 LUT4 and 49,491 flip-flops after synthesis, 68,011 logic cells after packing, 81%).

| Run, seed, placer | clk125 | clk62 | dclk_l / dclk_r | Late over 8 ns | Excess | Overuse 0 at | Wall |
|---|---|---|---|---|---|---|---|
| 16a, 1, static | 89.79 | 71.76 | 100.49 / 108.20 | 436 | 210 ns | 123 | |
| 16a, 2, static | 77.71 | 51.68 | | 602 | 350 ns | 130 | |
| 16b, 3, static | 81.06 | 44.52 | 98.41 / 83.95 | 265 | 184 ns | 238 | |
| 16b, 2, HeAP | **99.96** | 67.76 | 99.98 / 101.40 | 174 | 77 ns | 142 | 41.7 min |
| 16b, 1, 2, 4, static | did not route: overuse fell to 567, 184 and 18 wires and then grew; stopped by the 45-minute limit | | | | | | |
| 16b, 1 and 4, HeAP | did not route (overuse grew after its minimum) | | | | | | |

On seed 2 (HeAP) every rx_clk met its target (145 to 155 MHz), dclk_l missed by 0.02 MHz and clk125 reached 99.96 MHz, the best of any run so far, with 174 late endpoints against 822 in run 14. The split nets halve the late endpoints and the summed excess on the seeds that route. But the larger netlist (2,400 more flip-flops, logic cells from 79 to 81%) no longer routes on most seeds: the committed flow's static seed 1 is among those that do not.

The heat map of 16b static seed 1 shows where routing fails. By iteration 30 the overuse sat in two spots, and by iteration 51 nearly all of it (2,260 wires on 1,191 nets) lay in rows 0 to 15, columns 48 to 72, where port 0's parser and port settings were placed. The nets that stayed overused from iteration to iteration were the parser's ARP reply bytes (`arp_bytes`, `arp_pick`), its override word pick, `check_stage` and `learn_host`, and the settings' `write_data`, `port_word`, `rst_address`, `local_we` and `host_we`.

## Run 17: which split stops the static seeds from routing

Three netlists between `8a8b28e` (run 16a) and `b9026a3` (run 16b), each placed with the static placer on seeds 1 to 4, twelve runs side by side and stopped by the 45-minute limit (`PNR_LIMIT=2700`). Running twelve at once slowed placement to 11 to 13 minutes, so a run that routed slowly could also be stopped.

| Run | Netlist | LUT4, flip-flops after synthesis | Routed seeds | Lowest overuse of the others |
|---|---|---|---|---|
| 17a | `cf2e900` (router and SRAM controller not split) | 44,235, 49,142 | 1 (87.02 MHz), 2 (98.45 MHz) | 181 (seed 3), 211 (seed 4), then growing |
| 17b | `b9026a3` with the six files of `cf2e900` as in `8a8b28e` | 44,411, 48,143 | 2 (73.23 MHz) | 58 (seed 3, still falling at iteration 214), 145, 254 |
| 17c | `b9026a3` with the port settings as in `6bc6a52` | 45,573, 49,391 | none | 227, 352, 521, 1,145 |
| 16b | `b9026a3` | 45,034, 49,491 | 3 (81.06 MHz) | 18, 184, 567 |

| Run, seed | clk125 | clk62 | dclk_l / dclk_r | rx_clk | Late over 8 ns | Excess | Overuse 0 at |
|---|---|---|---|---|---|---|---|
| 17a, 1 | 87.02 | 68.48 | 97.51 / 101.07 | 124.30 to 163.61 | 969 | 686 ns | 139 |
| 17a, 2 | 98.45 | 77.76 | 104.16 / 95.32 | 129.62 to 154.32 | 401 | 179 ns | 123 |
| 17b, 2 | 73.23 | 59.08 | 105.92 / 88.35 | 139.31 to 157.46 | 406 | 306 ns | 127 |

No single change is the cause. Reverting the port settings alone (17c) routes worse than `b9026a3`, and every netlist has seeds that route and seeds that diverge. The split nets did not cut the late endpoints on every seed either: seed 1 of 17a has more late endpoints (969) than seed 1 of run 14 (822).

## Run 18: routing without timing weights

Router2 weighs the congestion cost of each arc by its criticality: in the public router2 source (a later commit than 0.11.1), the present and history congestion costs of an arc are multiplied by max(0.05, 1 − crit²), so an arc near the worst slack pays only 5% of them. A region full of near-critical arcs could then keep its overuse. If that were the cause of the divergence, routing without timing weights would converge.

Run 18 placed and routed the netlist of `b9026a3` on static seeds 1 to 4 with `PNR_OPTIONS=--no-tmdriv`, which turns off the timing weights of both the placer and the router. Reloading a placed design into a routing-only run to keep the timing-driven placement aborted in the packer (exit 134), so the placement is also wirelength-driven (HPWL after legalisation 491,000 to 526,000 against 545,000 with timing).

| Seed | Lowest overuse (iteration) | Last overuse (iteration) |
|---|---|---|
| 1 | 828 (20) | 3,437 (47) |
| 2 | 166 (46) | 2,779 (102) |
| 3 | 144 (39) | 2,775 (98) |
| 4 | 24 (84) | 3,494 (140) |

Every seed diverged, and was stopped. The timing weights are not the cause. Routing demand in the densest spots exceeds the local wire supply: after packing, logic cells fill 80 to 81% of the device, above the static placer's own density target of 70% (`group COMB pre-spacer utilisation 80.29% (target 70.00%)`), and as router2 raises the congestion cost, nets detour, the wires in use grow (1.31 to 1.35 million on seed 1 of run 18) and the overuse spreads. The kept copies of wide enables add about 2,500 flip-flops and their nets, which moved this netlist from one where every seed routed (run 14, `bdda90c`) to one where about half do.

## Heat map of a diverging seed of the committed netlist

Seed 3 of run 17a was run again with `HEATMAP=h` (the same minimum of 181 overused wires at iteration 50, so the run repeats exactly) and stopped at iteration 103 with 1,004. Counted per block of 8 by 8 tiles, the overuse of every iteration from 21 on sits mostly in columns 88 to 111, rows 16 to 31, at the right edge:

| Iteration | Overused wires | Block x96-103, y16-23 | Next blocks |
|---|---|---|---|
| 1 | 182,192 | 1,881 | spread over the device |
| 31 | 458 | 108 | x96-103 y24-31 50, x32-39 y32-39 40 |
| 71 | 420 | 130 | x88-95 y16-23 52, x88-95 y24-31 50 |
| 101 | 1,713 | 352 | x96-103 y24-31 282, x88-95 y16-23 200 |

The 4,219 cells placed in those 384 tiles belong to port 1's engine (1,446), cable 1 (1,066), the router (787) and port 1's stager (460), and the overused wires of iteration 101 are on those units' nets in the same order (engine 562, cable 425, router 318, stager 180). Port 1 and cable 1 both have their pins on the right edge, and the placer packs them, the router between them, into one corner. On `b9026a3` (run 16b, seed 1) the spot was port 0's parser and port settings instead, so the place moves with the seed, but each time it is where several large units meet.

## Outcome

The committed RTL returns to the router and SRAM controller of `cf2e900` (`b99b80c`), because its static seed 1, the seed that CI places, routes. The best clk125 of any netlist is 99.96 MHz (run 16b, HeAP seed 2 of `b9026a3`), and of the committed netlist 98.45 MHz (run 17a, seed 2). No seed meets clk125, and clk62 and dclk miss on some seeds. Routing is still 80 to 90% of each worst path.

The next steps lower the fill where the large units meet, without removing function: the 256 flip-flops of each port's TCP port table and their three read multiplexers could become distributed RAM with a reset sweep (about 1,000 flip-flops and as many LUT4 fewer in all), and the second link stage between each quadrant and the middle was sized for the floorplan regions, so without them a run may show that it no longer pays for its flip-flops.

What was not run: HeAP with a lower density target (`--placer-heap-beta`) to completion; both runs of the second were lost when the machine stopped.

`placement.png` is seed 1 of run 17a (netlist of `cf2e900`), with the regions of `scripts/floorplan.py` outlined, which the run did not apply. The colours are those of `runs/pnr_floorplan`.
