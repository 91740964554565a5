# Buffer path timing runs

The fragment router is synthesized alone with yosys 0.69 and placed and routed out of context with nextpnr-ecp5 0.11.1 at 167 MHz, a third above clk125. The SRAM controller cannot be placed out of context, because nextpnr packs its ODDRX1F and IDDRX1F cells only next to a constrained pin. It is therefore timed inside a small wrapper (`sram_ctrl_timing.sv`) whose SRAM pins are placed as in `constraints/pins.lpf`, with `FREQUENCY PORT "clk" 167 MHZ` on the wrapper's clock pin. The wrapper drives the controller's fabric inputs from a shift register and folds its outputs into one flop through registered stages, so that every path into or out of the controller starts and ends at a register.

## Commands

```
bash runs/ooc_buffer/run.sh                    # both units
UNITS=frag_router bash runs/ooc_buffer/run.sh  # one unit
```

The script writes netlists, logs and reports to `build/buffer/ooc/`. It builds the controller's constraint file from the `sram_a_*` and `sram_b_*` lines of `constraints/pins.lpf` and the wrapper pins in `sram_ctrl.lpf`, and it fails unless every unit meets 167 MHz. That check was run once on the failing seed-3 router log, where it reported `timing not met` and set the failing exit status. Block RAM is instantiated through `rtl/common/ebr_sdp.sv`, and yosys reads the DP16KD model as a black box:

```
read_slang /usr/local/share/yosys/ecp5/cells_bb.v tb/sim_lib/dp16kd.sv <rtl files> --top T --blackboxed-module DP16KD
```

## Results

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax, seed 1 | Target |
|---|---|---|---|---|---|---|---|
| `frag_router` before | 2,834 | 214 | 110 | 1,862 | 7 | 94.7 MHz | 167 MHz |
| `frag_router` now | 2,668 | 235 | 104 | 1,963 | 5 | 173.5 MHz | 167 MHz |
| `sram_ctrl` in its wrapper, before | 395 | 25 | 23 | 775 | 0 | 130.7 MHz | 167 MHz |
| `sram_ctrl` in its wrapper, now | 315 | 25 | 25 | 956 | 0 | 167.9 MHz | 167 MHz |

The router meets 167 MHz on seed 1 (173.5 MHz) and seed 2 (169.9 MHz) and misses it on seed 3 (163.4 MHz). The controller meets it on seeds 1, 2 and 3 (167.9, 176.3 and 178.6 MHz), with 0.06 ns to spare on seed 1. Both margins are thin. The controller counts include the wrapper's 300 or so registers.

## Router timing

The first router run reached 94.7 MHz. Its worst path ran from the sweep flag through `running`, the round-robin searches over the una and update channels, the pending-tail queue read and the priority chain of the state sequencer into the connection interlock, and ended in the pending counter:

```
Info:   clk-to-q  0.46  0.46 Source sweep_TRELLIS_FF_Q.Q
Info:                          Sink pend_mem.0.2_DO_LUT4_C_Z_L6MUX21_Z_D1_L6MUX21_Z_D1_PFUMX_Z_ALUT_LUT4_Z.M
Info:                          Sink sel_conn_L6MUX21_Z_D0_L6MUX21_Z_D1_PFUMX_Z_BLUT_LUT4_Z.M
Info:      setup  0.00  10.56
ERROR: Max frequency for clock 'clk': 94.74 MHz (FAIL at 167.00 MHz)
```

The sequencer was rebuilt so that the choice depends on registers only. Each event kind (pending tail, una update, tail update, anchor lookup, record start) now waits in a slot register that is filled a cycle ahead. The una channels are granted one port at a time from a registered grant, so `una_ready` no longer depends on `una_valid`. The chosen event enters stage A, which reads the connection row. The interlock compares the new event's connection with the one leaving stage A while the slots are loaded, and registers the result, so stage A holds an event for one cycle on a match without any comparison in the issue path. Stage B holds the row, computes the new values and writes them back.

