# Floorplanned place and route

These runs place the whole design inside the regions of `scripts/floorplan.py` (`doc/floorplan.rst`), with every unit boundary registered and the link stages of the top level. The earlier, unfloorplanned runs are in `runs/pnr_routed`.

## Runs

| Run | Netlist | Placer | Seeds | Outcome |
|---|---|---|---|---|
| A | `7f16c77` (before the registered boundaries), first region map | static | 1, 2 | regions with their overlaps up to 88% full: the static placer stayed at 22 to 24% overlap after 1,300 iterations (unfloorplanned runs end near 10%); stopped |
| 11 | working tree of `c8f1278` (all boundaries registered, link stages in), present region map | static | 1 to 4 | overlap fell to 15% and legalisation began after about 12 minutes; strict legalisation of 63,992 cells had not finished after 25 more minutes on any seed; stopped |
| 11h | same | HeAP | 1 | stopped after 3.7 minutes: no legal place for `g_port[2].u_mac.u_out.mem.0.2$DPRAM_COMB0` after 35,963,763 attempts |
| 12 | same, clusters joined | static | 1 to 4 | in strict legalisation after 8 minutes; stopped when the cause below was found |

## Why placement did not finish

Run 11h named the first cause. nextpnr places some groups of cells as one cluster: a distributed RAM's write cell with its read LUTs, a wide multiplexer with its LUTs, a carry chain, and a LUT with the flop or multiplexer that takes its output inside the slice. The floorplan script gave each cell the region of its own name, and 80 clusters had members in two regions, so no location could satisfy both. Commit `75ae00a` joins every cluster over these dedicated connections and puts it whole into the region of most of its cells.

The static placer of nextpnr 0.11.1 was the second cause. Its analytical phase moves cells by wirelength and density alone and clamps them to the device, not to their regions; the regions are applied only in the strict legalisation that follows, which searches for a legal bel around each cell's solver position with a radius that grows by one tile every ten attempts per tile. With each unit spread as in the unfloorplanned runs, most cells start outside their regions, and run 12 was still legalising after eight minutes. Place and route therefore uses the HeAP placer since `8a5c5dc` (`PLACER` in the `Makefile`).
