# Four-state power-up run

The board is simulated in Icarus from power-up with every register and memory of the design unknown, and every output port of `readout_top` is checked for X or Z from the end of reset to the end of the run. You run it with

    sh scripts/fourstate.sh          # RUN_US=200 by default

It writes its outputs to `build/fourstate/` (`FOURSTATE_BUILD_DIR` moves them) and ends with `PASS four-state run` or a `FAIL` line.

## Harness

The full testbench of `tb/top` does not compile in Icarus 13, because its models use queues, `foreach` over them, unpacked structures, automatic variables in static processes and string methods. The run therefore uses the reduced harness `tb/fourstate/tb_fourstate.sv`, which contains:

| Model | Behaviour |
|---|---|
| Oscillator | 25 MHz at +30 ppm |
| Cables | K28.5 on all four lanes of both cables at 400 Mb/s, bits centred on the 200 MHz forwarded clock edges, no fragments |
| PHYs | receive clocks at 125 MHz with small offsets, receive lines idle |
| SRAMs | 512K x 36 pipelined devices with unknown power-up contents, the pin timing of `tb/top/sram_model.sv` and a pull-up on every data line |
| Management bus | pull-up on `mdio` |

Icarus 13 also rejects parts of the RTL itself: the named assignment pattern in `outage_supervisor.sv`, the generate loops in `readout_top.sv` that select with an inline genvar on the left side, a member select of an unpacked array element (`sup_cmd[port].code`), conditional expressions of enum constants assigned to enum variables (`tcp_engine.sv`, `rgmii_mac.sv`, `reg_gateway.sv`, `rx_parser.sv`), and `reg_gateway.sv` line 408 stops it with an internal assertion. The script therefore elaborates the RTL with the yosys SystemVerilog front end and writes it back as plain Verilog with the processes lowered and nothing optimized (`read_slang`, `proc`, `bwmuxmap`, `opt_clean`). An `if` on an unknown condition becomes a multiplexer that merges both inputs, which is more pessimistic than the RTL, so this model shows every X that the RTL shows. An X that it reports has to be traced back to the RTL before it is counted against the design. The clock and I/O cells and the block RAMs are the models of `tb/sim_lib`, whose block RAM contents start at zero as after configuration.

Reset is taken to end when `phy_reset_n` rises, because it is driven from `rst125` and the engine reset. The run fails when it has not risen 100 µs after power-up. It also fails unless the SRAMs were written and the RGMII ports started frames, so that an idle board cannot pass.

## Ports checked

| Port | Result at commit 301ba61, 200 µs |
|---|---|
| `throttle_l`, `throttle_r` | no X or Z |
| `rgmii_txc[3:0]`, `rgmii_tx_ctl[3:0]`, `rgmii_txd[15:0]` | no X or Z |
| `mdc`, `mdio` (with its pull-up) | no X or Z |
| `phy_reset_n` | no X or Z |
| `sram_a_clk`, `sram_b_clk` | no X or Z |
| `sram_a_ce_n`, `sram_a_we_n`, `sram_a_bw_n[3:0]` and the same of SRAM B | no X or Z |
| `sram_a_addr[18:0]`, `sram_b_addr[18:0]` | **X from 36.8 µs** |
| `sram_a_dq`, `sram_b_dq` (Z allowed, X not) | no X |

Reset ended at 4.0 µs, the SRAM clear of 4,096 words wrote 8,192 words over both devices, and the ports started 32 frames (the openings of all connections). The run of 200 µs took 723 s in Icarus.

## Unknown SRAM address

    36844000 ERROR sram_a_addr carries X or Z
    36844000 ERROR sram_b_addr carries X or Z
    FAIL sram_a_addr: X or Z 1 times, first at 36844.0 ns

The address goes unknown on the first cycle after the power-up clear and stays so until the router writes its first word. The cause is in `rtl/buffer/sram_ctrl.sv`: the command register loads `cmd_addr` on every cycle, and when no command is issued and the clear has ended it takes `fifo_head.addr`, the head entry of the write FIFO. That entry is a register array without reset, which is unknown until it is first written. `ce_n` is high on those cycles, so the device ignores the address, and on the FPGA the distributed RAM starts at zero, so the board is not affected. The four-state rule still counts it.

Loading the register only when a command issues (`if (issue_write || issue_read) cmd_addr <= ...`) removes it, and also keeps the address pins still between commands. The fix belongs to the owner of the SRAM controller and is not in this change. It was tried on a copy of the design:

| Design | Run | Ports with X or Z after reset |
|---|---|---|
| commit 301ba61 | 200 µs | `sram_a_addr`, `sram_b_addr` from 36.8 µs |
| copy with `cmd_addr` loaded only on a command | 60 µs | none, all 21 checks pass |

## Planted fault

The check was shown to fail on a copy of the design in which the reset of `tx_enable` in `rgmii_mac.sv` was removed:

    4061000 ERROR rgmii_tx_ctl carries X or Z
    FAIL rgmii_tx_ctl: X or Z 1 times, first at 4061.0 ns

That run lasted 30 µs, so it also failed the frame count, because the first frames leave at about 43 µs.

## Not checked

The run carries no fragments, so the lane receivers, the router writes and the segment path stay idle after the openings. The receive side sees an idle line only.