Every path after that was fixed in turn. The remaining changes were these:
- The 64-bit tail sum is split at bit 17, so that the upper 47 bits only take an increment when the lower part carries.
- The free-space checks are the sign of one 18-bit sum each, with the record length and the threshold folded into a bias in the front end. The ring use (wtail less una) is kept as a row field of its own, and the fit result steers write data instead of a write enable.
- The una copy is stored with 32 bits and extended to 64 bits below the tail when an anchor lookup is answered, in two registered steps.
- The sequence-table write, the throttle's free-space flag and the start result to the front end are each registered once.
- The back end takes its next source word from a register rather than from the skid RAM, keeps its word counts as registered flags, and gets the word counts with the descriptor.
- The lane choice is made from registered candidates with a masked lowest-bit search, and is used only after the front end has been idle for two cycles, so that no recheck is needed. The back end leaves every cycle in which the front end may read to it.
- The front end fills the descriptor only while it is empty, and the pending-tail queue reports room one entry early.

| Run | Change | Fmax | Worst path after the change |
|---|---|---|---|
| 0 | previous router | 94.7 MHz | sequencer choice and interlock |
| 1 | slot registers, registered interlock, block RAM through the wrapper | not placed | placer stalled with two identical anchor banks on one site |
| 2 | anchors stored as 11-bit distances in one table | 109.1 MHz | fit compare into the sequence-table write enable |
| 3 | biased sign checks, registered sequence write | 125.0 MHz | row read into two chained adders |
| 4 | sums computed in stage B from the held row | 129.3 MHz | skid RAM into the output shifter |
| 5 | source word register, registered count flags | 122.6 MHz | lane round-robin search |
| 6 | registered lane candidates | 132.8 MHz | lane recheck into the header load |
| 7 | recheck against registered candidates | 122.1 MHz | fit check into the descriptor load |
| 8 | start result and free-space flag registered | 150.5 MHz | three-term fit sum into the wtail write enable |
| 9 | ring use kept as a row field | 145.8 MHz | lane recheck into the header load |
| 10 | lane choice used after two idle cycles, no recheck | 159.6 MHz | parked bit into the back-end read |
| 11 | back end leaves the front end's slot | 145.0 MHz | 32-bit una compare for the lookup answer |
| 12 | una extended a cycle after the lookup | 148.2 MHz | word counts from the descriptor length |
| 13 | word counts held in the descriptor | 160.2 MHz | una compare built as a LUT tree |
| 14 | una extension in two registered steps | 151.2 MHz | descriptor take loop |
| 15 | descriptor filled only when empty | 147.3 MHz | pending counter loop |
| 16 | pending room flag one entry early | 150.3 MHz | fit check into the `used` write enable |
| 17 | fit steers write data, not the enable | 165.0 MHz | lane round-robin search |
| 18 | masked lowest-lane search | 166.0 MHz | parked bit into the read request |
| 19 | parked bit registered with the choice | 173.5 MHz | stage B tail sum into the tail RAM data |
| 20 | write data multiplexers restructured | 155.5 MHz | synthesis put three LUT levels after the fit check, so the change was undone |
| 21 | run 19 again | 173.5 MHz | as run 19 |

Placement moves single results by about 10 MHz, which is why a few steps appear to lose speed. The final worst path on seed 1 is mostly routing:

```
Info:   clk-to-q  0.46  0.46 Source b_len_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  5.76 Source tail_mem.0.29$DPRAM_COMB1.WD
Info: Max frequency for clock 'clk': 173.49 MHz (PASS at 167.00 MHz)
```

On seed 3 the worst path runs from the fit sum through two LUT levels into the `used` row RAM. Moving the writes of `wtail` and `used` one stage later would remove it, but the interlock would then have to cover two stages, and that has not been done.

## Block RAM

Every block RAM of the router now goes through `ebr_sdp` with the output register on. The router uses 5 EBR, one less than its estimate of 6:

| Table | Shape | EBR |
|---|---|---|
| stream table | 256 x 9 | 1 |
| stream sequence numbers | 256 x 9 | 1 |
| anchors | 4,096 x 11 | 3 |

