# Readout board image

Production image of a 32-connection TCP readout board on an LFE5U-85F (speed grade 7, CABGA554). Eight 400 Mb/s front-end lanes on two LVDS cables are stored per connection in two 512Kx36 SRAMs and sent to surface hosts as TCP byte streams over four RGMII gigabit ports.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, rules, resets, crossings and budgets |
| `doc/interface.rst` | ports, TCP streams, register map and conflict outcomes |
| `doc/units.rst` | internal unit interfaces |
| `doc/pinout.rst` | frozen pin and bank plan |
| `doc/model.rst` | reference model and test-case files |
| `doc/formal.rst` | Murphi models, what they check and leave out |
| `doc/design_review.rst` | review findings with fixes and covering tests |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs what it uses, then runs `python3 scripts/run_checks.py --ci`, which ends with `checks: N passed, N failed` |
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | pytest of the reference model |
| `make unit-test` | unit testbenches of lanes, buffer, network, engine and gateway |
| `make tb CASE=tests/cases/smoke.json` | self-checking top-level testbench against the model |
| `make synth`, `make pnr SEED=n`, `make pack` | yosys, nextpnr-ecp5 and ecppack on the whole design; place and route writes the routed design even when a clock misses, so that it can be packed |
| `make timing SEED=n` | judges every routed clock and hold from the nextpnr log, and fails on any miss |
| `make model` | the two Murphi models (outside CI) |
| `python3 scripts/faults.py run` | the planted-fault table (CI) |

The build folder `build/` is not committed. Link it to a folder under `/var/cache` to keep results between sessions. Stages rerun when the content of their inputs changes.

## Status

Figures name the commit and the run record that made them.

| Target | Result | Commit, record |
|---|---|---|
| 2.56 Gb/s sustained | the model delivers all 2.550 Gb/s of records that eight lanes offer (1,032 record bytes per 1,036 characters), no byte lost | `673f85b`, `runs/model` |
| throughput under loss | all offered data delivered at 0.1% and 1% drop both ways, peak ring use 17,116 and 48,448 bytes | `673f85b`, `runs/model` |
| 10 ms outage on every port, no byte lost, no throttle | met in the model: peak ring use 118,680 bytes against the throttle point of 122,874 | `673f85b`, `runs/model` |
| byte streams of the RTL equal the model's | met in every top-level case run: smoke, short records, disturbances (host resets, dark link, cable pull), engine reset, receive reset, gateway. Smoke and gateway passed again at `7f16c77`, engine reset at `87db1e3` | `3a2bb4e`, `runs/tb` |
| Murphi models of the message protocol and the engine pipeline | both pass in under a minute, and fail with each bypass or key rule removed | `8547752`, `runs/formal` |
| engine alone at 83 MHz | not met: 80.41 MHz on the default seed, seeds 2 to 4 gave 84.05, 82.93 and 79.71 MHz (at `87db1e3` 85.89, 84.28, 81.62 and 84.39 MHz) | `7f16c77`, `runs/ooc_engine` |
| clk125 units alone at 167 MHz | lane FIFO read 189.3, router 173.5, SRAM controller 167.9, stager 190.5, MAC 219.0, parser 183.6, gateway 175.8, port settings 197.2 MHz | `8b928e9`, `65a95fd`, `runs/ooc_lane`, `runs/ooc_buffer`, `runs/ooc_net`, `runs/ooc_gateway` |
| link receivers alone at 133 MHz | 150.8 MHz | `8b928e9`, `runs/ooc_lane` |
| pinout and clock plan | frozen: 200 of 259 pins, PLL at EHXPLL_LL, both forwarded clocks into ECLKSYNCB and CLKDIVF, the eight fabric clocks (clk125, clk62, two dclk, four rx_clk) on primary networks 0 to 7, no logic on clk25 | `bbaa11b`, `8846c1c`, `doc/pinout.rst`, `runs/pnr_routed` |
| whole design placed, routed and packed | met on the committed seed 1: routed in 22.6 minutes and packed by ecppack; seed 3 also routes, seed 2 did not converge | `7f16c77`, `runs/pnr_routed` run 10 |
| routed timing | not met: clk62 met on seeds 1 and 3 (65.23 and 63.84 MHz against 62.5) and every rx_clk met (137.8 to 179.7 MHz), but clk125 reached 65.6 and 64.3 MHz (125) and dclk 80.7 to 99.6 MHz (100); no hold violation reported. The netlist before it, `8b695c9`, gave clk125 80.5 MHz on seed 1 | `7f16c77`, `runs/pnr_routed` run 10 |
| resources | 62,911 LUT4 with carries and distributed RAM (75%, plan 50,700), 35,534 flip-flops, 70 EBR (plan 132), one PLL, no multiplier | `7f16c77`, `runs/pnr_routed` run 10a |

