# Top-level case runs

These runs drive `readout_top` through the pin models of `tb/top` with Verilator 5.046 and compare every delivered byte stream with the reference model. The results on `301ba61` take the RTL of that commit with `git archive` into a folder of its own, so that RTL changes in progress elsewhere did not enter the runs. The testbench, model and case files are those of the working tree that adds these cases, copied over the archive before each run. You run a case with

    TB_BUILD_DIR=<folder> tb/top/run.sh tests/cases/NAME.json

and the rate case with `CLEAR_WORDS=524288` in addition. Every other case uses the default clear of 4,096 words, so rings beyond the first 4,096 words keep random power-up contents. Wall times include the Verilator build where it was not cached, and were taken on a shared machine whose load varied from 5 to 35, so they vary by a factor of two between runs.

The figures come from the pins, as described in `tb/top/README.md`: ring use is the bytes written to a ring less the bytes its host acknowledged, sampled every 10 µs, and the catch-up time is the time from the return of the links until a ring's use stays below 16 KiB.

## The two failing cases fixed (`ed533f1`)

Both cases that failed on `301ba61` pass on the RTL of `ed533f1`, run with `tb/top/run.sh` on the working tree of that commit.

| Case | Before | After | Wall time |
|---|---|---|---|
| `top_outage` | 2 passed, 2 failed: connections 5 to 7 not fully delivered by 40 ms, peak ring use 123,860 bytes, left throttle 28 times for 3,772 µs, right 25 times for 3,175 µs | 4 passed, 0 failed: peak ring use 108,749 bytes (throttle point 122,874), no throttle, every stream equal to the model's | 2,346 s |
| `top_engine_reset_throttled` | no gateway datagram answered after the engine reset, no connection reopened | 4 passed, 0 failed: every datagram answered, every connection reopened, left throttle 15 times for 4,014 µs, last released at 8,225 µs, peak ring use 127,691 bytes | 850 s |

`top_outage`: the engine picked segments far ahead of the wire. With every port saturated after the return, the descriptor FIFO stayed full and each picked segment waited about 220 µs before it left, longer than the 200.7 µs minimum timeout, which starts at the pick. The spurious timeouts cut the windows to two MSS and resent bytes the host already had, and six rings reached the throttle point. A service event is now issued only while fewer than three descriptors wait. The slowest connection caught up 20.0 ms after the return (median 18.2 ms, before 10.6 ms), because every connection now gets its share of the port instead of six of them starving while the others drain; the port sent 317.1 MB/s in both runs.

`top_engine_reset_throttled`: a delayed ACK reached port 2's parser 13 µs after the engine reset began. The parser held it, because the receive-segment FIFO's writer is held while its reader is in reset, and with it the gateway datagram behind it that clears the reset. The top level now drops received segments while the port's engine is not ready. The case runs 14 ms instead of 10, because connection 0 reopens only at 6.71 ms (SYN backoff, then the host's old connection is cleared) and drains about 190 KB behind the other connections of port 0; at 10 ms its stream was still inside a record at offset 193,217 of 226,365, which the model check rejected.

## Registered unit boundaries

These runs take the RTL in which every unit registers its boundary and `readout_top` places link stages between the regions, so every latency across a unit changed. The working tree on top of `301ba61` was copied into a folder of its own before the first run, so edits made while the runs went on did not enter them. The testbench, model and case files come from the same copy. `rtl/buffer/sram_ctrl.sv` and `rtl/engine/tcp_engine.sv` changed again after the copy, and those changes are not covered here. The Verilator build key is `e9cea51470e957a8` for every case except `top_rate`, whose full clear gives `0f2ffcc09046101c`. Up to four cases ran at once on a machine whose load was 9 to 23. The wall time includes the 45 s build only for `ci_top` and `top_rate`, the others used the same build.

`top_outage` and `top_engine_reset_throttled` were not run on this RTL, because their two failures are being fixed in the engine, the outage supervisor and the gateway. `netlist_short` was not run, and coverage was not measured.

