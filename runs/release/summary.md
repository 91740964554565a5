# Release summary

Run on 2026-12-21 05:19 for 78.4 min, commit 8ed78f444f57, working tree clean, build folder `build`, 15 cores with at most 4 case simulations at once.

Release: **failed**, 6 of 31 stages failed (seeds, timing-1, timing-2, timing-3, timing-4, netlist-smoke).

| Stage | Command | Result | Wall time | Figures |
|---|---|---|---|---|
| checkout | `git rev-parse HEAD && git status --porcelain` | pass | 1 s | commit 8ed78f444f57; working tree clean |
| synth | `make --no-print-directory BUILD=build synth && python3 scripts/check_synth.py build/synth/yosys.log` | pass | 5.0 min | LUT4 43579 FF 47058 EBR 62 PLL 1 multipliers 0 |
| seeds | `make --no-print-directory BUILD=build seeds SEED=1 SEEDS="1 2 3 4"` | fail | 22.3 min | Seeds that meet every clock and hold: none; Release: not met |
| timing-1 | `python3 scripts/check_timing.py --require-pass build/pnr-1/nextpnr.log build/pnr-1/report.json` | fail | 2 s | 5 of 8 clocks met; hold violations: none (no hold section after routing) |
| timing-2 | `python3 scripts/check_timing.py --require-pass build/pnr-2/nextpnr.log build/pnr-2/report.json` | fail | 1 s | 6 of 8 clocks met; hold violations: none (no hold section after routing) |
| timing-3 | `python3 scripts/check_timing.py --require-pass build/pnr-3/nextpnr.log build/pnr-3/report.json` | fail | 2 s | 7 of 8 clocks met; hold violations: none (no hold section after routing) |
| timing-4 | `python3 scripts/check_timing.py --require-pass build/pnr-4/nextpnr.log build/pnr-4/report.json` | fail | 2 s | 6 of 8 clocks met; hold violations: none (no hold section after routing) |
| pack | `make --no-print-directory BUILD=build pack SEED=1 -o build/pnr-1/readout.config` | pass | 4 s | bitstream 1.48 MB |
| crossings | `make --no-print-directory BUILD=build crossings SEED=1` | pass | 7 s | 708 first synchronizer flops in 164 synchronizers; every listed crossing found and within its bound |
| io-budget | `make --no-print-directory BUILD=build io-budget SEED=1` | pass | 11 s | smallest SRAM margin 2.50 ns |
| case-top_outage | `TB_BUILD_DIR=build/release/cases/top_outage TB_TIMEOUT=7200 sh tb/top/run.sh tests/cases/top_outage.json` | pass | 40.2 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 39.5 min; total 2.537 Gb/s delivered, 2.546 Gb/s offered by the lanes (445544 bytes), against 2.56 Gb/s |
| case-top_throttle | `TB_BUILD_DIR=build/release/cases/top_throttle TB_TIMEOUT=7200 sh tb/top/run.sh tests/cases/top_throttle.json` | pass | 32.5 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 32.5 min |
| case-top_rate | `TB_BUILD_DIR=build/release/cases/top_rate CLEAR_WORDS=524288 TB_TIMEOUT=7200 sh tb/top/run.sh tests/cases/top_rate.json` | pass | 25.5 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 24.8 min; total 2.545 Gb/s delivered, 2.546 Gb/s offered by the lanes (6364572 bytes), against 2.56 Gb/s |
| case-top_stalls | `TB_BUILD_DIR=build/release/cases/top_stalls TB_TIMEOUT=7200 sh tb/top/run.sh tests/cases/top_stalls.json` | pass | 13.1 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 13.1 min |
| case-top_board_restart | `TB_BUILD_DIR=build/release/cases/top_board_restart sh tb/top/run.sh tests/cases/top_board_restart.json` | pass | 3.8 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 3.8 min |
| case-top_cable_faults | `TB_BUILD_DIR=build/release/cases/top_cable_faults sh tb/top/run.sh tests/cases/top_cable_faults.json` | pass | 3.5 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 3.5 min |
| case-top_engine_reset | `TB_BUILD_DIR=build/release/cases/top_engine_reset sh tb/top/run.sh tests/cases/top_engine_reset.json` | pass | 2.4 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 2.4 min |
| case-top_engine_reset_outage | `TB_BUILD_DIR=build/release/cases/top_engine_reset_outage sh tb/top/run.sh tests/cases/top_engine_reset_outage.json` | pass | 5.4 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 5.4 min |
| case-top_engine_reset_stalled | `TB_BUILD_DIR=build/release/cases/top_engine_reset_stalled sh tb/top/run.sh tests/cases/top_engine_reset_stalled.json` | pass | 12.0 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 12.0 min |
| case-top_engine_reset_throttled | `TB_BUILD_DIR=build/release/cases/top_engine_reset_throttled sh tb/top/run.sh tests/cases/top_engine_reset_throttled.json` | pass | 14.2 min | run.sh 4 passed, 0 failed; testbench 5 passed, 0 failed; simulation 14.2 min |
| case-top_gateway | `TB_BUILD_DIR=build/release/cases/top_gateway sh tb/top/run.sh tests/cases/top_gateway.json` | pass | 2.1 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 2.0 min |
| case-top_parity | `TB_BUILD_DIR=build/release/cases/top_parity sh tb/top/run.sh tests/cases/top_parity.json` | pass | 5.1 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 5.1 min |
| case-top_resume | `TB_BUILD_DIR=build/release/cases/top_resume sh tb/top/run.sh tests/cases/top_resume.json` | pass | 6.1 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 6.1 min |
| case-top_rx_reset | `TB_BUILD_DIR=build/release/cases/top_rx_reset sh tb/top/run.sh tests/cases/top_rx_reset.json` | pass | 2.4 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 2.4 min |
| case-top_stream_table | `TB_BUILD_DIR=build/release/cases/top_stream_table sh tb/top/run.sh tests/cases/top_stream_table.json` | pass | 4.0 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 4.0 min |
| case-smoke | `TB_BUILD_DIR=build/release/cases/smoke sh tb/top/run.sh tests/cases/smoke.json` | pass | 10.9 min | run.sh 4 passed, 0 failed; testbench 3 passed, 0 failed; simulation 10.9 min |
| case-ci_top | `TB_BUILD_DIR=build/release/cases/ci_top sh tb/top/run.sh tests/cases/ci_top.json` | pass | 3.3 min | run.sh 4 passed, 0 failed; testbench 4 passed, 0 failed; simulation 3.3 min |
| netlist-smoke | `make --no-print-directory BUILD=build netlist-smoke` | fail | 5.3 min | netlist_short: 1 passed, 1 failed |
| fourstate | `make --no-print-directory BUILD=build fourstate` | pass | 6.9 min | simulation took 323 s; PASS four-state run |
| coverage | `make --no-print-directory BUILD=build coverage` | pass | 23.7 min | 1500 of 1604 RTL lines covered, 93.5 % |
| model | `FORMAL_BUILD=/var/cache/rel1/build/formal make --no-print-directory BUILD=build model` | pass | 78 s | pipeline pass, 3.393 s, 2449152 states; message pass, 31.923 s, 3949739 states; message_reorder pass, 29.022 s, 24910061 states |

