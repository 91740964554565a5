# Floorplanned place and route

These runs place the whole design inside the regions of `scripts/floorplan.py` (`doc/floorplan.rst`), with every unit boundary registered and the link stages of the top level. The earlier, unfloorplanned runs are in `runs/pnr_routed`.

## Runs

| Run | Netlist | Placer | Seeds | Outcome |
|---|---|---|---|---|
| A | `7f16c77` (before the registered boundaries), first region map | static | 1, 2 | regions with their overlaps up to 88% full: the static placer stayed at 22 to 24% overlap after 1,300 iterations (unfloorplanned runs end near 10%); stopped |
| 11 | working tree of `c8f1278` (all boundaries registered, link stages in), present region map | static | 1 to 4 | overlap fell to 15% and legalisation began after about 12 minutes; strict legalisation of 63,992 cells had not finished after 25 more minutes on any seed; stopped |
| 11h | same | HeAP | 1 | stopped after 3.7 minutes: no legal place for `g_port[2].u_mac.u_out.mem.0.2$DPRAM_COMB0` after 35,963,763 attempts |
| 12 | same, clusters joined | static | 1 to 4 | in strict legalisation after 8 minutes; stopped when the cause below was found |
| 13h | `822f072` | HeAP | 1 to 4 | first analytical iteration not finished after 25 minutes; stopped |
| 13s | `822f072` | static | 11 | strict legalisation not finished after 35 minutes; stopped |
| 13p | `822f072`, only MACs, cables and SRAM pin stages in regions | static | 1, 2 | strict legalisation not finished after 25 minutes; stopped |
| 13sa | `822f072` | annealing (`--placer sa`) | 1 | initial placement stalled at 101,000 of 114,041 cells after 10 minutes; stopped |
| 13a | `822f072`, no regions, each unit's reset copies fixed near its region's centre | static | 1 | nextpnr aborted (signal 6) in its annealing refinement; the anchors were bound with user strength |
| 13f | `822f072`, all regions and the reset copies fixed as anchors | static | 1 | strict legalisation not finished when the 45-minute limit stopped nextpnr (exit 124) |
| 13n | `822f072`, no regions | static | 1, 2 | both routed, in 20.1 and 19.1 minutes (overuse 0 at router2 iterations 153 and 95), 3.3 GB |

## Why placement did not finish

Run 11h named the first cause. nextpnr places some groups of cells as one cluster: a distributed RAM's write cell with its read LUTs, a wide multiplexer with its LUTs, a carry chain, and a LUT with the flop or multiplexer that takes its output inside the slice. The floorplan script gave each cell the region of its own name, and 80 clusters had members in two regions, so no location could satisfy both. Commit `75ae00a` joins every cluster over these dedicated connections and puts it whole into the region of most of its cells.

The static placer of nextpnr 0.11.1 was the second cause. Its analytical phase moves cells by wirelength and density alone and clamps them to the device, not to their regions; the regions are applied only in the strict legalisation that follows, which searches for a legal bel around each cell's solver position with a radius that grows by one tile every ten attempts per tile. With each unit spread as in the unfloorplanned runs, most cells start outside their regions, and run 12 was still legalising after eight minutes. Place and route therefore uses the HeAP placer since `8a5c5dc` (`PLACER` in the `Makefile`).

The analytical phase of HeAP and the initial placement of the annealer respect the regions, but on this design neither got far: HeAP's first iteration legalises every cell with a search that is limited to half the size of each region around its present location, and the annealer places cells one at a time into regions that are about 75% full. With three different placers failing, the committed flow places without regions (`FLOORPLAN_MODE=none` since `e2298d5`); `scripts/floorplan.py` still checks and reports the regions on every run, and `FLOORPLAN_MODE=full` applies them.

## Routed timing without regions (run 13n)

The netlist of `822f072` has every unit boundary registered, two link stages between each quadrant and the middle, and the reset tree. Both seeds routed with no hold violation reported.

| Clock | Target | Run 10a (`7f16c77`, seed 1) | Run 13n, seed 1 | Run 13n, seed 2 |
|---|---|---|---|---|
| clk125 | 125 MHz | 65.63 MHz | 78.66 MHz | 70.20 MHz |
| clk62 | 62.5 MHz | 65.23 MHz | 67.59 MHz | 64.76 MHz |
| dclk, cable 0 / 1 | 100 MHz | 80.65 / 99.56 MHz | 104.82 / 93.84 MHz | 91.40 / 109.89 MHz |
| rx_clk[0..3] | 125 MHz | 137.8 to 170.4 MHz | 115.49 to 187.97 MHz (rx_clk[2] misses) | 134.44 to 178.48 MHz |

```
ERROR: Max frequency for clock                     '$glbnet$clk125': 78.66 MHz (FAIL at 125.00 MHz)
Info:    routing  7.69  12.71 Net g_port[1].u_link_set.g_stage[1].valid_q_TRELLIS_FF_DI_Q_LUT4_B_Z_PFUMX_BLUT_Z_LUT4_D_4_Z (55,17) -> (57,17)
Info: 1.08 ns logic, 11.63 ns routing
```

