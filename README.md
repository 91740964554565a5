# Readout board image

Production image of a 32-connection TCP readout board on an LFE5U-85F (speed grade 7, CABGA554). Eight 400 Mb/s front-end lanes on two LVDS cables are stored per connection in two 512Kx36 SRAMs and sent to surface hosts as TCP byte streams over four RGMII gigabit ports.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, rules, resets, crossings and budgets |
| `doc/interface.rst` | ports, TCP streams, register map and conflict outcomes |
| `doc/units.rst` | internal unit interfaces and the links between regions |
| `doc/pinout.rst` | frozen pin and bank plan |
| `doc/clocks_resets.rst` | clock and reset plan: networks, loads, reset tree and the cases that run each reset |
| `doc/floorplan.rst` | regions of the floorplan, their fill and the link stages between them |
| `doc/crossings.rst` | routed delay into every clock crossing (generated) |
| `doc/io_budget.rst` | I/O registers and board budgets with routed figures (generated) |
| `doc/model.rst` | reference model and test-case files |
| `doc/formal.rst` | Murphi models, what they check and leave out |
| `doc/design_review.rst` | review findings with fixes and covering tests |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs what it uses, then runs `python3 scripts/run_checks.py --ci`, which ends with `checks: N passed, N failed` |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | pytest of the reference model |
| `make unit-test` | unit testbenches of lanes, buffer, network, engine, gateway and the cell models, side by side (8 minutes on an idle machine) |
| `make tb CASE=tests/cases/ci_top.json` | self-checking top-level testbench against the model; `ci_top` is the CI case (cable pull, zero-window stall, late ACKs, engine reset) |
| `make synth`, `make pnr SEED=n`, `make pack` | yosys, nextpnr-ecp5 and ecppack on the whole design; place and route writes the routed design even when a clock misses, so that it can be packed |
| `make timing SEED=n` | judges every routed clock against its target, hold and the end of the log, and fails on any miss |
| `make seeds` | four seeds side by side without the allow-fail option, summary in `build/seeds.md` |
| `make crossings`, `make io-budget`, `make lut-account` | crossing and I/O tables from a routed seed, LUT account per unit |
| `make endpoints SEED=n` | late clk125 endpoints of a seed that `make seeds` routed, by unit, the wide nets that feed them and, with `HEATMAP=name` on the seed run, router2's most congested nets |
| `make coverage`, `make netlist-smoke`, `make fourstate` | line coverage over the top-level cases, the smoke case on the synthesized netlist, a four-state power-up in Icarus |
| `make release` | every release stage from a clean checkout, summary in `build/release/summary.md` |
| `make model` | the Murphi models (outside CI) |
| `make flow-test` | self-tests of the flow scripts on bad inputs |
| `python3 scripts/faults.py run` | the planted-fault table (CI) |

`FLOORPLAN_MODE=full` applies the regions of `scripts/floorplan.py` in place and route; the default, `none`, places without them (see the known issues). `PLACER` chooses the nextpnr placer (default `static`), `PNR_OPTIONS` adds nextpnr options to `make seeds`, and `PNR_LIMIT` stops a place-and-route run after that many seconds (default 3,600). The build folder `build/` is not committed. Link it to a folder under `/var/cache` to keep results between sessions. Stages rerun when the content of their inputs changes.

## Status

Figures name the commit and the run record that made them.