The stream table has a single read port. The gateway owns it, and the router borrows it for one cycle per record, only while the gateway's address and the table have not changed since the cycle before. The gateway is then given its previous word again, which is the word it asked for, so its read data still arrives two cycles after its address. A gateway that changed `st_addr` every cycle would hold the router's lookup off, which the register gateway never does.

Each anchor is stored as its distance below its 1 KiB boundary, at most 1,031 bytes, and the ring offset is formed when the lookup is answered. That fits the table in 11 bits. Splitting a 17-bit table into two identical 2,048-deep banks left nextpnr's static placer unable to separate the two banks, with its RAM overlap stuck at 33%.

The controller has no block RAM. Its write queue is 16 words of distributed RAM.

## Controller timing

The first controller run reached 130.7 MHz with its pins placed as on the board. Its worst paths crossed the die from the command register to the pins of both chips, whose banks lie on the top and right edges:

```
Info:      logic  0.21  2.81 Source u_ctrl.u_io.we_n_LUT4_Z.F
Info:    routing  4.74  7.55 Net u_ctrl.u_io.we_n (86,32) -> (126,74)
Info:      setup  0.10  7.65 Source sram_a_we_n$tr_io$IOL.TXDATA0
ERROR: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 130.68 MHz (FAIL at 167.00 MHz)
```

The chip-select, write-enable and byte-write levels were decoded after the command register, so a LUT sat in front of a 4.7 ns route, and one flop drove the bus enable of all 72 data pins. The pin levels are now decoded into a register per chip, the bus enable comes from a flop per pin fed from a copy per chip, and the read samples are taken into the fabric once more with their byte parity. The byte parity of write data is computed when a word enters the write queue. This adds one cycle on the way out and one on the way back, so the read delay is 8 cycles behind the command register and the done delay 3. The bus enable is now taken from the same write-enable flop that the PIO samples, which also keeps a write that reached the pins before a reset driving its data, and keeps a write that the reset cancelled from driving anything.

| Run | Change | Fmax | Worst path after the change |
|---|---|---|---|
| 1 | previous controller, output fold of the wrapper unregistered | 126.6 MHz | wrapper fold |
| 2 | wrapper fold registered in stages | 122.0 MHz | write-enable decode to the far pins |
| 3 | drive pipeline kept out of reset | 130.7 MHz | as run 2 |
| 4 | pin levels and bus enable registered per chip and per pin, samples registered | 166.4 MHz | write-queue read into the parity of the command word |
| 5 | bus enable taken from the sampled write enable | 163.1 MHz | as run 4 |
| 6 | parity computed on the way into the write queue | 167.9 MHz | write-queue push into the queue RAM write enable |

```
Info:   clk-to-q  0.46  0.46 Source u_ctrl.wr_ready_LUT4_Z_C_LUT4_D_Z_CCU2C_A0_B0_TRELLIS_FF_Q.Q
Info:                          Sink u_ctrl.fifo_mem.0.5$DPRAM_COMB3.WRE
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 167.93 MHz (PASS at 167.00 MHz)
```

Two paths that nextpnr reports apart from the clock remain open. The bus enable is not registered in the PIO, and its routed delay from the enable flop to the pad reaches 7.1 ns, so the moment at which the data bus starts and stops being driven is not covered by the SRAM budget of the specification. The wrapper's reset reaches the controller flops over 7.4 ns of fabric, which the full design's reset distribution must also answer.

## Router size

The router uses 2,668 LUT4 after synthesis against its estimate of 1,500. Removing one block at a time from a copy of the source and synthesizing again gives these shares:

| Block | LUT4 |
|---|---|
| throttle window (3-bit age per cable and connection) with the free-space flags | 569 |
| lane word multiplexer, eight lanes of 64 bits | 400 |
| output byte shifter onto the tail alignment | 336 |
| sequencer, row RAM read multiplexers, front end, back end, lookup answers and counters | 1,363 |

