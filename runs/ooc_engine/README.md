# Sender engine out of context

The engine (`tcp_engine` with its `engine_row_ram` instances, without its stager) is synthesized and placed alone at 83 MHz, a third above clk62. You rerun it with `sh runs/ooc_engine/run.sh`, which runs these two commands and prints the cell counts and Fmax. Outputs go to `build/engine/ooc/`.

```
yosys -p "read_slang rtl/common/readout_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_row_ram.sv rtl/engine/tcp_engine.sv --top tcp_engine; synth_ecp5 -top tcp_engine -json tcp_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 83 --json tcp_engine.json --report tcp_engine.report.json
```

A run takes about 100 s (synthesis 30 s, place and route 70 s).

## Row layout

A connection row is 360 bits. The fields that S1 checks are kept in distributed RAM, so that their read ends in a flop instead of the 5.05 ns clock-to-output of an EBR without its output register. Both parts are read with one cycle of latency and written together in S3.

| Part | Bits | Cells | Fields |
|---|---|---|---|
| block RAM | 244 | 7 DP16KD | state and flags, `una_off`, `sent`, `backlog`, `timed`, `cwnd`, `ssthresh`, `bytes_acked`, saved window, `wnd`, RTO and RTT fields |
| distributed RAM | 116 | 29 TRELLIS_DPR16X4 | `flight`, `mss`, `una_seq`, `rcv_nxt`, `timer_start`, `coal_start`, `wscale` |

The block RAM is declared with `no_rw_check`. Without it, yosys emulates the read of the old row on a same-row write with a 244-bit write delay register and a bypass multiplexer behind the EBR. That case never needs the RAM output, because the engine then forwards the row written on the previous edge, so the emulation only duplicated that forward.

## Descriptor built after S2

Without load enables on the stage registers, and with the descriptor FIFO's free count taken from flops, the engine reached only 78.05 MHz. The worst path started at the RTO field of the S2 row, ran through the expiry compare and the service decision into the 114-bit descriptor multiplexer, and ended at the S3 descriptor register (`s3_desc`). Of its 12.47 ns, 9.43 ns were routing. Every `make_desc` call of S2 fed that multiplexer, and its selects were the latest decisions of the stage.

S2 now registers only the form of the descriptor (`desc_form_t`, twelve forms in 4 bits), together with the three values that the row written in S3 no longer holds: the host's acknowledgment number, the flight before a pick and the pick length. S3 builds the descriptor from these and from `s3_row`, and a register drives `desc_valid` and `desc` one cycle after S3. Each form reads only row fields that its S2 action leaves unchanged. The two exceptions are the opening, which sets `una_seq` to ISS + 1, and the SYN-ACK, which sets `rcv_nxt` to the host's ISS + 1, and both are the values those forms send.

The extra cycle is covered by the room check, because `pending_desc` now also counts the descriptor in S3. Up to five descriptors can then be missing from the registered free count (S1, S2, S3, the output register and the one written last cycle). Una updates still leave from S3, so a descriptor still enters its FIFO ahead of the una update of any later acknowledgment. The row forwarding and `prev_row` are unchanged.

The accepted row now starts from the result of the other actions (`n`) instead of the S2 row. The two are equal whenever an acknowledgment is accepted, so the fields that an acceptance keeps, such as `wscale`, `mss` and `rcv_nxt`, no longer wait for the acceptance test. Without this, yosys shared the three window shifters of S1 and drove their shift amount from `s2_next.wscale`, which put the acceptance test in front of `s2_window`.

| Figure | Before | After |
|---|---|---|
| LUT4, of which carry and RAM | 6,465 (1,452 and 222) | 6,034 (1,452 and 222) |
| TRELLIS_COMB after packing | 6,809 | 6,378 |
| TRELLIS_FF | 1,986 | 2,058 |
| DP16KD | 7 | 7 |
| TRELLIS_DPR16X4 | 37 | 37 |
| Fmax, default seed (`run.sh`) | 78.05 MHz | 85.89 MHz |
| Fmax, seed 2 | 80.22 MHz | 84.28 MHz |
| Fmax, seed 3 | 75.01 MHz | 81.62 MHz |
| Fmax, seed 4 | 75.45 MHz | 84.39 MHz |