| Case | Board time | Wall time | Result | Figures |
|---|---|---|---|---|
| `ci_top` | 3.2 ms | 4 min | pass | 32 of 32 streams, connection 5 closed its window for 1,837 µs and took 8 persist probes at most 211 µs apart, 5 ACKs held, peak ring use 2,977 bytes |
| `smoke` | 12 ms | 11.5 min | pass | peak ring use 1,521 bytes, no throttle |
| `top_gateway` | 2 ms | 2 min | pass | 221 of 221 commands answered as expected, including the datagram of 184 commands |
| `top_engine_reset` | 3 ms | 3 min | pass | STATUS 0x0FFF during the reset and 0xFFFF after it, two openings per connection |
| `top_resume` | 6 ms | 6 min | pass | every reopening resumed inside a record, R 31,816 and F 31,992 on connections 0, 9 and 18, R 35,944 and F 36,120 on connection 27, as before |
| `top_rx_reset` | 2.5 ms | 2.5 min | pass | the 180-command datagram was never answered, the later one from host 2 was, one opening per connection |
| `disturb` | 16 ms | 16 min | pass | peak ring use 2,148 bytes, no throttle |
| `small_records` | 12 ms | 9.5 min | pass | peak ring use 825 bytes |
| `tiny` | 8 ms | 8.5 min | pass | peak ring use 910 bytes |
| `top_cable_faults` | 3.5 ms | 4 min | pass | 3 fragments cut and sent again, COUNTER[22] = 1, COUNTER[32] = 1, COUNTER[33] = 0, every other drop counter 0 |
| `top_stalls` | 14 ms | 16 min | pass | see the table below |
| `top_stream_table` | 4 ms | 4 min | pass | streams 1, 2 and 13 each arrived whole in their old connection and then the new one |
| `top_parity` | 5 ms | 5.5 min | pass | the flipped read was fetched again 1.7 µs later and not counted, COUNTER[56] went from 0 to 1, PARITY_CONN read 1 and PARITY_SEQ 0x000030EA |
| `top_board_restart` | 4 ms | 5 min | pass | `phy_reset_n` rose 26 ns after the lock returned, the datagram was answered 2.4 µs later with ID 0x52445031 and STATUS 0x0000F002, records of 527 and 440 bytes cut on connections 0 and 17 |
| `top_engine_reset_stalled` | 12 ms | 13 min | pass | every datagram answered, STATUS 0x0010FFFF before and 0x00100FFF during the reset, connection 0 reopened at R 72,321 and F 72,562, the left throttle asserted twice for 1.75 ms in all and released at 6.80 ms, ring 0 peak 126,294 bytes |
| `top_engine_reset_outage` | 6 ms | 6.5 min | pass | every datagram answered within 2.2 µs, STATUS 0x0FFF during the reset, every connection reopened once |
| `top_rate` | 26.5 ms | 30 min | pass | 2.545 Gb/s, see below |
| `top_throttle` | 34 ms | 36 min | pass | see below |
| `top_outage`, `top_engine_reset_throttled` | | | not run | |

Every stream of every case that ran equals the model, no SRAM contention or undriven write was flagged, and no throttle was asserted outside `top_throttle` and `top_engine_reset_stalled`.

The rate and throttle figures hardly moved with the added stages. The SRAM read count in `top_rate` rose by 2.6% with the writes unchanged, and its cause was not examined.

| Figure | `301ba61` | Registered boundaries |
|---|---|---|
| `top_rate`: delivered from 4.6 to 24.6 ms, offered | 2.545, 2.546 Gb/s | 2.545, 2.546 Gb/s |
| `top_rate`: rate per connection | 9.52 to 10.20 MB/s | 9.52 to 10.20 MB/s |
| `top_rate`: SRAM reads, writes | 861,722, 800,659 | 883,882, 800,619 |
| `top_rate`: SRAM busy, scheduler efficiency | 0.665, 0.770 | 0.674, 0.771 |
| `top_rate`: words per direction | 13.3 | 13.4 |
| `top_rate`: peak ring use | 7,324 bytes | 6,292 bytes |
| `top_throttle`: left throttle | 47 times, 8.0 ms | 43 times, 8.4 ms |
| `top_throttle`: right throttle | 46 times, 7.8 ms | 44 times, 7.7 ms |
| `top_throttle`: released for good | 28.5 ms | 27.3 ms left, 28.3 ms right |
| `top_throttle`: idles held by the front ends | 1,214,455, 1,228,072 | 1,279,102, 1,188,080 |
| `top_throttle`: peak ring use | 124,283 bytes | 123,888 bytes |
| `top_throttle`: catch-up after the return | 8.3 to 14.9 ms, median 10.7 ms | 8.4 to 14.8 ms, median 10.4 ms |
| `top_stalls`: connection 2 | window closed 1,256 µs, 3 probes, longest wait 339 µs | 1,168 µs, 4 probes, 268 µs |
| `top_stalls`: connection 17 | window closed 2,466 µs, 5 probes, longest wait 483 µs | 2,466 µs, 5 probes, 465 µs |
| `top_stalls`: late ACKs on ports 1 and 3, peak ring use | 20 and 21, 30,146 bytes | 20 and 21, 30,146 bytes |