| Target | Result | Commit, record |
|---|---|---|
| 2.56 Gb/s sustained | met at the RTL: `top_rate` delivers 2.545 Gb/s of the 2.546 Gb/s that eight full-rate lanes offer (6,364,572 bytes in 20 ms), 9.52 to 10.20 MB/s per connection, peak ring use 6,292 bytes, no throttle | registered design of `c8f1278`, `runs/top_cases` |
| 10 ms outage on every port, no byte lost, no throttle | met at the RTL: `top_outage` loses no byte, peak ring use 108,749 bytes against the throttle point of 122,874, no throttle, every connection caught up 15.9 to 20.0 ms after the return | `ed533f1`, `runs/top_cases` |
| throttle | met at the RTL: `top_throttle` asserts both throttles, the front ends hold, no fragment is lost, released for good at 27.3 and 28.3 ms, every stream equal to the model's | `c8f1278`, `runs/top_cases` |
| byte streams of the RTL equal the model's | every top-level case passes, all 17 again in the release run of `8ed78f4`: `ci_top`, smoke, tiny, small records, disturb, gateway, engine reset, receive reset, resume inside a record, cable faults, stalls, stream table, parity, board restart, engine reset while stalled, during an outage and (since `ed533f1`) while throttled | `c8f1278`, `ed533f1`, `runs/top_cases` |
| Murphi models of the message protocol and the engine pipeline | pass (pipeline 2,449,152 states), and fail with each bypass, the service stall or a key rule removed | `6924c42`, `runs/formal` |
| engine alone at 83 MHz | met: 94.47, 93.49, 95.40 and 96.83 MHz on placer seeds 1 to 4; with the kept copies of the row selects, 91.8 and 89.2 MHz on seeds 1 and 2 | `c8f1278`, `8a8b28e`, `runs/ooc_engine` |
| clk125 units alone at 167 MHz | router 170.8/176.9/168.8, SRAM controller 181.1/184.7/172.9, stager 187.6/180.6, parser 187.1/191.1, MAC 211.8/208.6, gateway 201.7/178.1/184.8, port settings 193.3/198.1/200.0 MHz (seeds 1/2/3); with the kept copies, seed 1: stager 179.8, parser 202.7, MAC 214.9, gateway 190.5, port settings 239.5 MHz | `c8f1278`, `b99b80c`, `runs/ooc_*` |
| link receivers alone at 133 MHz | cable core 160.5/156.1/152.0 MHz, lane receiver 214.0/207.8/212.7 MHz | `c8f1278`, `runs/ooc_lane` |
| pinout and clock plan | frozen: 200 of 259 pins, PLL at EHXPLL_LL, both forwarded clocks into ECLKSYNCB and CLKDIVF, the eight fabric clocks on primary networks 0 to 7, no logic on clk25 | `bbaa11b`, `8846c1c`, `doc/pinout.rst`, `doc/clocks_resets.rst` |
| whole design placed, routed and packed | met without floorplan regions on the committed seed: static seed 1 of the netlist of `cf2e900` (the RTL of `b99b80c`) routes, and so does seed 2; seeds 3 and 4 diverge in router2. Every seed of `8ed78f4` and `bdda90c` routed, and the release run of `8ed78f4` packed seed 1 | `b99b80c`, `runs/pnr_fanout` run 17a; `8ed78f4`, `runs/release` |
| routed timing | not met: best clk125 99.96 MHz (125) on HeAP seed 2 of `b9026a3`, where clk62 (67.76), dclk_r (101.40) and every rx_clk (145 to 155) meet their targets and dclk_l misses (99.98); on the committed RTL, clk125 98.45 MHz on seed 2 and 87.02 MHz on seed 1, where dclk_l (97.51) and rx_clk[0] (124.30) miss too; best with every clock but clk125 met: 93.89 MHz on seed 1 of `bdda90c`; no hold violation reported | `b9026a3`, `runs/pnr_fanout` run 16b; `b99b80c`, run 17a; `bdda90c`, `runs/pnr_floorplan` run 14 |
| clock crossings in routed delays | every listed crossing within its bound: Gray skew at most 1.55 ns, single bits and resets at most 4.83 ns (event FIFO resets), against one period of the destination or faster clock | `8ed78f4`, `runs/release`, `doc/crossings.rst` |
| I/O registers | every SRAM, RGMII and lane register in an I/O cell, the SRAM output enables included; every SRAM margin at least 2.50 ns with the assumed SRAM and pad figures; the throttles leave fabric flops (3.27 and 2.83 ns to the pad) | `8ed78f4`, `runs/release`, `doc/io_budget.rst` |
| 90% line coverage | 93.5% (1,500 of 1,604 RTL lines) over eight top-level cases | `8ed78f4`, `runs/release`, `runs/coverage` |
| netlist smoke test | passes: `netlist_short` on the synthesized netlist (4 passed, 0 failed); it failed to build in the release run of `8ed78f4` and passes since `aa46a99` | `aa46a99`, `runs/release`, `runs/netlist` |
| four-state run | passes: no unknown control output after reset in 200 µs | `8ed78f4`, `runs/release`, `runs/fourstate` |
| resources | 63,293 LUT4 with carries and distributed RAM (75%, plan 50,700), 67,152 logic cells (80%), 49,070 flip-flops (58%), 62 EBR (plan 132), one PLL, no multiplier | `b99b80c`, `runs/pnr_fanout` run 17a |

CI runs the pinout and constraint checks, lint, the model tests, every unit testbench, the cell-model tests, the flow self-tests and the top-level cases `ci_top` and smoke six at a time, then the planted faults eight at a time, while synthesis, place and route, pack and timing run beside them. Timing is listed in `tests/known_misses.txt` while the design misses its clocks, so CI reports it as a known miss; a listed check that passes fails CI. The dry run of `5e46a15` in a fresh clone with an empty HOME ended with `checks: 17 passed, 0 failed` and timing as the one known miss (clk125 87.02 MHz on seed 1, as in run 17a), with all seven planted faults caught (F003 listed as equivalent).

## Known issues

Each item gives what was run and why it is open.

