# Reference model runs

These runs give the throughput, loss and outage figures of the Python reference model (`model/`) under python3 3.11. Each was run again from the repository root at commit `673f85b`, the last commit that changes `model/`, after the duplicate-acknowledgment rule moved to `snd_max`. Times are wall-clock times on one core.

## Full load without loss

Every lane sends 1,024-byte payloads with two idles, which is 1,032 record bytes in every 1,036 characters, so the eight lanes offer 2.550 Gb/s of records out of their 2.56 Gb/s character rate.

```
python3 -m model.sim --run-ms 200 --drain-ms 100
```

```
offered   2.550 Gb/s of records from 10.0 to 200.0 ms
delivered 2.551 Gb/s in order over the same interval
offered 63753864 bytes, delivered 63753864 bytes, lane FIFO overflow 0 bytes, lost 0 bytes
end of offer 200.0 ms, drained at 201.6 ms
peak tail - una 11352 bytes (throttle point 122874), throttle assertions [0, 0]
```

Everything that the lanes offer is delivered, and the rings are empty 1.6 ms after the input ends. The target is met. The run took 7.6 s.

## Random loss

The drop probability applies to every frame in both directions on every port.

| Command | Delivered | Lost | Peak tail - una | Retransmitted | Time |
|---|---|---|---|---|---|
| `python3 -m model.sim --run-ms 200 --drain-ms 100 --drop 0.001` | 2.550 Gb/s | 0 | 17,116 | 383,700 bytes | 8.0 s |
| `python3 -m model.sim --run-ms 200 --drain-ms 100 --drop 0.01` | 2.550 Gb/s | 0 | 48,448 | 2,085,380 bytes | 6.7 s |
| `python3 -m model.sim --run-ms 200 --drain-ms 100 --drop 0.01 --reorder 0.01 --length 56 1024 --idles 2 10` | 2.522 Gb/s (all offered) | 0 | 51,731 | 2,051,517 bytes | 11.3 s |

Each port carries 80 MB/s of its 118.7 MB/s, so the loss costs retransmissions and ring space but no goodput. To see the margin, `--saturate` maps the sixteen streams of the left cable onto port 0, which offers 160 MB/s to one link. The throttle then holds the cable, as it should.

| Command | Port 0 goodput |
|---|---|
| `python3 -m model.sim --saturate --run-ms 100` | 118.6 MB/s |
| `python3 -m model.sim --saturate --run-ms 100 --drop 0.001` | 117.9 MB/s |
| `python3 -m model.sim --saturate --run-ms 100 --drop 0.01` | 115.5 MB/s |

## 10 ms outage on every port

Every port goes dark from 40 ms to 50 ms at full balanced load (each connection at 10 MB/s).

```
python3 -m model.sim --run-ms 120 --drain-ms 100 --outage 40 10
```

```
offered 38174712 bytes, delivered 38174712 bytes, lane FIFO overflow 0 bytes, lost 0 bytes
senders: segments 32520, retransmitted_bytes 2435620, timeouts 366, congestion_timeouts 54, outage_timeouts 312, fast_retransmits 0, opens 32
ports: silences [3, 3, 3, 3], probes [114, 114, 115, 114], outages [1, 1, 1, 1], returns [1, 1, 1, 1]
peak per connection: 117648 117648 116616 115760 115936 116364 116364 116364 117648 116616 115760 115760 ...
```

No byte is lost, the throttle is never asserted, and the peak occupancy is 118,680 bytes against the throttle point of 122,874, which leaves 4,194 bytes. The peak is about 1,000 bytes above the budget's 117,690. The run took 3.7 s.

### First rule, failed

The first rule retransmitted go-back-N on every timeout during a declared outage. It lost no byte, but the peak reached 123,484 bytes and the right cable's throttle was asserted four times. It can be run again with `--outage-retransmit`.

```
peak tail - una 123484 bytes (throttle point 122874), throttle assertions [0, 4]
senders: segments 33958, retransmitted_bytes 4899256, timeouts 394, congestion_timeouts 81, outage_timeouts 313, fast_retransmits 62, opens 32
```