```
Info: Max frequency for clock 'clk': 85.89 MHz (PASS at 83.00 MHz)
Info: Max frequency for clock 'clk': 84.28 MHz (PASS at 83.00 MHz)
```

The lines are from the default seed and from seed 2. The other seeds were run with the `nextpnr-ecp5` command of `run.sh` and `--seed N` on the same netlist.

The worst path now starts at the RTO field of the S2 row (`r.rto`) and runs through the expiry compare, the timeout action that cuts `cwnd` to two MSS and the acceptance and pick selects of `s2_next`. On the default seed it ends at `s3_row` (`cwnd`), with 11.64 ns, of which 3.39 ns are logic and 8.26 ns routing. On seed 2 the same path ends at the S2 row register through the S2 forward, with 11.86 ns. The descriptor path is not the worst path on any of the four seeds.

```
Info:   clk-to-q  0.46  0.46 Source s2_row_TRELLIS_FF_Q_34.Q
Info:    routing  1.29  1.75 Net r[152] (83,45) -> (81,49)
Info:    routing  0.12 11.64 Net s2_next[251] (54,50) -> (54,50)
Info:      setup  0.00 11.64 Sink s3_row_TRELLIS_FF_Q_291.DI
```

With the segment stager of `runs/ooc_net` (2,401 LUT4, 2 EBR), one port now needs about 8,400 LUT4 and 9 EBR, and four ports about 33,700 LUT4 and 36 EBR.

| Change | Default seed | Seed 2 | Critical path |
|---|---|---|---|
| stage registers without enables, free count from flops | 78.05 MHz | 80.22 MHz | RTO field, service decision, descriptor multiplexer, `s3_desc` |
| descriptor form registered in S2, descriptor built in S3 | 83.17 MHz | 88.39 MHz | acceptance test, `s2_next.wscale`, shared window shifter, `s2_window` |
| accepted row started from `n` | 84.35 MHz | 83.46 MHz | acceptance test, `s1_mss_end` |
| window shift written as a case of constant shifts | 82.09 MHz | not run | about 520 more LUT4 (taken out) |
| coalescing restart flag without the acceptance test | 85.89 MHz | 84.28 MHz | RTO field, expiry, `cwnd`, `s3_row` |
| service actions left out of the restart flag and `n_mss_end` | 87.50 MHz | 83.02 MHz | `timer_start` forward, 76.99 MHz on seed 4 (taken out) |

The last row is exact, because a service event never takes its row from a service event in S2, but over four seeds it was no better than the row above it. The fifth row is the state of the RTL.

The margin is still small, and seed 3 misses 83 MHz at 81.62 MHz. What limits the engine now is the S2 computation and its forward into S1, with the expiry, acceptance and window decisions in front of the row fields they write.

## Result of the forwarding series

The engine meets 83 MHz, by 0.21 ns.

| Figure | Run 6 (before) | Final |
|---|---|---|
| LUT4, of which carry and RAM | 6,139 (1,356 and 48) | 6,369 (1,452 and 222) |
| TRELLIS_COMB after packing | 6,447 | 6,713 |
| TRELLIS_FF | 2,546 | 1,979 |
| DP16KD | 10 | 7 |
| TRELLIS_DPR16X4 (una table, fast row part) | 8 | 37 |
| Fmax clk | 72.91 MHz | 84.50 MHz |

With the segment stager of `runs/ooc_net` (2,401 LUT4, 2 EBR), one port needs about 8,800 LUT4 and 9 EBR, so four ports need about 35,000 LUT4 and 36 EBR against the estimate of 20,000 LUTs and 48 EBR.

The critical path of the final run starts at `cwnd` in the S2 row, runs through the header-room test and the service decision into the descriptor multiplexer and ends at the S3 descriptor register. Of its 11.84 ns, 3.01 ns are logic and 8.81 ns routing.

