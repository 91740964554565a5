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

## Service stall in the pipeline model

The engine now forms the service checks (timer expiry, segment pick, pick end, flight plus MSS) in S1 from the row without the S2 forward, and S0 holds a service event back for one cycle while S1 holds an event of its connection. `pipeline.m` was changed to match: acknowledgments and service events, a row of `una`, `cwnd`, `flight` and `timer_on`, service events in turn over the connections with the stall in their guard, checks formed in S1 on the held row and applied in S2, and a RAM read that meets a write on the same edge giving an undefined row. The run was on a machine loaded to about 37 runnable jobs on 15 cores.

Command: `FORMAL_BUILD=build/h_formal make model` (4 min 15 s in all).

| Run | States before | States after | Time after | Result after |
|---|---|---|---|---|
| `pipeline` | 874,944 | 2,449,152 | 17.6 s | no error, 5 of 5 covers hit |
| `message` | 3,949,739 | 3,949,739 | 51.5 s | no error, 15 of 15 covers hit, liveness proved |
| `message_reorder` | 24,910,061 | 24,910,061 | 166.3 s | no error |

```
pipeline: exit 0 after 17.552 s, 2449152 states, 11172096 rules fired
message: exit 0 after 51.508 s, 3949739 states, 18619327 rules fired
message_reorder: exit 0 after 166.313 s, 24910061 states, 156267135 rules fired
```

The message model is unchanged, and its times grew with the load only. `message_reorder` used 166 s of the 300 s limit.

Command: `make -C formal mutants CASES=build/h_formal/traces` (1 min 21 s), which kept the traces out of `tests/cases/formal/`.

| Run | States | Time | Failure | Trace steps |
|---|---|---|---|---|
| `pipeline_no_s2_forward` | 479 | 0.02 s | row written equals the reference | 5 |
| `pipeline_no_s3_forward` | 1,450 | 0.02 s | row written equals the reference | 6 |
| `pipeline_no_write_forward` | 379 | 0.01 s | no RAM read that met a write is used | 5 |
| `pipeline_no_service_stall` | 11,300 | 0.10 s | row written equals the reference | 7 |

The four message mutations failed as before, with the same traces. The traces of `pipeline_no_s2_forward` and `pipeline_no_s3_forward` equal the committed ones. That of `pipeline_no_write_forward` now stops at the S1 assertion, two cycles earlier, with the same two ACKs at cycles 0 and 3. The committed trace fails the new model as well and was left as it is.

Without the stall the model fails in seven cycles:

```
0 conn=0 service
1 conn=1 service
2 conn=0 ack
3 conn=0 service
4 idle
5 idle
6 idle
# fails: row written equals the reference
```

The second service event of connection 0 enters one cycle behind the ACK and forms its pick from the row of the first pick. It writes a flight of 2, and the reference has 1. In the engine the segment would run past one MSS by the acknowledged bytes. A copy of the model without the stall, whose service checks were formed on the row with the S2 forward, passed with 3,168,000 states in 26 s, so the stall is needed because the checks leave out the S2 result, not for timing alone. That copy was a one-off run and is not kept. The stall trace stays in the build folder, because the engine testbench cannot issue a service event on a chosen cycle, and it is not yet a testbench case.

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

In the pipeline model: the checks of a received segment in S1 and the values they take from S2 (every ACK is accepted), the cwnd, window and backlog ends of a pick, the descriptor FIFO rule and the priority among event sources. In the message model: both resets together with segments that overtake each other, liveness with overtaking segments, walks longer than one record, more than one record waiting for its write report, congestion control, outages and the parity retry. Rumur's liveness check is "always reachable", so a livelock that a loss or reset could escape is not reported.
