# Sender engine out of context

The engine (`tcp_engine` with its two `engine_row_ram` instances, without its stager) is synthesized and placed alone at 83 MHz, a third above clk62. You rerun it with `sh runs/ooc_engine/run.sh`, which runs these two commands and prints the cell counts and Fmax. Outputs go to `build/engine/ooc/`.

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

## Result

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

## Not checked

Only the out-of-context clock on the default placer seed was timed. Hold, other seeds and the full design were not run. The margin of 0.21 ns is within the spread of the runs above, so the engine can miss 83 MHz again after an unrelated change or in the full device.
