# Sender engine out of context

The engine (`tcp_engine` with `engine_row_ram`, without its stager) is synthesized and placed alone at 83 MHz, a third above clk62. You rerun it with `sh runs/ooc_engine/run.sh`, which runs these two commands and prints the cell counts and Fmax. Outputs go to `build/engine/ooc/`.

```
yosys -p "read_slang rtl/common/readout_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_row_ram.sv rtl/engine/tcp_engine.sv --top tcp_engine; synth_ecp5 -top tcp_engine -json tcp_engine.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 83 --json tcp_engine.json --report tcp_engine.report.json
```

A run takes about 100 s (synthesis 30 s, place and route 70 s).

## Result

The engine does not meet 83 MHz. The last run reaches 72.91 MHz after routing.

| Figure | Last run |
|---|---|
| LUT4 | 4,735 |
| CCU2C (two LUTs each) | 678 |
| PFUMX, L6MUX21 | 1,138, 124 |
| TRELLIS_COMB after packing | 6,447 |
| TRELLIS_FF | 2,546 |
| DP16KD (connection rows, 360 bits) | 10 |
| TRELLIS_DPR16X4 (una table) | 8 |
| Fmax clk | 72.91 MHz (13.72 ns) |

That is about 6,100 LUT equivalents, twice the 3,000 aimed at for the engine alone, so the engine and its stager together exceed the 5,000 LUT budget.

The critical path of the last run runs from the tick counter through the timer check (`now - timer_start` and its compare with the RTO) into the service decision, the row select and the S1 forwarding multiplexer back into the S2 row register. Of its 13.72 ns, 4.06 ns are logic and 9.18 ns routing.

```
Info:   clk-to-q  0.46  0.46 Source s2_next_LUT4_Z_3_B_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_4.Q
Info:      logic  0.40  2.08 Source s2_desc_PFUMX_Z_31_BLUT_LUT4_Z_B_CCU2C_S1_COUT_...
Info:    routing  2.08  9.17 Net rto_ticks_TRELLIS_FF_DI_Q_LUT4_C_Z[2] (63,39) -> (47,51)
Info:      setup  0.00 13.72 Sink s2_row_TRELLIS_FF_Q_289.DI
ERROR: Max frequency for clock 'clk': 72.91 MHz (FAIL at 83.00 MHz)
```

## Runs

Each run below changed the path that the previous one reported.

| Run | Change | Fmax | Critical path |
|---|---|---|---|
| 1 | first version | 66.50 MHz | not trusted: yosys reported logic loops |
| 2 | locals of the estimator moved to continuous assignments, loops gone | 62.49 MHz | `ack - una_seq`, then `acked <= sent`, then the nested decision into the S1 forward |
| 3 | `ack - una_seq` formed in S1 for each of the three values una can take, the accepted row chosen last | 61.85 MHz | `flight + mss`, the window compares, then the service decision into `desc_valid` |
| 4 | data pick row and descriptor chosen last | 71.33 MHz | `flight + mss`, compares, then `pick_end > sent` |
| 5 | every pick candidate compared with `sent` in parallel | 73.69 MHz | EBR clock-to-output (4.85 ns), then the window shifter in S1 |
| 6 | window scaling moved into S2 | 72.91 MHz | timer check into the service decision |

Routing is two thirds of every path, because the logic is spread over about 6,400 cells. The next fixes are to form the timer and coalescing checks in S1 in the same way as the acknowledgment difference, to select the row by a one-hot action code decoded early, and to cut the descriptor adders and the 360-bit forwarding multiplexer, which together hold most of the LUTs.

## Not checked

Only the out-of-context clock was timed. Hold, the full design and other seeds were not run.