```
Info:   clk-to-q  0.46  0.46 Source s2_row_TRELLIS_FF_Q_265.Q
Info:    routing  1.77  2.23 Net r[253] (57,51) -> (41,52)
Info:      setup  0.00 11.84 Sink s3_desc_TRELLIS_FF_Q_76.DI
Info: Max frequency for clock 'clk': 84.50 MHz (PASS at 83.00 MHz)
```

## Causes and fixes

The loop that limits the engine is the S2 computation followed by the forward of its result into the S1 register. Every check that S2 made on the row (timer and coalescing expiry, acknowledgment range, sequence number, window scaling, flight plus MSS) sat in front of the decisions, and the row from the EBR arrived at 5.05 ns. These checks are now formed in S1 and registered. A row from S2 is known only late in the cycle, but each checked field takes one of a few early values (for example `timer_start` is kept or set to `now`), so every candidate is formed and the S2 result only selects one by a flag that S2 sets next to the field.

The checks that only service events use (expiry, coalescing, flight plus MSS) leave the segment pick out of their S2 candidates. This is exact because consecutive service events visit different connections, so a service event never takes its row from a service event in S2. The pick then only drives the row fields it writes.

The forward selects are compared in S0 and registered, the read address is chosen from the valid inputs before the take decision, and the count of descriptors still in the pipeline is registered. The forwarding itself is unchanged: S2 result, S3 row, row written on the previous edge, then the RAM, matched on connection.

Two other approaches were tried and taken out. Forming all fourteen pick compares in S1 (runs 12 and 13) added about 700 LUTs and moved the critical path to the compares behind the acceptance decision. Taking the pick's fields from the S3 register in S2 (runs 17 and 18) lengthened the acceptance path by the same amount that it saved.

## Runs

Each run below changed the path that the previous one reported. The runs between 11 and 30 differ in small rearrangements, and their spread shows how much placement alone moves the result.

| Run | Change | Fmax | Critical path |
|---|---|---|---|
| 6 | last run before this series | 72.91 MHz | timer check into the service decision |
| 7 | timer, coalescing, window and acknowledgment checks in S1, 56 row bits in distributed RAM | 77.99 MHz | `flight + mss`, compare, pick, descriptor |
| 8 | `flight + mss` in S1 | 79.79 MHz | timer length multiplexer, expiry, `flight + mss` of the result |
| 10 | `flight` and `mss` in distributed RAM, 8 EBR | 82.80 MHz | `backlog` compare, pick, `flight` forward |
| 12 | pick compares in S1 | 67.96 MHz | EBR into the compares (taken out) |
| 16 | pick left out of the service-only checks | 77.77 MHz | `flight < sent`, pick, `timer_start` forward |
| 17 | pick fields taken from S3 in S2 | 70.13 MHz | take decision into the read address (taken out) |
| 21 | S0 address and descriptor count, `no_rw_check` | 74.13 MHz | restart flag into the S1 elapsed time |
| 24 | acknowledgment range flags in S1 | 80.56 MHz | `flight + mss` of other events in front of the pick compares |
| 25 | sequence and duplicate rules of the specification, sequence test in S1 | 74.74 MHz | the same, into the descriptor |
| 27 | pick compares on the value from S1 | 78.54 MHz | EBR `rcv_nxt` into the sequence test |
| 29 | `rcv_nxt` in distributed RAM | 77.63 MHz | header room, service decision, `flight + mss` forward |
| 30 | as 29 with the full-segment test ahead of the room test | 84.50 MHz | header room into the descriptor |

## Settings applied a cycle later

In the full device the worst clk62 path of run 9a (`runs/pnr_routed`, 62.47 MHz) ran from the command FIFO's read through the conversion from microseconds to ticks into the RTO settings. Commit `7f16c77` registers a taken setting and converts and applies it in the next cycle. clk62 then met 62.5 MHz in the full device on seeds 1 and 3 (65.23 and 63.84 MHz). Out of context the engine lost margin on the S2 acceptance path, which the change does not touch:

