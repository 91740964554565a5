# Buffer path out-of-context runs

The fragment router and the SRAM controller were each synthesized alone with yosys 0.69 and placed and routed with nextpnr-ecp5 0.11.1 at 167 MHz, a third above clk125. The router run completed and fails timing. The controller run could not be placed out of context, because its pins use PIO registers (ODDRX1F, IDDRX1F), and nextpnr packs those only onto pin-constrained PIOs.

## Commands

```
export TMPDIR=/tmp
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/common/readout_pkg.sv rtl/buffer/frag_router.sv; synth_ecp5 -top frag_router -json build/buffer/ooc/frag_router.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 \
  --json build/buffer/ooc/frag_router.json --report build/buffer/ooc/frag_router.report.json

yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/common/readout_pkg.sv rtl/buffer/sram_io.sv rtl/buffer/sram_ctrl.sv; synth_ecp5 -top sram_ctrl -json build/buffer/ooc/sram_ctrl.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 \
  --json build/buffer/ooc/sram_ctrl.json --report build/buffer/ooc/sram_ctrl.report.json
```

## Results

| Unit | LUT4 (synthesis) | Distributed RAM | FFs | EBR | Fmax at 167 MHz target | Run time |
|---|---|---|---|---|---|---|
| `frag_router` | 2,834 (4,036 slice halves after packing) | 110 DPR16X4 | 1,862 | 7 | 94.7 MHz, fails | 72 s |
| `sram_ctrl` with `sram_io` | 375 | 23 DPR16X4 | 456 | 0 | not placed | 4 s |

The estimates were 1,500 LUTs and 6 EBR for the router and 3,000 LUTs and 8 EBR for the controller. The router is nearly twice its LUT estimate and one EBR over. The stream table is built from two DP16KD, because yosys keeps its gateway port read-before-write and then duplicates the block for the lookup port. The controller uses no EBR, since its write queue is 16 words of distributed RAM.

## Router timing

The first run reached 83.1 MHz. Its critical path went from the descriptor lane through the round-robin lane search into the lane read request and the header mux. The lane choice is now registered and checked again one cycle later, which costs one idle cycle per record and moved the router to 94.7 MHz.

The remaining critical path is the event selection of the connection-state sequencer:

```
Info:   clk-to-q  0.46  0.46 Source sweep_TRELLIS_FF_Q.Q
Info:                          Sink running.C
...
Info:                          Sink pend_mem.0.2_DO.M
...
Info:                          Sink wr_done_CCU2C_B0_S1_CCU2C_S0_A0_LUT4_Z_D_TRELLIS_FF_Q.DI
Info:      setup  0.00  10.56
ERROR: Max frequency for clock 'clk': 94.74 MHz (FAIL at 167.00 MHz)
```

The event kind is chosen by a priority chain over the pending-tail count, the una channels, the update channels and the anchor and start requests, and the chosen connection is then compared with the event ahead of it before the pending counters step. The fix is to register the requests of each kind and the chosen connection one cycle before the issue stage, so that the interlock compares registered values only. That change has not been made yet, so 167 MHz is not met.

| Run | Change | Fmax |
|---|---|---|
| 1 | first build | 83.1 MHz |
| 2 | lane choice registered | 94.7 MHz |

## Controller placement

The out-of-context run stops while packing:

```
ERROR: ODDRX1F 'u_io.u_we_b' Q output must be connected only to a top level output
ERROR: Packing design failed.
```

A second run without `--out-of-context` and with `--lpf-allow-unconstrained` stops as well:

```
ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'u_io.u_we_b').
```
 Timing of the controller must therefore be taken from a run with the SRAM pins assigned in the board constraint file, which is not yet part of the repository. Nothing of the controller has been timed.