| Item | State |
|---|---|
| routed timing | not met, after four different attempts. clk125 misses 125 MHz on every routed seed (best 99.96 MHz, HeAP seed 2 of `b9026a3`; 98.45 MHz on the committed RTL), and clk62 and dclk miss on some seeds. The attempts: fixing the worst path of each run (runs 1 to 10, 64 to 80 MHz), registering every unit boundary with link stages and pipelining the paths they exposed (runs 13n and 14 and the release seeds, 70 to 94 MHz), the floorplan (not placeable by nextpnr 0.11.1, below), and replicating every clk125 net of more than about 64 loads into kept copies (`runs/pnr_fanout`, 73 to 100 MHz). What limits it: routing is 80 to 90% of each worst path, with single routes of 4 to 8 ns between nearby tiles, on a device whose logic cells are 80% full, and the units spread over the device without regions. The kept copies halved the late endpoints on the seeds that routed best, but not on every seed, and made routing diverge on about half the seeds |
| floorplan not applied | `scripts/floorplan.py` gives every unit a region at most 80% full, but nextpnr 0.11.1 does not legalise the design into them in reasonable time: the static placer applies regions only in its final legalisation (not finished after 35 minutes), HeAP's first iteration did not finish in 25 minutes, the annealer's initial placement stalled, and constraining only the pin units did not finish either. Fixing each unit's reset copies near its region as anchors crashed the annealing refinement when the anchors were locked, and with all regions and the anchors (run 13f) strict legalisation had not finished when the 45-minute limit stopped it (`runs/pnr_floorplan`) |
| seeds | the release needs the committed seed and one of three others to meet every clock, hold too; no seed meets clk125. On the committed RTL, router2 diverges on static seeds 3 and 4 (overuse falls to about 200 wires and then grows). The heat map of a diverging seed of `b9026a3` put nearly all overuse in one spot of 16 by 25 tiles (port 0's parser and port settings), and routing without timing weights diverged on all four seeds, so the cause is wire demand beyond the local supply at 80% fill, not the router's timing weights (`runs/pnr_fanout` runs 16 to 18). CI places seed 1 only; a change that moves the placement can make it diverge, so each RTL change needs seed 1 run before it lands |
| allow-fail option | CI's place and route passes `--timing-allow-fail` so that a routed design that misses a clock is still packed; `make timing` then fails on every miss. `make seeds` and the release run without it |
| LUT use above the estimates | 63,293 LUT4 after packing (75%) against the planned 60%; by unit (`make lut-account`, RTL of `cf2e900`, LUT4 with carry): engines with stagers 28,874 against 20,000, router 2,837 against 1,500, gateway, supervisor and port settings 6,043 against 3,000, link stages and event FIFOs 4,406 not in the plan; the causes are in the specification's resources table |
| CI time | the dry run of `5e46a15` (fresh clone, empty HOME) ended with `checks: 17 passed, 0 failed` and timing as the one known miss after 51 minutes, against the twenty aimed at. Synthesis (11 minutes) and place and route (33 minutes) run beside the other checks, the smoke case takes 22, and the planted faults 27 after them, the longest being F002 (27 minutes, every unit bench and then the smoke case on its faulted copy) and F009 (15 minutes, the router bench running to its time-out). The dry run of `b99b80c` failed because F002 and F009 ran past the former 30-minute limit per fault |
| release run | `make release` ran from a clean checkout of `8ed78f4` in 78 minutes: 25 of 31 stages passed, every full-length case among them; the seeds and the timing of each seed fail on clk125, and the netlist stage failed to build (fixed in `aa46a99`, passing there). Summary in `runs/release/summary.md` |
| coverage of the last changes | the release run is of `8ed78f4`. The later commits change the gateway and port settings (`bdda90c`) and give the wide enables of the parser, engine, FIFOs, skid buffers, stager and gateway kept copies (`f475dce` to `cf2e900`). Every unit testbench, smoke and `ci_top` passed on them, and on `b9026a3` also `top_gateway`, `top_engine_reset_throttled`, `top_rate`, `top_outage` and `top_throttle` (pass or fail only, their figures were not kept). On `b99b80c` lint, the buffer testbenches and `ci_top` passed. Coverage and the netlist smoke test were not rerun since `8ed78f4` |
| per-connection pacing | not started |
| merged copies | `(* keep *)` on a wire does not stop yosys from merging identical flops, and on a multi-bit always block it keeps only one bit; `pipe_reg` therefore keeps one block per bit. The gateway's `addr_base` copy is still merged with `st_addr` |
| throttle outputs | the two throttle outputs leave fabric flops (2.36 and 2.57 ns to the pad), which the 20 µs stop time of the front end makes harmless |
| Murphi models | the message model with two overtaking slots and both resets did not finish in 10 minutes, so it runs as two cut-down models (`doc/formal.rst`); the pipeline model's service-stall trace is not a testbench case, because the engine testbench cannot place a service event on a chosen cycle |
| resets in the top-level cases | for clk62, the receive reset request and the cable resets, no pin shows the first cycle after release, so the access right after release is made in the unit testbenches (`doc/clocks_resets.rst`) |
| Verilator | version 5.046 drops assignments across a delay in nested loops with its life optimization, so the lane testbench builds with `-fno-life` |