The counters show the cause. The full-load run without loss has no fast retransmission, and this run has 62, all around the return. A trace of port 2 with the outage at 20 ms shows each connection with about 110 KB in its ring at the return, then all eight connections at `cwnd` 2,920 and `ssthresh` 2,920 within 0.5 ms. The port then sends 84 MB/s, little more than the 80 MB/s of input, so the rings keep growing for another 4 ms. In sequence:

1. A timeout during the outage sends go-back-N into the dark link every `rto_max`. The burst sent just after the link comes back reaches the host.
2. The first frame after the outage restarts every connection from `snd_una`, so those bytes are sent a second time.
3. The host acknowledges each duplicate segment at once. The acknowledgment does not move `snd_una`, so it counts as a duplicate, and the third one triggers a fast retransmission.
4. `ssthresh` becomes half of a flight of a few segments, that is two MSS, and the connection climbs in congestion avoidance while its ring keeps filling.

The fix, now in the specification, is that a timeout during a declared outage restarts its timer and sends nothing. The ARP probes alone find the return, no duplicate reaches the host, and the restart keeps the saved window.

| Rule at a timeout during a declared outage | Peak tail - una | Throttle assertions | Fast retransmissions | Retransmitted bytes |
|---|---|---|---|---|
| go-back-N (first rule) | 123,484 | 4 | 62 | 4,899,256 |
| restart the timer only (specification) | 118,680 | 0 | 0 | 2,435,620 |

The outage start was also moved to 20.0, 23.3 and 31.7 ms (`--run-ms 70`). The first rule gave 123,712, 122,932 and 123,484, and the specified rule 118,680, 118,680 and 117,648.

## Worked cases

```
python3 -m model.scenarios
```

The run ends with `26 passed, 0 failed` after 2.3 s.

| Case | Outcome |
|---|---|
| host reset, 1,000-byte records, una 8,100, tail 137,000 | free is 118. Anchor 7 (ring offset 7,168) holds 7,000, and the walk goes 7,000, 8,000, 9,000, so F is 9,000. The host gets header `0000000000001fa4 0000000000002328`, discards 900 bytes and parses 128 good records from sequence 9 |
| host on port 0 dies at 10 ms and restarts at 22 ms under full load | the left cable is throttled four times, peak tail - una is 124,016, no byte is lost, and each connection reopens once with R = F = 95,976 |
| board reset at 5 ms with the host holding every connection | after the 4.2 ms clear, SYN, challenge ACK (ack 49,553), RST with sequence 49,553, SYN after `rto_min`, then SYN-ACK, and the new stream matches |
| engine reset at 5 ms | every connection resumes from its last acknowledged byte and the streams match |
| one connection, 0.5 ms RTT, 60 KB window, queue drops the rest of a window | the port is silent from 3,312 µs, the probe sent at 3,520 µs is answered at 4,021 µs, no outage is declared, and the timeout at 4,153 µs cuts `cwnd` from 71,540 to 2,920 with `ssthresh` 6,440 |

## Test cases and the check

```
python3 -m model.case tests/cases/smoke.json build/model/smoke
python3 -m model.sim --case tests/cases/smoke.json --outdir build/model/smoke
python3 -m model.check tests/cases/smoke.json build/model/smoke
```

The model's own received files pass with `32 passed, 0 failed`. `tests/cases/tiny.json` passes the same way. The check was then shown to fail on a copy of the smoke output in which one byte of `recv4_0.bin` was flipped and the last 10 bytes of `recv20_0.bin` were cut off. It exits with status 1:

```
conn  4: FAIL opening 0 differs at stream offset 284
conn 20: FAIL stream covered only up to 547 of 557 bytes
30 passed, 2 failed
```

## Not covered

The model has no clock offsets, so the ppm plusargs are written for the testbench only. The engine pipeline, the descriptor FIFO and SRAM contention beyond a fixed 16 ns per word are not modelled. Timing of individual segments therefore differs from the RTL, while the byte streams do not. The seed changes payloads but not timing when lengths are fixed, so the full-load figures were run with seed 1 only. No run was made with the RTL.
