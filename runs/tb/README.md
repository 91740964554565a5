# Top-level testbench runs

Each case drives `readout_top` through the pin-level models of `tb/top` with Verilator 5.046 and compares every connection's received byte stream with the reference model. You run one with `bash tb/top/run.sh tests/cases/NAME.json`. The SRAM clear is shortened to 4,096 words, so every ring beyond the first 4,096 words keeps its random power-up contents and parity. Simulation runs at 23 to 29 µs of board time per second of wall time.

## Results

| Case | Commit | Board time | Wall time | Result |
|---|---|---|---|---|
| `smoke`: 8 lanes, mixed lengths, a bad CRC, a code violation, a dropped segment, a bad FCS, clocks at +/-50 and +/-100 ppm | `604039d` (CI dry run) | 12 ms | 509 s | 32 of 32 streams equal the model |
| `small_records`: 56 to 80-byte records back to back, two bad fragments, two dropped segments | `3a2bb4e` | 12 ms | 364 s | 32 of 32 equal |
| `disturb`: host resets of connections 3 and 18, port 1 dark for 300 µs, right cable pulled for 40 µs, ARP and ping | `3a2bb4e` | 16 ms | 575 s | 32 of 32 equal |
| `top_gateway`: register reads and writes from the hosts during traffic | `3a2bb4e` | 2 ms | 92 s | every answer correct, 32 of 32 equal (it failed before the stream-table fix) |
| `top_engine_reset`: CONTROL bit 0 set for 40 µs in mid-traffic | `3a2bb4e` | 3 ms | 119 s | 32 of 32 equal, every connection reopened once after the board cleared the host's old connection with a RST |
| `top_rx_reset`: receive reset of port 2 during a long gateway datagram | `414cb9f` | 2.5 ms | 101 s | 32 of 32 equal, the cut datagram unanswered |
| `top_resume`: host resets of four connections while full-size records stream | `3a2bb4e` | 9 ms | 375 s | 32 of 32 equal, each reset connection reopened at R = F = 2,064, a record boundary |
| `smoke` again after the gateway write stage and the FIFO read-valid change | `56d5878` | 12 ms | 490 s | 32 of 32 equal |

## Failures and fixes

The first run of `smoke` delivered no data. Every frame left with destination MAC 00:00:00:00:00:00, because the parser's learned host MAC starts at zero. The top level now uses the reset default 02:00:00:00:01:0p until ARP has answered.

The second run matched 13 of 32 streams. The first one or two fragments of every lane were missing, because they were sent before the board had locked its PLL and released its cables. Such fragments are lost on a board too, so every case now starts its lanes after an 80 µs lead-in (`lead_in_us`).

`top_gateway` first failed on STREAM[37], which read 0x005 where the register map gives 0 for every stream from 32 on. The router's reset sweep wrote s mod 32 into every entry's connection field. It now writes zero above stream 31.

`disturb` first lost one record of connection 29. The right cable was pulled two idles after the record's end character, before the receiver's capture, alignment, decoding and CRC stages had committed it. A fragment needs eight characters of clock after its end to commit. The specification now says so, and the front-end model keeps a fragment for resending until eight idles have followed it.

## Not run

The engine reset while a cable is throttled (review row R6) needs a full 128 KiB ring, which takes about 12 ms to fill and 8 ms to drain, and was not run. No full-length rate or 10 ms outage run was made in RTL. No top-level run resumed inside a record, because every segment in these runs carried whole records, so the acknowledged offsets were record boundaries. Coverage was not measured.
