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
| `make synth`, `make pnr SEED=n`, `make pack` | yosys, nextpnr-ecp5 and ecppack on the whole design |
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
| byte streams of the RTL equal the model's | met in every top-level case run: smoke, short records, disturbances (host resets, dark link, cable pull), engine reset, receive reset, gateway | `3a2bb4e`, `runs/tb` |
| Murphi models of the message protocol and the engine pipeline | both pass in under a minute, and fail with each bypass or key rule removed | `8547752`, `runs/formal` |
| engine alone at 83 MHz | 84.50 MHz | `a150c19`, `runs/ooc_engine` |
| clk125 units alone at 167 MHz | lane FIFO read 201.0, router 173.5, SRAM controller 167.9, stager 190.5, MAC 219.0, parser 183.6 MHz; gateway 134.3 MHz (not met) | `runs/ooc_lane`, `runs/ooc_buffer`, `runs/ooc_net` |
| link receivers alone at 133 MHz | 141.9 MHz | `89a7b58`, `runs/ooc_lane` |
| pinout and clock plan | frozen: 200 of 259 pins, PLL at EHXPLL_LL, both forwarded clocks into ECLKSYNCB and CLKDIVF, every RXC on a global clock | `bbaa11b`, `doc/pinout.rst`, `runs/pnr_first` |
| whole design placed and routed | not met: it places at 75% LUT use but does not route, and the placement estimates clk125 at 57 MHz and clk62 at 48 to 52 MHz | `bb2f495`, `runs/pnr_first` |
| resources | 42,392 LUT4 and 7,570 carry cells (63,058 LUT4 after packing, estimate 50,700), 35,792 flip-flops, 70 EBR (estimate 132), no multiplier | `bb2f495`, `runs/pnr_first` |

CI runs the pinout and constraint checks, lint, the model tests, every unit testbench, the top-level smoke case, the planted faults, synthesis and place-and-route. Place-and-route is listed in `tests/known_misses.txt` while the design does not route, so CI reports it as a known miss. A CI run takes about an hour, well over the twenty minutes aimed at, because place-and-route is given 45 minutes before it is stopped.

## Known issues

Each item gives what was run and why it is open.

| Item | State |
|---|---|
| whole-design routing and timing | three different attempts (static placer with router1 and router2, HeAP with router2, HeAP without timing-driven placement) did not route. The congestion sits around the register gateway, whose 1,660 settings wires fan out to the stagers and parsers, and the placement estimate is far below every clock target. No bitstream, routed Fmax, hold figure or crossing delay exists yet. The next step is per-port settings registers on a narrow bus, then lower LUT use |
| LUT use above the estimates | the engines take about 6,400 LUT4 each against 5,000 with their stagers, the stagers and parsers about 2,400 and 2,300 each, the gateway 3,700 against 3,000, the router 2,700 against 1,500 |
| gateway out-of-context timing | 134.3 MHz against 167 MHz, limited by its read multiplexer and the settings fan-out |
| thin out-of-context margins | the engine passes 83 MHz by 0.21 ns, and the router misses 167 MHz on seed 3 (163.4 MHz) |
| engine reset while a cable is throttled (R6) | not run at top level, because filling a ring takes about 12 ms of board time |
| release runs | not built: four seeds, full-length rate and outage runs in Verilator, 90% line coverage, the netlist smoke test, the four-state Icarus run and the bitstream |
| per-connection pacing | not started |
| SRAM bus drive enable | the enable is not in the I/O cell and its route reaches 7.1 ns, which the SRAM budget does not cover |
| stale resume header | the stager skips the walk when R is below the router's una, but its testbench does not offer such a header |
| simulation models | the PLL model ignores the oscillator's ppm offset and the phase settings, so the board's clocks are exact in simulation |
| loss of lock | a lane counts code violations in fixed blocks of 256 characters, so 16 violations split over two blocks keep the lock |
| Murphi models | the message model with two overtaking slots and both resets did not finish in 10 minutes, so it runs as two cut-down models (`doc/formal.rst`) |
| Verilator | version 5.046 drops assignments across a delay in nested loops with its life optimization, so the lane testbench builds with `-fno-life` |