```
tb_top: total 2.545 Gb/s delivered, 2.546 Gb/s offered by the lanes (6364572 bytes), against 2.56 Gb/s
tb_top: SRAM 2500075 cycles, 883882 reads, 800619 writes, 501622 turnaround and 313952 other idle cycles, 125521 direction changes
tb_top: SRAM busy 0.674, scheduler efficiency 0.771 (words over words and turnarounds), 13.4 words per direction
tb_top: throttle l asserted 43 times for 8384.1 us, first at 13236.4 us, last released at 27331.0 us
tb_top: throttle r asserted 44 times for 7672.2 us, first at 13990.0 us, last released at 28286.1 us
```

PARITY_SEQ now reads 0x000030EA where it read 0x000030EB, because connection 1 segments differently with the new latencies. The host received the flipped byte (stream offset 11,607) in the segment with sequence number 0x000030EA, which starts at offset 10,439, so the register still names the right segment. STATUS still shows the left throttle in bit 20, which leaves the bit order against the register table open.

## Results on 301ba61

| Case | What it does | Board time | Wall time | Result |
|---|---|---|---|---|
| `ci_top` | right cable pulled for 40 µs, connection 5 stalled 2 ms behind a 2 KiB buffer, connection 13 acknowledged 300 µs late, engine reset through CONTROL after the stall | 3.2 ms | 3 min | pass, 32 of 32 streams, 8 persist probes at most 212 µs apart, 5 ACKs held |
| `top_rate` | 8 lanes at full rate with two idles, mixed lengths on the left cable and 1,024-byte payloads on the right, 20 ms measured after the full SRAM clear | 26.5 ms | 35 min | pass, see below |
| `top_outage` | every port dark from 2 ms to 12 ms at full lane rate | 40 ms | 40 min | **fail**: streams equal, but both throttles asserted during the recovery, see below |
| `top_throttle` | every port dark from 2 ms to 16 ms at full lane rate | 34 ms | 36 min | pass, see below |
| `top_resume` | lanes 0, 2, 4 and 6 mapped onto connections 0, 9, 18 and 27 at 40 MB/s, host resets of those four | 6 ms | 8 min | pass, every reopening resumed inside a record (R 31,816 and F 31,992 on three connections, R 35,944 and F 36,120 on the fourth) |
| `top_cable_faults` | left cable pulled inside fragments (`:1`), lane 6 loses lock on a burst of 40 violations | 3.5 ms | 2.5 min | pass, 3 fragments cut and sent again, COUNTER[22] = 1, COUNTER[32] = 1, COUNTER[33] = 0, every other drop counter 0 |
| `top_stalls` | connection 2 stalled 8 ms with a 64 KiB buffer, connection 17 stalled 3 ms with a 4 KiB buffer, ACKs of connection 9 300 µs late and of connection 26 150 µs late, full lane rate | 14 ms | 12 min | pass, see below |
| `top_stream_table` | STREAM entries 1 and 2 moved to connection 0 and 13 to connection 30 at 700 µs | 4 ms | 4.5 min | pass, streams 1, 2 and 13 each arrived whole in their old connection and then the new one |
| `top_parity` | a stored flip in connection 1 during a dark period of port 0, one flipped read in connection 2 after it | 5 ms | 5 min | pass, see below |
| `top_engine_reset_throttled` | R6: lane 0's streams on connection 0, port 0 dark from 0.3 ms to 5.5 ms, engine reset from port 2 at 4.3 ms while the left throttle is high | 10 ms | 5 to 7 min | **fail**, twice: the board answers no gateway datagram after the one that sets CONTROL bit 0, see below |
| `top_engine_reset_stalled` | R6 with the throttle caused by a host that stops reading: lane 0's streams on connection 0, connection 0 stalled from 0.3 ms to 8 ms, engine reset from port 2 at 6.5 ms while the left throttle is high | 12 ms | 7 min | pass, every datagram answered, every connection reopened once (connection 0 at R 72,321 and F 72,562), the throttle released at 6.8 ms, ring 0 peak 126,294 bytes |
| `top_engine_reset_outage` | engine reset from port 2 during a declared outage of port 0, no throttle | 6 ms | 4 min | pass, every datagram answered, STATUS 0x0FFF in the reset, every connection reopened once |
| `top_board_restart` | PLL lock forced low for 20 µs at 600 µs, gateway datagram on the first receive clock after `phy_reset_n` rises | 4 ms | 2.5 min | pass, see below |
| `smoke`, `tiny`, `small_records`, `disturb`, `top_gateway`, `top_engine_reset`, `top_rx_reset` | the existing cases, again with the changed testbench | 12, 8, 12, 16, 2, 3 and 2.5 ms | 6.5, 4, 5, 11.5, 1.5, 2.5 and 1.5 min | pass, every one |