## Place and route over seeds

| Seed | clk125 MHz | clk62 MHz | dclk_l MHz | dclk_r MHz | rx_clk[0] MHz | rx_clk[1] MHz | rx_clk[2] MHz | rx_clk[3] MHz | Hold | Router2 | Placement s | Routing s | Wall min | Peak GB | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 89.94 / 125 | 64.07 / 62.5 | 96.67 / 100 | 93.46 / 100 | 143.55 / 125 | 156.03 / 125 | 153.49 / 125 | 166.81 / 125 | none | overuse 0 at iteration 147 | 559 | 377 | 22.2 | 3.18 | failed |
| 2 | 87.72 / 125 | 69.06 / 62.5 | 95.34 / 100 | 100.03 / 100 | 136.20 / 125 | 156.05 / 125 | 164.83 / 125 | 148.90 / 125 | none | overuse 0 at iteration 114 | 488 | 325 | 20.2 | 3.18 | failed |
| 3 | 86.36 / 125 | 65.50 / 62.5 | 104.98 / 100 | 105.39 / 100 | 165.86 / 125 | 160.72 / 125 | 148.24 / 125 | 165.67 / 125 | none | overuse 0 at iteration 103 | 442 | 325 | 19.4 | 3.18 | failed |
| 4 | 76.20 / 125 | 66.05 / 62.5 | 98.89 / 100 | 100.81 / 100 | 155.40 / 125 | 164.28 / 125 | 129.02 / 125 | 151.45 / 125 | none | overuse 0 at iteration 175 | 452 | 438 | 21.3 | 3.17 | failed |

## Failures

- seeds: exit status 2
- seeds: seed 1: nextpnr exit status 1
- seeds: seed 1: clock clk125 reaches 89.94 MHz, target 125 MHz
- seeds: seed 1: clock dclk_l reaches 96.67 MHz, target 100 MHz
- seeds: seed 1: clock dclk_r reaches 93.46 MHz, target 100 MHz
- seeds: seed 2: nextpnr exit status 1
- seeds: seed 2: clock clk125 reaches 87.72 MHz, target 125 MHz
- seeds: seed 2: clock dclk_l reaches 95.34 MHz, target 100 MHz
- seeds: seed 3: nextpnr exit status 1
- seeds: seed 3: clock clk125 reaches 86.36 MHz, target 125 MHz
- seeds: seed 4: nextpnr exit status 1
- seeds: seed 4: clock clk125 reaches 76.20 MHz, target 125 MHz
- seeds: seed 4: clock dclk_l reaches 98.89 MHz, target 100 MHz
- seeds: seeds: release not met
- timing-1: exit status 1
- timing-1: check_timing: FAIL clock clk125 reaches 89.94 MHz, target 125 MHz
- timing-1: check_timing: FAIL clock dclk_l reaches 96.67 MHz, target 100 MHz
- timing-1: check_timing: FAIL clock dclk_r reaches 93.46 MHz, target 100 MHz
- timing-1: check_timing: 3 failures
- timing-1: check_timing did not pass
- timing-2: exit status 1
- timing-2: check_timing: FAIL clock clk125 reaches 87.72 MHz, target 125 MHz
- timing-2: check_timing: FAIL clock dclk_l reaches 95.34 MHz, target 100 MHz
- timing-2: check_timing: 2 failures
- timing-2: check_timing did not pass
- timing-3: exit status 1
- timing-3: check_timing: FAIL clock clk125 reaches 86.36 MHz, target 125 MHz
- timing-3: check_timing: 1 failures
- timing-3: check_timing did not pass
- timing-4: exit status 1
- timing-4: check_timing: FAIL clock clk125 reaches 76.20 MHz, target 125 MHz
- timing-4: check_timing: FAIL clock dclk_l reaches 98.89 MHz, target 100 MHz
- timing-4: check_timing: 2 failures
- timing-4: check_timing did not pass
- netlist-smoke: exit status 2
- netlist-smoke: FAIL build (log in /var/cache/rel1/build/netlist/tb/obj-097a883efca0628f.tmp/build.log)
