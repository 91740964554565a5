# Link receiver out-of-context runs

The run places and routes `cable_core`, which holds one cable's four `lane_rx`, four `lane_fifo`, the `cable_monitor` and the clock-crossing cells. The ECLKSYNCB, CLKDIVF and IDDRX2F cells of `cable_rx` are left out, because nextpnr accepts an IDDRX2F only when its `D` input comes straight from a top-level pin, which an out-of-context run does not have. The dclk domain (link receivers and lane FIFO write sides) is constrained at 133 MHz and the clk125 domain (lane FIFO read sides and the monitor) at 167 MHz, both set in `clocks.py`.

You run it from the repository root:

```
runs/ooc_lane/run.sh
```

The script runs yosys (`read_slang`, `synth_ecp5`) and then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack runs/ooc_lane/clocks.py`. Its outputs go to `build/lane/ooc/`. It exits non-zero unless both clocks are reported as passing.

## Results

| Figure | One cable (`cable_core`) | Eight lanes (two cables) | Estimate for eight lanes |
|---|---|---|---|
| LUT4, logic | 2,213 | 4,426 | |
| LUT4, carry (301 CCU2C) | 602 | 1,204 | |
| LUT4, total | 2,815 | 5,630 | 7,200 |
| Flip-flops | 2,231 | 4,462 | |
| EBR (DP16KD) | 8 | 16 | 16 |
| Multipliers | 0 | 0 | 0 |

| Clock | Target | Fmax | Result |
|---|---|---|---|
| dclk | 133 MHz | 148.72 MHz | pass |
| clk125 | 167 MHz | 154.32 MHz | fail |

The run takes 72 s on one core. Lines from `build/lane/ooc/pnr.log`:

```
Info:     Total LUT4s:      2815/83640     3%
Info:      Total DFFs:      2231/83640     2%
Info: 	              DP16KD:       8/    208     3%
Info: Max frequency for clock   'dclk': 148.72 MHz (PASS at 133.01 MHz)
ERROR: Max frequency for clock 'clk125': 154.32 MHz (FAIL at 167.00 MHz)
```

The units alone, as yosys maps them (LUT4 counts exclude carry cells):

| Unit | LUT4 | CCU2C | Flip-flops | EBR |
|---|---|---|---|---|
| `lane_rx` | 447 | 24 | 259 | 0 |
| `lane_fifo` | 117 | 45 | 269 | 2 |
| `cable_monitor` | 82 | 13 | 36 | 0 |

## clk125 misses its target

The failing path runs from the lane FIFO's block RAM to the fabric register that holds `rd_data`:

```
Info:   clk-to-q  5.05  5.05 Source g_lane[3].u_fifo.mem.0.1.DOB2
Info:    routing  1.43  6.48 Net g_lane[3].u_fifo.ram_q[56] (71,46) -> (71,52)
Info:      setup  0.00  6.48 Source g_lane[3].u_fifo.rd_data_TRELLIS_FF_Q_56.M
```

The RAM is written behaviourally with two read registers, but yosys 0.69 maps it to DP16KD with `REGMODE_B = "NOREG"` and leaves the second register in the fabric. Its ECP5 block-RAM library (`lattice/brams_16kd.txt`) has no option for the output register, so no behavioural description reaches it. The unregistered EBR read alone takes 5.05 ns of the 5.99 ns period.

To show what the output register would give, the netlist of the final run was edited with `setparam -set REGMODE_A "OUTREG" -set REGMODE_B "OUTREG" t:DP16KD` and routed again (in `build/lane/exp/`). That netlist has three cycles of read latency, so it is not a working design and only measures the fabric paths. The edge between `frag_ready` and the EBR clock enable then limited clk125 to 157 MHz, so `frag_ready` is now a register.

| Run | dclk | clk125 | Limiting clk125 path |
|---|---|---|---|
| first run | 145.92 MHz | 156.18 MHz | EBR read to `rd_data` |
| level difference registered | 144.59 MHz | 160.15 MHz | EBR read to `rd_data` |
| EBR output register forced on (experiment) | 148.06 MHz | 157.11 MHz | `frag_ready` to EBR clock enable |
| `frag_ready` registered (final) | 148.72 MHz | 154.32 MHz | EBR read to `rd_data` |
| final, EBR output register forced on (experiment) | 148.06 MHz | 193.24 MHz | `frag_ready` update from `rd_frag_end` |

The clk125 target can only be met with the EBR output register switched on. The lane FIFO now stores its words through the shared wrapper `rtl/common/ebr_sdp.sv`, which places two PDPW16KD cells with `REGMODE = "OUTREG"` by hand, and `run.sh` reads the wrapper and the DP16KD model as a black box. The rerun at commit `89a7b58` meets both clocks:

```
     2248   LUT4
      298   CCU2C
        8   PDPW16KD
     1975   TRELLIS_FF