The router also uses 235 carry cells and 104 distributed RAM cells, which nextpnr places as 3,892 logic cells in all.

## Tests

`bash tb/buffer/run.sh` ends with `6 passed, 0 failed`, and the router bench reports 37 checks. These checks were added:

| Test | What it checks |
|---|---|
| una across 2^32 | connection 31 starts 3,000 bytes below 2^32, and lookups return the 64-bit una both while it is below 2^32 with the tail above, and after it has passed 2^32 |
| stream table write in flight | stream 12 is remapped while its 1,032-byte record is being written, and that record finishes on connection 12 while the next one goes to connection 13 |
| clk125 reset in mid-traffic | the router and controller are reset during traffic, and una, anchor lookup, table write and lane data are offered in the first cycle after the reset ends |

After the reset no port accepts a transfer before `init_done`, the una and the lookup are then served, the lookup returns tail 0 and una 0, eight syncs per port follow, and new records are written from offset 0. A table write within the 256-cycle sweep after a reset is lost, because the sweep owns the write port, and the test checks that this outcome is repeatable. Each new test was seen to fail once on a planted fault: una extension without the borrow (lookup check fails), table writes ignored (the in-flight remap check fails), and `una_ready` not gated by `running` (the reset check fails).

Not run: the router with the controller timed together, more seeds than three, and the top-level testbench.

## Register stages at the region boundaries

The buffer units are placed in separate regions of the floorplan, and a route across 60 columns costs 7 to 8 ns, so every signal that leaves the router or the controller now leaves a register and enters one. The units were changed as follows:

| Boundary | Change |
|---|---|
| lane FIFO to router | The lane FIFO registers `rd_req` and `rd_frag_end` on entry. The router registers every lane input, clears the data of idle lanes in the entry register and merges the eight lanes with an OR. It fetches the header of each lane with a committed record ahead of time into the park slot and chooses lanes only among landed headers. Requests leave from registers. Any number of stages can be added, equal in both directions and for all lanes. |
| router to controller writes | The router's SRAM word leaves through a skid buffer, and the controller takes it through one. The controller reports room in its write queue from a register, one entry early. |
| stager reads | Each read port lands in a one-entry register whose ready flag is a register, so a port takes a request at most every other cycle. |
| una, anchor requests, tail updates | The same one-entry registers at the router. A tail update is withdrawn in the cycle after the registered engine status falls. |
| `init_done`, `wr_done`, `engine_ready`, lane levels | registered on entry to the router |
| controller core to pin stages | The pin stages of the two chips are separate instances (`u_io_a`, `u_io_b`) with their own reset copies, linked to the core by `LINK_STAGES` register stages (default 1) in each direction. The read delay is 8 + 2 x `LINK_STAGES` cycles and the done delay 3 + `LINK_STAGES`. |

The tristate register of each data pin is now an I/O cell register. The data pins use `BB` buffers in synthesis, because nextpnr packs a register into the tristate path only when it drives the buffer's `T` input directly, and the per-pin register carries `syn_useioff`, so nextpnr stops with an error if it cannot pack it. The controller wrapper has 1,582 registers after synthesis and 1,510 in slices after placement, the difference being the 72 tristate registers. Address, control, clock and output data use ODDRX1F and input data IDDRX1F, as before, so every SRAM pin has all of its registers in its I/O cell.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax, seeds 1, 2, 3 |
|---|---|---|---|---|---|---|
| `frag_router` before | 2,633 | 235 | 104 | 1,963 | 5 | 173.5, 169.9, 163.4 MHz |
| `frag_router` now | 2,326 | 237 | 104 | 3,118 | 5 | 170.8, 176.9, 168.8 MHz |
| `sram_ctrl` in its wrapper, before | 315 | 25 | 25 | 956 | 0 | 167.9, 176.3, 178.6 MHz |
| `sram_ctrl` in its wrapper, now | 451 | 27 | 25 | 1,582 | 0 | 181.1, 184.7, 172.9 MHz |

