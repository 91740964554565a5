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
| whole design placed, routed and packed | not met: it routed once (CI dry run of `e5211c7`, router2, 21 minutes) with clk125 at 66.8, clk62 at 55.6, dclk at 84 to 90 and rx_clk at 110 to 119 MHz and no hold violation, so nothing is packed. Other netlists and placements did not route within 45 minutes | `e5211c7`, `runs/pnr_first` |
| resources | 63,531 LUT4 after packing with carries and RAM (75%, estimate 50,700), 35,976 flip-flops, 70 EBR (estimate 132), no multiplier | `e5211c7`, `runs/pnr_first` |

CI runs the pinout and constraint checks, lint, the model tests, every unit testbench, the top-level smoke case, the planted faults, synthesis and place-and-route. Place-and-route is listed in `tests/known_misses.txt` while the design misses its clocks, so CI reports it as a known miss. Dry runs of `.ci/run` in fresh clones with an empty HOME ended with `checks: 12 passed, 0 failed` and one known miss, after 55 minutes at `e5211c7` and 52 minutes at `a5d59f2`, well over the twenty minutes aimed at. The planted faults take 36 minutes of it, and place-and-route runs beside them and is stopped after 45 minutes when it does not route.

## Known issues

Each item gives what was run and why it is open.

| Item | State |
|---|---|
| whole-design routing and timing | routing converges on some netlists and placements only, and the one routed run misses every clock, with routing 80 to 90% of each worst path. The congestion sits around the register gateway, whose 1,660 settings wires fan out to the stagers and parsers. The two worst routed paths were fixed in `56d5878` and not yet routed again to completion. No bitstream or crossing-delay figure exists yet. The next steps are per-port settings registers on a narrow bus, lower LUT use, register stages on device-crossing buses and a floorplan for the SRAM controller |
| LUT use above the estimates | the engines take about 6,400 LUT4 each against 5,000 with their stagers, the stagers and parsers about 2,400 and 2,300 each, the gateway 3,700 against 3,000, the router 2,700 against 1,500 |
| gateway out-of-context timing | 134.3 MHz against 167 MHz, limited by its read multiplexer and the settings fan-out |
| thin out-of-context margins | the engine passes 83 MHz by 0.21 ns, and the router misses 167 MHz on seed 3 (163.4 MHz) |
| engine reset while a cable is throttled (R6) | not run at top level, because filling a ring takes about 12 ms of board time |
| release runs | not built: four seeds, full-length rate and outage runs in Verilator, 90% line coverage, the netlist smoke test, the four-state Icarus run and the bitstream |
| per-connection pacing | not started |
| SRAM bus drive enable | the enable is not in the I/O cell and its route reaches 7.1 ns, which the SRAM budget does not cover |
| stale resume header | the stager skips the walk when R is below the router's una, but its testbench does not offer such a header |
| resume inside a record at top level (R7) | every resume point in the top-level runs, `top_resume` included, fell on a record boundary, because each segment there carried whole records. The model and the stager testbench cover a resume inside a record |
| simulation models | the PLL model ignores the oscillator's ppm offset and the phase settings, so the board's clocks are exact in simulation |
| loss of lock | a lane counts code violations in fixed blocks of 256 characters, so 16 violations split over two blocks keep the lock |
| Murphi models | the message model with two overtaking slots and both resets did not finish in 10 minutes, so it runs as two cut-down models (`doc/formal.rst`) |
| Verilator | version 5.046 drops assignments across a delay in nested loops with its life optimization, so the lane testbench builds with `-fno-life` |