## Sustained rate

```
tb_top: total 2.545 Gb/s delivered, 2.546 Gb/s offered by the lanes (6364572 bytes), against 2.56 Gb/s
tb_top: SRAM 2500000 cycles, 861722 reads, 800659 writes, 496142 turnaround and 341477 other idle cycles, 124664 direction changes
tb_top: SRAM busy 0.665, scheduler efficiency 0.770 (words over words and turnarounds), 13.3 words per direction
tb_top: ring use peak 7324 bytes (throttle point 122874)
```

Everything that the lanes offered in the 20 ms window (4.6 ms to 24.6 ms, the SRAM clear ending at 4.2 ms) was delivered: 2.545 Gb/s against 2.546 Gb/s offered, which is the 2.56 Gb/s character rate less the delimiters and idles. Per connection the rate was 9.52 to 10.20 MB/s. No throttle was asserted, every drop counter read 0 at the end, and STATUS read 0xFFFF.

The SRAM carried 1,662,381 words in 2,500,000 cycles (66.5% busy). The direction changed 124,664 times, 13.3 words per direction on average, so with the one turnaround cycle per change the scheduler spends 93% of its non-idle cycles on data. The pins cannot tell a turnaround from a cycle without a request, so the 496,142 idle cycles between opposite commands, four per change, are an upper bound on the turnaround cost, and 0.770 is the lower bound of the efficiency.

## 10 ms outage

No byte was lost: all 32 streams equal the model, every lane overflow counter read 0, and each port counted exactly one outage (COUNTER[57..60] = 1). At the end of the dark period the rings held 99,377 to 107,923 bytes. The requirement of no throttle was missed. After the links returned, six connections (2, 9, 16, 20, 24 and 28) went on growing for 8 to 11 ms while the others drained, and reached 123,432 to 123,860 bytes at 20.0 to 23.0 ms, above the throttle point of 122,874:

```
tb_top: conn  2: 351614 bytes written, ring use peak 123438 at 20040.0 us, above 16384 until 27990.0 us
tb_top: conn 16: 359136 bytes written, ring use peak 123860 at 22780.0 us, above 16384 until 30060.0 us
tb_top: throttle l asserted 26 times for 3622.6 us, first at 17139.3 us, last released at 24117.0 us
tb_top: throttle r asserted 25 times for 3175.0 us, first at 17305.4 us, last released at 23865.7 us
```

The catch-up time after the return was 10.3 ms for the fastest connection, 10.6 ms median and 18.1 ms for the slowest (connection 16). The reference model with the same load shape (`python3 -m model.sim --run-ms 36 --drain-ms 20 --length 56 1024 --idles 2 2 --outage 2 10 --ack-delay-us 200 --seed 67`) peaks at 121,509 bytes and never throttles.

A second run with `+trace_conn=2,16` shows why these connections fall behind. From 12.9 ms on, connection 2 has one segment in flight at a time. The host holds the acknowledgment of a single segment for its delayed-ACK time (200 µs), the board's retransmission timer expires first and sends the same segment again 185 µs later, and the duplicate draws the acknowledgment at once. The next new segment follows 98 µs later, so the connection moves 1,460 bytes every 283 µs (5.2 MB/s) against the 10 MB/s that its lane feeds it:

```
12888.0 host 0: connection 2 receives flags 18, seq 00005ba8, offset 21379, 1460 bytes
13072.7 host 0: connection 2 receives flags 18, seq 00005ba8, offset 21379, 1460 bytes
13072.7 host 0: connection 2 acknowledges offset 22839, window 65536 bytes
13171.2 host 0: connection 2 receives flags 18, seq 0000615c, offset 22839, 1460 bytes
13355.8 host 0: connection 2 receives flags 18, seq 0000615c, offset 22839, 1460 bytes
```