Info: Max frequency for clock   'dclk': 141.90 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk125': 200.96 MHz (PASS at 167.00 MHz)
```

| Run | dclk | clk125 | LUT4 with carries | Flip-flops | EBR |
|---|---|---|---|---|---|
| behavioural RAM (above) | 148.72 MHz | 154.32 MHz, fail | 2,815 | 2,231 | 8 |
| `ebr_sdp` with the output register | 141.90 MHz | 200.96 MHz, pass | 2,844 | 1,975 | 8 |

Eight lanes therefore take about 5,700 LUT4 and 16 EBR against the estimate of 7,200 LUTs and 16 EBR.

## Decoder in two stages

In the routed full design dclk reached 86 to 92 MHz against its 100 MHz target. The worst path of cable 1 ran from the registered character through the whole of `decoder_8b10b` into the decoder's output registers, 12 cells and 11.25 ns, 8.32 ns of it routing. Out of context that path never limits dclk, because the placement here is compact.

The decoder is now split into two halves with a register between them. `decoder_8b10b_classify` does the 6b and 4b lookups, the ones counts, the special codes and the x.7 rules, and gives each term that depends on the running disparity for both disparities. `lane_rx` registers its 22 bits as `term_bits`, together with `term_valid` and `term_locked`. In the next cycle `decoder_8b10b_resolve` picks the terms with the running disparity, which is read and written in that stage alone. `decoder_8b10b` chains both halves without the register, and the decoder testbench checks it on all 2,048 pairs of code and disparity. A character reaches the framer one dclk cycle later. In simulation the `frag_commit` pulse of `lane_rx` comes five dclk edges after the edge that takes in the last bit of the K29.7, against four before, well inside the 20 edges of the eight characters that the specification allows.

The longest chain of each stage, as yosys maps the decoder and the `dec_*` logic alone (LUT4 and PFUMX or L6MUX21 cells):

| Stage | Cells |
|---|---|
| one-stage decoder, `char_bits` to `dec_*` | 9 |
| `char_bits` to `term_bits` | 5 |
| `term_bits` and `disparity` to `dec_*` | 5 |

Both runs below use the same sources apart from the decoder, and neither is limited by it. In both, the worst dclk path runs from a lane FIFO's write pointer through the room test into the block-RAM write enable or the commit enable (two carry chains and one LUT4), the same path that limited the 141.90 MHz run above.

| Run | dclk | clk125 | LUT4 with carries | Flip-flops | EBR |
|---|---|---|---|---|---|
| one-stage decoder | 151.15 MHz | 185.53 MHz | 2,816 | 1,975 | 8 |
| two-stage decoder | 150.81 MHz | 189.25 MHz | 2,911 | 2,071 | 8 |

The split costs about 24 LUT4 and 24 flip-flops per lane, so eight lanes now take about 5,820 LUT4. Lines from the run with the two-stage decoder:

```
     2309   LUT4
      301   CCU2C
     2071   TRELLIS_FF