| Seed | `87db1e3` | `7f16c77` |
|---|---|---|
| default (1) | 85.89 MHz | 80.41 MHz |
| 2 | 84.28 MHz | 84.05 MHz |
| 3 | 81.62 MHz | 82.93 MHz |
| 4 | 84.39 MHz | 79.71 MHz |

```
ERROR: Max frequency for clock 'clk': 80.41 MHz (FAIL at 83.00 MHz)
```

So the engine alone misses 83 MHz on two of four seeds at `7f16c77`, and its S2 to S1 forward loop is the work that remains.

## Not checked

The forwarding series timed only the default placer seed. The descriptor change was timed on the default seed and seeds 2 to 4, out of context only. Hold and the full design were not run. The seeds spread from 81.62 to 85.89 MHz, which is 0.61 ns of path delay and more than the margin of 0.41 ns on the default seed, so the engine can miss 83 MHz after an unrelated change or in the full device.

## Service events held behind their connection

At `7f16c77` the engine missed 83 MHz on three of the four placer seeds (`--seed 1` to `--seed 4`, static placer). Every worst path was the S2 to S1 forward loop. On seed 1 it ran from `s2_mss_end` through the flight-plus-MSS compares, the pick decision and the S2 result multiplexer into `s1_row`. On seed 4 it ran from the S2 row through `acked <= sent`, the acceptance test and the restart flag into `s1_elapsed` (12.55 ns).

```
ERROR: Max frequency for clock 'clk': 79.71 MHz (FAIL at 83.00 MHz)
```

S0 now holds a service event back for one cycle when the event in S1 is of the same connection (`service_behind`). Two service events in a row already visit different connections, so a service event never takes its row from S2. Its row is then the held row (S3, the row written on the previous edge, or the RAM), and every service check is formed in S1 from it and registered: timer and coalescing expiry, flight plus MSS and its three compares, the choice of the segment end, the room and resend tests, the header room and the whole pick condition (`s2_pick_ok`). In S2 the pick only selects the end by a 2-bit code and compares it with `sent`. The restart flags, the forwarded flight plus MSS and the elapsed-time candidates of S1 are gone. This adds a stall that the pipeline description in the specification and the Murphi pipeline model do not state yet. It delays a service event by one cycle, and it could starve service events only if events of the connection that the service pointer is on arrived on every second cycle without a break.

The fields that S1 reads for a service event moved to the distributed RAM part of the row, so that none of the new checks starts at an EBR output.

| Part | Bits | Cells | Fields |
|---|---|---|---|
| block RAM | 159 | 5 DP16KD | `synced`, RTT flags, `dup_acks`, `una_off`, `timed`, `ssthresh`, `bytes_acked`, saved window, `srtt`, `rttvar`, `rtt_time` |
| distributed RAM | 201 | 51 TRELLIS_DPR16X4 | `state`, `hdr_acked`, `timer_on`, `syn_retry`, `sent`, `backlog`, `cwnd`, `wnd`, `rto`, `flight`, `mss`, `una_seq`, `rcv_nxt`, `timer_start`, `coal_start`, `wscale` |

`prev_row` now loads on every cycle, because `fwd_prev` already carries `s3_valid`. That takes 360 clock enables off `s3_valid`, and the engine has 193 flops with an enable instead of 557. The forward flags and the held command lose their reset. The engine reset drives 188 flops (time base, settings, walk and service pointers, valid flags, una and status state), so it gets no second level of copies.

| Seed | `7f16c77` | After |
|---|---|---|
| 1 | 82.40 MHz | 94.47 MHz |
| 2 | 84.05 MHz | 93.49 MHz |
| 3 | 82.93 MHz | 95.40 MHz |
| 4 | 79.71 MHz | 96.83 MHz |

The worst path after the change (seed 2, 10.70 ns) lies in S1. It runs from `fwd_prev` through the held row and the `flight < sent` compare into the registered pick condition.

## Logic account

