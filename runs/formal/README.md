# Model checking runs

All runs used rumur v2025.02.02 and `cc -O2 -mcx16` on the 15-core machine, which other jobs (nextpnr, Verilator, yosys) were loading at the time, so the times are wall-clock under load.

## Correct models

Command: `make -C formal` (1 min 28 s in all).

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `pipeline` | 874,944 | 6,124,608 | 1.6 s | no error, 3 of 3 covers hit |
| `message` | 3,949,739 | 18,619,327 | 32.4 s | no error, 15 of 15 covers hit, liveness proved |
| `message_reorder` | 24,910,061 | 156,267,135 | 42.4 s | no error (covers and liveness removed) |

```
message: exit 0 after 32.428 s, 3949739 states, 18619327 rules fired
message: PASS
message_reorder: exit 0 after 42.390 s, 24910061 states, 156267135 rules fired
```

## Mutations

Command: `make -C formal mutants`. Each run uses one thread, which gives a short trace, and each must fail.

| Run | Mutation | States | Time | Failure | Trace steps |
|---|---|---|---|---|---|
| `pipeline_no_s2_forward` | no S2 forward | 2,744 | 0.02 s | row written equals the reference | 5 |
| `pipeline_no_s3_forward` | no S3 forward | 10,874 | 0.04 s | row written equals the reference | 6 |
| `pipeline_no_write_forward` | no previous-write forward | 36,681 | 0.15 s | row written equals the reference | 7 |
| `message_early_tail` | tail reported at record start | 218 | 0.01 s | anchor points at an overwritten record | 7 |
| `message_no_syn_sent_rst` | SYN_SENT ignores an unacceptable ACK | 2,415,112 | 44.5 s | liveness violated | 46 |
| `message_no_reserve` | `free` without the anchor reserve | 45,174 | 0.25 s | router overwrites the anchor reserve | 18 |
| `message_walk_acknowledged_header` | walk for every header | 559,368 | 3.5 s | anchor points at an overwritten record | 38 |

The traces are in `tests/cases/formal/`.

## Failed runs and their fixes

The first full message model (two slots each way, six stream bytes, both resets) found an acknowledged resume header being rebuilt by a walk over bytes that the router had already reused. The host discards such a header, so the fix is a rule for the stager: skip the walk when R is below una. The same run is kept as the mutation `message_walk_acknowledged_header`.

The next run failed on "first record offset is not a record start". The host model shared the board's epoch as its own sequence space, so a host that reopened from a stale SYN accepted the old connection's segments. The model was given a separate host ISS.

With that fix the run was stopped at 15 minutes and 466 million states. The size was then cut in steps, each run stopped at its limit or finished:

| Configuration | States | Time (threads) | Result |
|---|---|---|---|
| 6 bytes, 2+2 slots, both resets | over 466 M | stopped at 900 s (15) | unfinished |
| 4 bytes, no resets | 440 k | 1.9 s (5) | covers of resets unreached |
| 4 bytes, 2+2 slots, host reset | over 73 M | stopped at 240 s (5) | unfinished |
| 5 bytes, 2+1 slots, host reset | 24.9 M | 98 s (5) | ring wraps, resets of the engine unreached |
| 5 bytes, 2+1 slots, both resets | 180 M safety | liveness unfinished at 600 s (15) | unfinished |
| 5 bytes, 1+1 slots, both resets | 3.9 M | 4 s (15) | every cover hit |

The last two rows became `message_reorder` (without the engine reset and liveness) and `message`.

## Not checked

Both resets together with segments that overtake each other, liveness with overtaking segments, walks longer than one record, more than one record waiting for its write report, congestion control, outages and the parity retry. Rumur's liveness check is "always reachable", so a livelock that a loss or reset could escape is not reported.
