# RTL line coverage

Line coverage of `readout_top` is measured with Verilator's `--coverage-line` over the top-level cases of `tb/top`. Each case is built and run as in a normal run, with `COVERAGE=1` given to `tb/top/run.sh`, which writes `coverage.dat` into the case's run folder. `scripts/coverage.py` runs the cases four at once, merges their files with `verilator_coverage --write`, and writes the per-file table and the list of lines not covered to `runs/coverage/table.md`. It fails when a case fails, when a case leaves no coverage file, or when the figure is below 90 %. You run it with

    python3 scripts/coverage.py                  # all eight cases, builds in build/coverage
    python3 scripts/coverage.py --merge-only     # merge the files of an earlier run again

A line counts once it has a line coverage point, and it is covered when every point that holds it was reached in at least one instance of its module. Branch points are not counted. Only the files of `rtl/files.f` are counted, because `tb/top/coverage.vlt` turns coverage off for the testbench and the cell models.

## Result

The release run of commit `8ed78f4` (`runs/release`), on the design with registered boundaries and link stages, gives **1,500 of 1,604 RTL lines, 93.5 %** over the same eight cases, with every case passing. `table.md` is from that run; the figures below are those of the first measurement.


At commit 301ba61, with the PLL model of this change, the eight cases give **1,241 of 1,360 RTL lines, 91.2 %**. The table in `table.md` gives the figure per file. The unit testbenches were not merged, because their scripts have no coverage option.

| Case | Result | Wall time (15 cores shared, load near 40) |
|---|---|---|
| `smoke` | pass | 1,791 s |
| `top_gateway` | pass | 227 s |
| `top_engine_reset` | pass | 306 s |
| `top_resume` | pass | 1,189 s |
| `top_rx_reset` | pass | 271 s |
| `disturb` | pass | 1,924 s |
| `small_records` | pass | 1,535 s |
| `tiny` | pass | 976 s |

The coverage build took 74 s.

## Lines not covered

The 119 lines that no case reaches fall into three groups.

Lines that cannot be reached are the `default` arms of state machines whose every state has its own arm, and whose register is only ever loaded with a listed state. They are `cable_monitor.sv` 112, `frag_router.sv` 363, `seg_stager.sv` 539, `rgmii_mac.sv` 146 and 324, `rx_parser.sv` 656 and `reg_gateway.sv` 336. Line 38 of `outage_supervisor.sv` is the generate loop, which Verilator attaches to the block at lines 95 to 98.

Lines that need stimulus which the host and front-end models can give but no case asks for:

| File and lines | What reaches them |
|---|---|
| `lane_rx.sv` 88-90, 214-218 | loss of lock, and loss of lock inside a fragment (a cable pull with the cut option, or a bit slip) |
| `frag_router.sv` 324 | a fragment of a stream whose table entry is disabled |
| `rgmii_mac.sv` 279-280, 307-312 | a received frame that ends in its preamble, a runt or oversized frame, a receive FIFO overflow |
| `rx_parser.sv` 219, 243 | an end-of-options byte in the host's SYN-ACK |
| `outage_supervisor.sv` 93-98 | a link dark for longer than the outage time (the `disturb` case darkens port 1 for 300 µs only) |
| `tcp_engine.sv` 840-856 | the outage, return and abort commands of the supervisor and the gateway |
| `tcp_engine.sv` 191, 204-206 | a command that walks over every connection |
| `tcp_engine.sv` 723, 782-794, 1110-1119 | a RST, a repeated SYN-ACK or a FIN while the board is in SYN_SENT |
| `tcp_engine.sv` 897-903, 946-957 | clearing a connection's enable bit while it opens or runs |
| `tcp_engine.sv` 1125-1130 | a retransmission on timeout after the header was acknowledged (every loss in the cases is repaired by duplicate acknowledgments) |
| `tcp_engine.sv` 624-625, 628 | a host MSS above 1,460 and a window scale above 14 (the host model offers 1,460 and 7) |
| `tcp_engine.sv` 519-521, 597-604 | congestion avoidance with more acknowledged than one window, and a segment cut by the congestion window, which need a long bulk transfer |
| `tcp_engine.sv` 410-415 | an acknowledgment forwarded to the next event of a connection still in SYN_SENT |
| `tcp_engine.sv` 267, 1014, 1018 | the empty `default` arms of the setting command decode and of two case statements of the service step, whose reachability was not worked out |
| `port_settings.sv` 77-81, `reg_gateway.sv` 386-395 | gateway writes to the board MAC, the MDIO register and the timer registers (`top_gateway` writes only COALESCE_US) |

Cases for the outage, the enable bit, a cut cable pull and the gateway timer writes would cover most of the second group.

## Failed first run

The first coverage build instrumented the testbench as well. In that build the hosts never answered a SYN, so every port sent the same eight SYNs once per millisecond and no connection opened:

    1000000000 tb_top: frames to hosts 8 8 8 8, throttle 00
    1100000000 tb_top: frames to hosts 16 16 16 16, throttle 00

The same sources built without coverage pass `smoke`, so the instrumented testbench models are at fault in Verilator 5.046. The fault inside Verilator was not pinned down. `tb/top/coverage.vlt` now turns coverage off for every file under `tb/`, and every case passes with it.