| Figure | `7f16c77` | After |
|---|---|---|
| LUT4 | 4,416 | 4,072 |
| CCU2C | 726 | 504 |
| LUT4 with carry (LUT4 + 2 CCU2C) | 5,868 | 5,080 |
| PFUMX, L6MUX21 | 934, 88 | 803, 73 |
| TRELLIS_FF | 2,095 | 2,164 |
| TRELLIS_DPR16X4 | 37 | 59 |
| DP16KD | 7 | 5 |
| TRELLIS_COMB after packing | 6,434 | 5,686 |

The carry cells were counted per source line after `alumacc`. These were removed without a change of function:

- The microseconds-to-ticks conversion worked on 34 bits twice. It now works on 13 bits, because from 8,192 us on the result saturates at 4,095 anyway. The coalescing time clamps the converted value at 98 ticks instead of converting the clamped microseconds, which is the same because the conversion never decreases.
- The ISS is a counter that starts at one, in place of a cycle counter and an incrementer.
- Every test against the 16-byte header (acknowledged bytes, header room, `sent`) looks at bits 16 to 4, where synthesis had built a 17-bit comparator for each.
- S1 selects the S2 row or the held row for `una_seq`, `rcv_nxt` and `wscale` before one subtractor, one equality and one window shifter. Before, it formed both.
- The expiry compares the elapsed time with one threshold, chosen first. The pick length is one subtraction (the end minus the flight), and the pick compares only the chosen end with `sent`.
- S3 forms the sequence number and the offset of every descriptor form with one adder each, from a step selected by the form, in place of five 32-bit adders.

What remains is mostly the S2 result. Each event kind writes the 360-bit row in its own way, and after `proc` the next row is about 6,400 multiplexer bit-inputs, against about 560 for the S1 forward and checks and 320 for the descriptor and una outputs. The arithmetic that remains is needed: three 32-bit subtractions and two equalities for the acknowledgment in S1, the una and offset adders, and some 30 comparators and adders of 17 or 18 bits for the window, pick and acknowledgment rules. With the stager (2,401 LUT4), one port still needs about 7,500 LUT4 against the 5,000 of the estimate.

## Input handshakes

The descriptor, una and status outputs leave the engine from flops. The ready outputs of the three inputs are still the take decision. A skid buffer on each input was tried. It added 344 LUT4 and 433 flops, and the unit testbench failed three tests: two because a buffer took words while the rows were being rewritten, and one because the scoreboard applies an event at its handshake, a cycle before the engine takes it. With the buffers held in reset until `ready` and the scoreboard moved to the engine's take, ten tests failed, since many checks of the testbench count cycles from the handshake. The buffers were taken out.

## Checks run

The engine testbench (`bash tb/engine/run.sh`) passes 36 of 36 tests, with 1,089 of 1,209 back-to-back groups at the intended spacing as before, and its fault mode detects all three corrupted outputs. The top-level cases `smoke` and `top_engine_reset` pass (4 of 4 steps each, with the RTL of the other units as it stood at the time). `make lint` fails on warnings in the register gateway, and on none in the engine.

Hold and the full device were not run, and the Murphi pipeline model was not run with the new stall.

## Kept copies of the row selects (`8a8b28e`)

In the full device the engine's forward selects (`fwd_s2`, `fwd_s3`, `fwd_prev`) drove up to 657 loads each and were among router2's most congested nets. Each now has fifteen kept copies, one per 24-bit group of the row. The distributed RAM is written in chunks of 40 bits, each with its own write enable and address registered a cycle ahead from the next values of `init_busy`, `init_index`, `s3_valid` and `s3_conn`, and read with its own copy of the read address. The S1 part of the acceptance test and of the pick is registered per group, and the S2 case tree is formed in four parts with their own decode copies. The largest engine net falls to 86 loads.

| Figure | Before | After |
|---|---|---|
| Fmax, seed 1 | 93.9 MHz | 91.8 MHz |
| Fmax, seed 2 | 96.1 MHz | 89.2 MHz |

Alone, the engine loses a few MHz to the copies and stays above its 83 MHz target. The copies are for the full device, where the wide selects spread over half of it (`runs/pnr_fanout`). The engine testbench passed 36 of 36 checks with its three planted faults caught.