Info: Max frequency for clock   'dclk': 150.81 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk125': 189.25 MHz (PASS at 167.00 MHz)
Info: 2.33 ns logic, 4.30 ns routing
```

The whole design was then routed once with the split (`make pnr`, seed 1, 27.8 minutes). dclk reached 87.80 MHz on cable 0 and 86.69 MHz on cable 1, so its 100 MHz target is still missed. Neither worst path is in the decoder now. Both start and end in the framer of `lane_rx`. On cable 0 the path runs into the clock enables of `accum`, 9 LUT4 and 11.39 ns, 9.06 ns of it routing. On cable 1 it runs into the clock enables of `word`, 7 cells and 11.53 ns, and its last net alone takes 3.39 ns. The framer path into `accum` had already limited cable 0 in the earlier whole-design run (10.84 ns), so the framer's enables are the next dclk path to shorten.

```
Warning: Max frequency for clock    '$glbnet$g_cable[1].u_cable.dclk': 86.69 MHz (FAIL at 100.00 MHz)
Warning: Max frequency for clock    '$glbnet$g_cable[0].u_cable.dclk': 87.80 MHz (FAIL at 100.00 MHz)
```

## Not covered

The edge-clock path from the forwarded-clock pin through ECLKSYNCB and CLKDIVF to the IDDRX2F cells is not placed here. It needs the pinned top level. nextpnr reports the routed delays of the crossings between dclk and clk125 (1.3 to 1.5 ns here) but does not check them against a bound, and the Gray-code skew bounds of the specification are not checked by this run.

The whole-design run with the two-stage decoder was made on seed 1 only, and the decoder's chain lengths above come from yosys alone, not from routed paths, because nextpnr reports only the worst path of each clock.

## Framer enables, lock window and resets

The routed full design of `29bbef4` gave dclk 80.65 and 99.56 MHz. The worst dclk paths of the routed runs were all in the framer of `lane_rx`: `term_locked` into the clock enables of `accum` (12.40 ns), the CRC result into the fragment decision (11.06 ns) and the character lock. Every enable of the framer was a priority chain over the decoded character, its valid and lock bits, the byte count compares and the CRC compare, so the lock bit reached the enables of `accum` and `word` through up to nine LUT4.

The receiver now registers each character as one-hot events (`ev_data`, `ev_sof`, `ev_eof`, `ev_control`, `ev_error`, `ev_unlocked`), with the valid and lock bits folded in, one stage after the decoder. The framer writes `accum` by a one-hot byte lane, so each byte enable is one LUT4 of `ev_data`, `in_frag`, the full flag and its lane bit. A down-counter of the bytes still due replaces the 11-bit count and its compares, and its sign bit is the full flag. Because two characters are always at least two dclk cycles apart, the CRC compare (`crc_good`), the length range check and the compare in the lock window run in the cycle after their byte, from registers. The comma search is registered on the next window, and the loss of lock is registered before it clears `locked`. A fragment's `frag_commit` comes one dclk cycle later than before, six of the 20 edges that the eight trailing characters give.

Loss of lock now follows an exact sliding window. The character index of each of the last 15 violations is kept in a 16-entry ring in distributed RAM (two TRELLIS_DPR16X4 per lane). An entry leaves the ring when it is exactly 256 characters old, and a violation that arrives while the ring holds 15 entries loses the lock. A scratch testbench (not committed) drove one `lane_rx` with 16 violations spread over 256 and over 257 characters, with a ring under continuous load and with bursts that straddle a 256-character block. The new receiver kept or lost the lock as the specification now states in all eight cases, and the old one kept the lock in two cases where 16 violations fell within 256 characters.

Datapath registers (window, character, terms, decoded byte, CRC, `accum`, `word`, length bytes) no longer take a reset. Each `lane_rx` takes its own `reset_copy` of the lane reset, and each lane's clk125 side (the lane FIFO read side and its crossings) its own copy of `rst125`.

The runs below use the commands of `run.sh` on seeds 1 to 3 (`SEED=n runs/ooc_lane/run.sh`). Both rows use the lane FIFO of `29bbef4`. `lane_rx` alone was placed with `--freq 133`.

| Figure | Before (seeds 1 / 2 / 3) | After (seeds 1 / 2 / 3) |
|---|---|---|
| `cable_core` dclk | 153.19 / 146.16 / 151.15 MHz | 160.54 / 156.10 / 152.00 MHz |
| `cable_core` clk125 | 188.86 / 186.95 / 188.22 MHz | 193.16 / 203.13 / 190.99 MHz |
| `lane_rx` alone, dclk | 154.56 / 155.64 / 158.48 MHz | 214.00 / 207.77 / 212.68 MHz |
| worst `lane_rx` path | decoded byte through the length and CRC decision into `crc_error`, 13 to 14 cells, 6.3 to 6.5 ns | ring pointer through the ring read and compare into `oldest_expires`, 5 cells, 4.7 to 4.8 ns |

| Unit (yosys `stat` of `synth_ecp5`) | LUT4 | CCU2C | Flip-flops | DPR16X4 | EBR |
|---|---|---|---|---|---|
| `lane_rx` before | 448 | 27 | 283 | 0 | 0 |
| `lane_rx` after | 462 | 25 | 333 | 2 | 0 |
| `cable_core` before | 2,309 | 301 | 2,071 | 0 | 8 |
| `cable_core` after | 2,116 | 293 | 2,291 | 8 | 8 |

| Reset net in `cable_core` (flip-flop loads) | Before | After |
|---|---|---|
| lane reset (dclk) | 1,132 | 4, then 52 per lane copy |
| `rst125` | 559 | 43, then 133 per lane copy |
| dclk copy of `rst125` | 329 | 17, and 78 in each lane FIFO |

In every `cable_core` run the worst dclk path is now in the lane FIFO, from the write pointer through the room test:

```
Info: Max frequency for clock   'dclk': 160.54 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk125': 193.16 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_lane[3].u_fifo.write_ptr_CCU2C_S1_A0_TRELLIS_FF_Q_2.Q
Info:     Total LUT4s:      2750/83640     3%
Info:      Total DFFs:      2291/83640     2%
```

The whole design of `29bbef4` with these changes was placed and routed once (`make pnr`, seed 1). Placement estimated dclk at 108.90 and 127.65 MHz, but router2 did not converge: the overuse fell to 44 wires by iteration 137 and then rose to over 2,000, and the run was stopped at the 45-minute limit, so no routed dclk figure exists yet. The lane testbench (`bash tb/lane/run.sh`) passes, 6 of 6. The ECLKSYNCB, CLKDIVF and IDDRX2F cells are still left out, as above, so these figures are for `cable_core`, not the whole `cable_rx`.