CI runs the pinout and constraint checks, lint, the model tests, every unit testbench and the top-level smoke case six at a time, then the planted faults eight at a time, while synthesis, place and route, pack and timing run beside them. Timing is listed in `tests/known_misses.txt` while the design misses its clocks, so CI reports it as a known miss; a listed check that passes fails CI. Dry runs of `.ci/run` in fresh clones with an empty HOME ended with `checks: 14 passed, 0 failed` and timing as the one known miss, after 28.7 minutes at `d9e75ef`, 26.3 minutes at `8b695c9` and 26.6 minutes at `7f16c77`, against the twenty minutes aimed at. Synthesis and place and route take about 26 of those minutes, and the planted faults 15 to 17.

## Known issues

Each item gives what was run and why it is open.

| Item | State |
|---|---|
| routed timing | clk125 and dclk miss their targets in the full device (run 10a: 65.6, 80.7 and 99.6 MHz), with routing 80 to 90% of each worst path, and the figures move by up to 15 MHz from seed to seed. The worst clk125 paths are the event FIFOs' reads from the engines into the stagers, the reset copies of the larger units and the router's lane FIFO reads, all across the device; the worst dclk paths are the lane framer's enables. clk62 meets its target on two seeds, but the engine's S2 to S1 forward leaves little margin. The next steps are in `runs/pnr_routed` |
| seeds | routing converges on two of three seeds of each netlist since `8846c1c`, but which seed fails changes with the netlist: seed 1 of `49b77b6` diverged, so that change was taken out again. The release needs the committed seed and one of three others to meet timing |
| allow-fail option | CI's place and route passes `--timing-allow-fail` so that a routed design that misses a clock is still packed; `make timing` then fails on every miss. The release run must meet every clock without the option |
| LUT use above the estimates | 62,911 LUT4 (75%) against the planned 60%: the engines take about 6,000 LUT4 each against 5,000 with their stagers, the stagers and parsers about 2,400 and 2,300 each, the gateway 2,800 and the four port settings units 2,700 together against 3,000, the router 2,700 against 1,500. Carry chains take 15,328 LUT4 |
| thin out-of-context margins | the engine misses 83 MHz on two of four placer seeds (80.41 and 79.71 MHz), and the router misses 167 MHz on seed 3 (163.4 MHz) |
| engine reset while a cable is throttled (R6) | not run at top level, because filling a ring takes about 12 ms of board time |
| release runs | not built: timing on four seeds, full-length rate and outage runs in Verilator, 90% line coverage, the netlist smoke test and the four-state Icarus run. The bitstream packs in CI, but from a design that misses its clocks |
| per-connection pacing | not started |
| SRAM bus drive enable | each data pin has its own drive flop since `f7fe1f4` (one flop drove all 72 tristates before, with a 10.1 ns route), but the flop is in the fabric, not in the I/O cell, and its routed delay is not yet checked against the SRAM budget |
| merged copies | `(* keep *)` on a wire does not stop yosys from merging identical flops, only on the always block. The gateway's `addr_base` copy is still merged with `st_addr` |
| stale resume header | the stager skips the walk when R is below the router's una, but its testbench does not offer such a header |
| resume inside a record at top level (R7) | every resume point in the top-level runs, `top_resume` included, fell on a record boundary, because each segment there carried whole records. The model and the stager testbench cover a resume inside a record |
| simulation models | the PLL model ignores the oscillator's ppm offset and the phase settings, so the board's clocks are exact in simulation |
| loss of lock | a lane counts code violations in fixed blocks of 256 characters, so 16 violations split over two blocks keep the lock |
| Murphi models | the message model with two overtaking slots and both resets did not finish in 10 minutes, so it runs as two cut-down models (`doc/formal.rst`) |
| Verilator | version 5.046 drops assignments across a delay in nested loops with its life optimization, so the lane testbench builds with `-fno-life` |
