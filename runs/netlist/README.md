# Netlist smoke test

The synthesized netlist is run in the top-level testbench in place of the RTL, and it must pass the same stream checks. `scripts/netlist_smoke.sh` synthesizes the design with the command of the `synth` target, writes the result as Verilog with `write_verilog`, and then calls `tb/top/run.sh` with `NETLIST` set, which builds the testbench in Verilator around the netlist. You run it with

    sh scripts/netlist_smoke.sh                          # tests/cases/netlist_short.json
    sh scripts/netlist_smoke.sh tests/cases/smoke.json   # the full smoke case

Its outputs go to `build/netlist/` (`NETLIST_BUILD_DIR` moves them), and both the synthesis and the Verilator build are cached on the content of their inputs.

## Flow

Synthesis differs from the `synth` target in three points. The SRAM clear is shortened to 4,096 words with `-G CLEAR_WORDS=4096`, as in every RTL run, because the netlist cannot take the parameter later. The two `$scopeinfo` cells are deleted, and the top is renamed `readout_netlist`, so that `tb/netlist/readout_top.sv` can stand in for the RTL's `readout_top` with the same ports and parameter. That wrapper stops the run when the testbench asks for another clear length than the netlist has.

The cells of the netlist are simulated with these models:

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | `common_sim.vh` and `ccu2c_sim.vh` of the yosys ECP5 library, read where yosys installs them |
| DP16KD, PDPW16KD | `tb/sim_lib/dp16kd.sv` and `tb/sim_lib/pdpw16kd.sv` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, IDDRX1F, ODDRX1F | `tb/sim_lib/ecp5_prims.sv` |
| `$_TBUF_` on the SRAM data and `mdio` | `tb/netlist/yosys_cells.v` |

The yosys `cells_sim.v` declares DP16KD only as a black box, and `cells_bb.v` declares PDPW16KD and the clock and I/O cells without behaviour, so the block RAMs need the models of `tb/sim_lib`. Yosys maps the inferred RAM of the engines' connection rows to DP16KD at width 36, with port A writing under four byte enables and port B reading, and it sets the INITVAL and CLKAMUX/CLKBMUX parameters on every block RAM. The DP16KD model now covers that width, and both models take those parameters. They stop the run when an INITVAL is not zero, because the contents are not modelled. `cells_sim.v` itself is not read, because its DP16KD black box would clash with the model.

The netlist is large for Verilator: 41,766 LUT4, 35,534 flip-flops, 7,664 carry cells and 70 block RAMs in a 63 MB Verilog file.

## Runs

All runs are at commit 301ba61, on 15 shared cores with a load of 10 to 40.

| Step | Time |
|---|---|
| Synthesis with `write_verilog` (yosys, one core) | 879 s |
| Verilator build with `--output-split-cfuncs 5000`, `-O1` and `-O0` | 623 s |
| `netlist_short`, 400 µs on the netlist | 89 s (4.75 µs of board time per second) |
| `smoke`, 12 ms on the netlist | 1,887 s (6.4 µs per second) |

The first build used the RTL's flags (`-O2` and no function split). Its front end took about 25 minutes, and after another 35 minutes the C++ compiler was still on the two largest files, so it was stopped. The build now splits the evaluation into functions of at most 5,000 statements and compiles with `-O1`, which the compiler finishes in minutes. On the way the build also failed twice: `-Wno-SPECIFYIGNORE` is spelled `-Wno-SPECIFYIGN` in Verilator 5.046, and the `$_TBUF_` cells that synthesis leaves on the inout ports had no model.

## Results

`tests/cases/netlist_short.json` sends two fragments of 56 to 200 bytes on every lane and runs 400 µs, with the hosts acknowledging after 40 µs. It passes on the RTL (17 s of CPU) and on the netlist:

    host 0: 28 frames received, 20 sent, 0 lost to dark, 0 errors
    PASS host protocol: 0 errors, 2384 bytes delivered in order
    PASS sram bus: 0 contentions, 0 undriven writes
    32 passed, 0 failed
    PASS model check

The connections open at the same times as in the RTL run (connection 8 at 43.442 µs), and the SRAM clear, the lane receivers, the router, the SRAM controller, the engines and the MACs all carry traffic.

The full `smoke` case, with its bad CRC, code violation, dropped segment and bad FCS, also passes on the netlist. Every port sends and receives exactly as many frames as in the RTL run of the same commit:

    host 1: 42 frames received, 26 sent, 0 lost to dark, 0 errors
    PASS host protocol: 0 errors, 21426 bytes delivered in order
    sram a: 6741 writes, 2706 reads, 0 contentions, 0 undriven writes
    32 passed, 0 failed
    PASS model check

The RTL run made 6,742 writes to each SRAM where the netlist made 6,741. Both runs deliver the same streams, and the difference was not traced.

## Planted fault

The check was shown to fail on a copy of the netlist in which the INIT of one LUT4 of port 2's payload checksum (`g_port[2].u_stager.payload_sum_..._PFUMX_Z_10_ALUT_LUT4_Z`) was inverted from 16'hf000 to 16'h0fff. Host 2 rejected every segment of the board and the streams of its connections were missing:

    38050000 ERROR host 2: bad TCP checksum
    FAIL host protocol: 8 errors, 1754 bytes delivered in order
    conn 16: FAIL no received file
    28 passed, 4 failed