The router's figure before is the committed source synthesized again with the same yosys. Both units now meet 167 MHz on all three seeds. The router's worst path on seed 1 is the fit sum into the `used` row RAM, as before:

```
Info:   clk-to-q  0.46  0.46 Source b_used_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.86 Source used_mem.0.2$DPRAM_COMB1.WD
Info: Max frequency for clock 'clk': 170.77 MHz (PASS at 167.00 MHz)
```

The controller's worst path on seed 1 is the write-queue read into the command register:

```
Info:   clk-to-q  0.46  0.46 Source u_ctrl.fifo_rd_ptr_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.52 Source u_ctrl.cmd_last_TRELLIS_FF_Q.DI
Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 181.09 MHz (PASS at 167.00 MHz)
```

These runs failed on the way:

| Run | Result | Cause and fix |
|---|---|---|
| router, skid buffers on every port | 152.2 MHz | The sweep flag, `running` and the header fetch choice formed one path. `running` is now a register, and the cycle after a fetch is skipped so that the choice needs no bypass. |
| router, next run | 166.4 MHz | The descriptor take fed the pending-tail count adder. The count is now the pointer difference. |
| controller, seed 2 | 161.0 MHz | The write-queue push reached the queue RAM write enable through the room compare. The room flag is now a register. |
| controller, seed 1, and a trial with `LINK_STAGES` = 2 | 163.0 and 162.5 MHz | Yosys merged the two chips' link chains, because they carry the same command bits, and one address register drove the pins of both chips. `keep` on a multi-bit always block does not stop the merge. The command chains are now built bit by bit, each with its own always block. |

## Router size now

Removing one block at a time from a copy of the current source gives these shares:

| Block | LUT4 before | LUT4 now |
|---|---|---|
| throttle window with the free-space flags | 569 | 338 |
| lane words, eight lanes of 64 bits | 400 | 220 |
| output byte shifter onto the tail alignment | 336 | 289 |
| SRAM write skid buffer | none | 95 |
| sequencer, row RAM read multiplexers, front end, back end, lookup answers and counters | 1,363 | 1,384 |

The fed window is a five-bit thermometer per cable and connection that is set on a record and shifts on every tick, with its flops' set and enable inputs doing the work, and the sweep after a reset empties it. The lanes merge with an OR because the entry registers clear idle lanes through their reset input. The anchor gap is held in 10 bits rather than 17, the descriptor word counts in 8 bits rather than 11, and the tick counter in 15 bits rather than 18. Skid buffers on the una, anchor and update channels would have cost one LUT per bit (about 460), so those channels use one-entry registers instead.

The router stays over its estimate of 1,500 by about 830 LUT4. The estimate left out the byte shifter, which every record needs because it may start at any byte of a word, the 64 fed entries of the throttle, and the 2:1 read multiplexers of the 32-deep row RAMs (132 bits). The 64-bit tail and the extension of una to 64 bits take 237 carry cells on top.

## Tests of this change

`bash tb/buffer/run.sh` ends with `6 passed, 0 failed`. The controller bench now takes the order of service where the controller picks requests from its read registers, because a request is accepted at the port before it is arbitrated. A copy of the router bench with two register stages in each lane direction, on top of the lane FIFO's entry register, passes its 37 checks. A copy of the cable bench with the new lane FIFO passes its 18 checks at +100 and 0 ppm. Neither copy is part of the repository. The top-level smoke case passes (`4 passed, 0 failed`).

The whole design synthesizes (`LUT4 41746  FF 37806  EBR 62`), and `nextpnr-ecp5 --pack-only` with the board constraints leaves 37,734 registers in slices, so the 72 tristate registers are packed into I/O cells there too.

Not run: placement and routing of the whole design with the new units, the top level with pipe stages inserted between the regions, and `runs/ooc_buffer/run.sh` itself, whose file list lacks `reset_copy.sv` and `skid_buffer.sv`. The figures above come from the same commands with those two files added. The wrapper's reset input still reaches the controller's reset copies over about 7 ns of fabric.