Connection 16 repeats the same pattern with a period of 271 µs. After a timeout the specification sets `cwnd` to two MSS precisely so that the host acknowledges at once, and slow start then grows it with every acknowledgment, so the RTL's sender keeps a window of one segment here where the specification gives at least two. The trace run was stopped at 21 ms, and its case is not kept.

## Throttle

A dark period of 14 ms filled the rings to the throttle point at 13.3 ms (left) and 14.0 ms (right). The throttles then cycled, because a held cable stops feeding its connections and is released once none of them was fed within the last 1 to 1.25 ms, after which the lane FIFOs reach their high mark again. The left throttle was asserted 47 times for 8.0 ms in all and the right 46 times for 7.8 ms, and both were released for good at 28.5 ms. The front ends held 1,214,455 and 1,228,072 idle characters. No fragment was dropped (every drop and overflow counter read 0), the peak ring use was 124,283 bytes, and all 32 streams equal the model. The catch-up time after the return was 8.3 to 14.9 ms, median 10.7 ms.

## Stalls

| Connection | Buffer | Stall | Window closed | Persist probes | Longest wait for a probe |
|---|---|---|---|---|---|
| 2 | 64 KiB | 1.0 to 9.0 ms | 1,256 µs | 3 | 339 µs |
| 17 | 4 KiB | 2.0 to 5.0 ms | 2,466 µs | 5 | 483 µs |
| 5 (`ci_top`) | 2 KiB | 0.2 to 2.2 ms | 1,837 µs | 8 | 212 µs |

Each stalled connection took its probes, resumed at the window update and delivered its whole stream. Connection 2 reached the zero window with 65,512 bytes unread. The hosts of ports 1 and 3 held 20 and 21 ACKs, 300 µs and 150 µs late, and every stream still equals the model. No throttle was asserted, and the peak ring use was 30,146 bytes.

## Parity

```
1600000000 sram b: flipped bit 30 of word 17834
2530825000 sram a: bit 14 of word 34077 flipped in this read only
2530825000 sram a: word 34077 read
2532449000 sram a: word 34077 read
2600521000 sram b: word 17834 read
2602153000 sram b: word 17834 read
4702558000 host 2: gateway read 002038 = 00000001, control 01
4702558000 host 2: gateway read 002041 = 00000001, control 01
4702558000 host 2: gateway read 002042 = 000030eb, control 01
```

The flipped read of word 34077 was fetched again 1.6 µs later and delivered correct, and it did not count. The stored flip in word 17834 (connection 1, stream offset 11,607) was fetched twice, sent as read in the segment with sequence number 0x000030EB, and counted once: COUNTER[56] went from 0 to 1, PARITY_CONN read 1 and PARITY_SEQ read 0x000030EB, the sequence number of the segment in which the host received the flipped byte. The model expects that byte flipped, and all 32 streams equal it.

## Engine reset while throttled

The four streams of lane 0 were mapped onto connection 0 at 100 µs and port 0 went dark at 300 µs, so ring 0 filled at 40 MB/s and the left throttle was asserted at 3.35 ms. STATUS read 0x0010FFFF at 4.2 ms. The gateway write that sets CONTROL bit 0 at 4.3 ms was answered after 14 µs, but the read of STATUS at 4.32 ms, the write that clears the bit at 4.34 ms and the final reads at 9.5 ms were never answered. No port sent a frame after 4.4 ms, so the engines stayed in reset, no connection reopened, ring 0 rose to 128,976 bytes and the left throttle was still high at the end. The model check fails because the streams stop.

```
4300000000 host 2: gateway datagram 2 sent, 1 commands
4314094000 host 2: gateway datagram 2 answered
4320000000 host 2: gateway datagram 3 sent, 1 commands
4340000000 host 2: gateway datagram 4 sent, 1 commands
10000000000 ERROR host 2 gateway: datagram 3 not answered
```

Three variants narrow the cause. The same case with the engine reset at 2.5 ms, before the throttle, answers every datagram. `top_engine_reset_outage`, an engine reset during a declared outage of port 0 without a throttle, passes. `top_engine_reset_stalled`, an engine reset while the left throttle is high because the host of connection 0 stops reading, with port 0 alive, also passes. The hang therefore needs the engine reset to meet both a declared outage and a full ring or asserted throttle. The gateway answers through port 2, which was neither dark nor throttled, so the pins show only that the gateway or the transmit side of port 2 stops. Note also that STATUS showed bit 20 while only the left throttle pin was high, whereas the register table lists bits 21:20 as (left, right), which reads as bit 21 for the left cable.