The worst clk125 path of both seeds was inside a port's settings unit: on seed 1 the write decode into the clock enables of the 256 TCP port flops, on seed 2 the sixteen-way read multiplexer into `rd_data`. Each had one route of 7.3 to 7.7 ns between tiles two to seven apart, a detour around congestion. Commit `ed533f1` gives each register's write enable a flop of its own and splits the read multiplexer over two cycles. The worst clk62 path is the engine's S3 forward of port 3, from column 61 to 114 (6.34 ns): without regions an engine still spreads over half the device. The worst dclk path of cable 0 on seed 2 is the carry chain of a lane FIFO's write pointer.

Crossings and I/O registers of seed 2 are in `doc/crossings.rst` and `doc/io_budget.rst`: every listed crossing is within its bound (Gray skew at most 1.02 ns, resets 3.94 ns), every SRAM, RGMII and lane register sits in an I/O cell, and only the two throttle outputs leave fabric flops (2.36 and 2.57 ns).

`placement.png` is seed 2 of run 13n, with the regions of `scripts/floorplan.py` outlined (engines red, stagers orange, parsers green, MACs blue, router purple, cables cyan, gateway and supervisor magenta).

The worst path is not the whole story. Counting the clk125 endpoints whose routed arrival exceeds 8 ns in the detailed report of run 13n gives, on seed 1 and seed 2:

| Unit | Endpoints over 8 ns, seed 1 / 2 | Worst arrival, seed 1 / 2 |
|---|---|---|
| parsers | 605 / 497 | 11.70 / 11.10 ns |
| receive-segment FIFOs | 301 / 129 | 11.47 / 10.44 ns |
| stagers | 203 / 125 | 12.71 / 9.43 ns |
| router | 143 / 511 | 9.61 / 9.70 ns |
| port settings | 130 / 93 | 12.71 / 14.24 ns |
| una and tail links, command links | 162 / 66 | 9.95 / 9.44 ns |
| gateway, SRAM controller, supervisor | 132 / 118 | 11.59 / 10.44 ns |

The parsers' worst endpoints are the clock enables of the header shift register, driven from one decision over about 60 flops, and the receive-segment FIFOs' worst are the write enables of their distributed RAM, driven from the parser's segment valid through the FIFO's full test. Both lie inside one port, and both are high-fanout enables of the kind that the registered boundaries did not touch: the next step is to replicate them, or to register the write into each FIFO, and to keep each port together, which the regions were meant to do.

## Release seeds and run 14

The release run of `8ed78f4` (`runs/release`) placed and routed the netlist with the port settings pipelined (`ed533f1`) on four seeds, without the allow-fail option. Run 14 is the netlist of `bdda90c`, which gives the port settings' read and the gateway's base read address copies of their own, on seeds 1 and 3. Every seed routed (router2 overuse 0 at iterations 93 to 175, 18 to 22 minutes), and no hold violation was reported.

| Clock | Target | `8ed78f4` seed 1 | seed 2 | seed 3 | seed 4 | `bdda90c` seed 1 | seed 3 |
|---|---|---|---|---|---|---|---|
| clk125 | 125 MHz | 89.94 | 87.72 | 86.36 | 76.20 | 93.89 | 78.63 |
| clk62 | 62.5 MHz | 64.07 | 69.06 | 65.50 | 66.05 | 63.43 | 59.19 |
| dclk_l | 100 MHz | 96.67 | 95.34 | 104.98 | 98.89 | 100.09 | 92.28 |
| dclk_r | 100 MHz | 93.46 | 100.03 | 105.39 | 100.81 | 101.18 | 114.14 |
| rx_clk[0..3] | 125 MHz | 143.6 to 166.8 | 136.2 to 164.8 | 148.2 to 165.9 | 129.0 to 164.3 | 125.4 to 148.1 | 131.3 to 157.5 |

On seed 1 of `bdda90c` every clock but clk125 meets its target. Its worst clk125 path is in the gateway, from a command skid buffer's state through the command choice into another skid buffer's data register, with one route of 5.16 ns between tiles four columns apart:

```
ERROR: Max frequency for clock                     '$glbnet$clk125': 93.89 MHz (FAIL at 125.00 MHz)
Info:    routing  5.16  6.74 Net u_gateway.g_command[2].u_engine.in_data_LUT4_Z_10_D_LUT4_Z_D[2] (46,35) -> (42,32)
Info: 1.50 ns logic, 9.15 ns routing
```

Seed 3 of the same netlist misses clk62 (59.19 MHz) and dclk_l, so the figures still move by 15 MHz from seed to seed, and no seed meets every clock. Resources of `bdda90c` after packing: 62,365 LUT4 (74%), 66,124 logic cells (79%), 46,986 flip-flops, 62 EBR.