## Board restart

The PLL lock was forced low at 600 µs for 20 µs. The board drove `phy_reset_n` low at once and high again 24 ns after the lock returned. Host 1 sent its datagram on the next receive clock, and it was answered 2.2 µs later with ID 0x52445031 and STATUS 0x0000F002 (PLL locked and engines ready, the SRAM clear and the cables not yet done). The hosts still held every connection, answered each new SYN with the old connection's acknowledgment, and closed it on the board's RST, so every connection has two openings, the second resuming at 0. Two connections lost the rest of a record that the restart cut (527 and 440 bytes), and every stream's records arrived in order with one run of 1 to 4 of its 20 records lost at the restart. The frame that ports 0, 1 and 3 had on the wire at 600 µs kept `rgmii_tx_ctl` high through the reset and ended 22 ns after `phy_reset_n` rose, and the hosts dropped it (see below).

## Domain resets and the first cycle after them

| Domain | Case | Access after the reset |
|---|---|---|
| clk125 | `top_board_restart` | A gateway datagram starts on the first receive clock after `phy_reset_n` rises, which the board drives from its reset. |
| clk62 | `ci_top`, `top_engine_reset`, `top_engine_reset_throttled` | Not on the first cycle. The release follows the gateway write of CONTROL through the clk62 reset synchronizer, and no pin shows that edge, while a host frame reaches the engine through the MAC FIFO, the parser and the event FIFO with a variable latency. |
| rx_clk[n] | `top_rx_reset` | Not on the first cycle, for the same reason: the release is synchronized to rx_clk inside the board and no pin shows it. |
| dclk_l, dclk_r | `ci_top`, `disturb`, `top_cable_faults` | Not on the first cycle. The cable monitor releases the reset 10 µs after the clock returns, and a fragment started before that is lost, which the front end cannot know. The front end waits 20 µs (`fe_settle_us`). |

## Failures and fixes

The first `ci_top` flagged connection 5 for a missing persist probe. The trace showed probes every 232 µs, but the host took their bytes while its buffer had 109 bytes left, and it counted a probe only when the byte was refused. A probe is now any one-byte segment that arrives while the host advertises a zero window.

The first `top_resume` with a dark period still resumed at record boundaries, because each connection carried only six records and the resets fell before the retransmission after the dark period. Mapping four streams onto each reset connection makes every segment a full MSS long, so the acknowledged offsets fall inside records.

The first `top_board_restart` failed the model check on two connections whose last record was cut by the restart, which the check now allows at the end of an epoch, and the hosts flagged a bad FCS on the frame that each port had in progress when the reset came. `rgmii_tx_ctl` stays high through the 20 µs of reset and falls 22 ns after `phy_reset_n` rises, so the host saw the old frame end after the reset. A PHY sends nothing that it did not see start, so the host now drops such a frame as lost and prints a note.

## Checks seen to fail

Each new check was seen to fail once. The probe-gap check failed when `ci_top` ran with `+persist_limit_us=100` (`no persist probe for 100.0 us with the window closed`), and the check for a stall without any probe failed in the first `ci_top`. The throttle check failed in `top_outage`, and the opening count and the unanswered datagrams in `top_engine_reset_throttled`. The stream-order check fails on swapped records, a missing record and a second gap in `tests/model/test_check.py`. The host's check of the advertised right edge was not seen to fail, because no case makes the board send beyond it.

## Not run or open

The lane lock window test (`tb/lane/tb_lock_window.sv`) fails 11 of its 66 checks on this RTL, each one where 16 violations within 256 characters straddle a block boundary, because the receiver counts violations in fixed blocks. The specification's sliding window needs an RTL change. The stale resume test (`tb/net/tb_stale_resume.sv`) passes 21 of 21 checks on this RTL and fails 10 with `+fault`.

Two results are open against the RTL: the throttle during the recovery from a 10 ms outage, with its one-segment window, and the gateway hang after an engine reset during an outage with a full ring. The STATUS throttle bit order also needs a decision between the register table and the RTL.

The existing cases `smoke`, `tiny`, `small_records`, `disturb`, `top_gateway`, `top_engine_reset` and `top_rx_reset` were run again with the changed testbench. Coverage was not measured. The access on the first cycle after a clk62, rx_clk or dclk reset was not made, for the reasons in the table above.
