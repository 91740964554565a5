# Register gateway out of context

`sh runs/ooc_gateway/run.sh` synthesizes `reg_gateway` and one `port_settings` alone and places and routes each with `--out-of-context` at 167 MHz, a third above clk125, on seed 1 with the static placer. Outputs go to `build/gateway/ooc/`. Each run takes under a minute.

## Runs

Each row is one run of `run.sh` after the change named, in order. The gateway no longer holds the port addresses and TCP ports (they moved to `port_settings`, on the settings bus), so the first row is already without them; the earlier figure of 134.3 MHz (`runs/ooc_net`) had them.

| Change | LUT4 | Fmax | Worst path |
|---|---|---|---|
| settings moved to `port_settings` | 2,817 | 139.49 MHz | sweep index through the 65-way multiplexer of pending counts to `taken_d1` |
| pending count taken in two steps (one of eight per group, then the group) | 2,803 | 127.58 MHz | round-robin choice through the 64-bit request multiplexer and the counter-address compare into the state |
| round-robin choice registered in a new state `PICK` before the request is taken | 2,841 | 163.99 MHz | chosen channel through the request multiplexer into the counter-address compare |
| each channel's request classified (table, counter) before the choice | 2,867 | 162.36 MHz | `state` decoded into the counter-read flag, which holds the sweep and every pending count |
| counter-read flag registered | 2,873 | 154.68 MHz | request address through the 24-bit address check into `addr_ok` |
| address check split: block flags registered a cycle after the request, the check a cycle after them | 2,822 | 175.84 MHz | `st_addr` through the command-channel multiplexer |
| `port_settings` (last run) | 686 | 197.24 MHz | |

The routed Fmax of a run also moves with the placement, so the drop from 139.5 to 127.6 MHz after the first change shows the next path, not a slower counter sweep. Every change leaves each path a single cycle: the extra cycles are states (`PICK`) or registers that every path through the states passes before `ANSWER`, so no multicycle path is needed.

The gateway testbench (`bash tb/gateway/run.sh`, 19 tests) passed after each change.

## Result

`reg_gateway` passes 167 MHz at 175.84 MHz with 2,822 LUT4, 1,377 flip-flops and one DP16KD. A `port_settings` unit takes 686 LUT4 and 488 flip-flops (its eight local and eight host TCP ports, the three addresses, the read multiplexer and the bus registers), so the four of them take about 2,700 LUT4.

Last report lines:

```
reg_gateway:   Info: Max frequency for clock 'clk': 175.84 MHz (PASS at 167.00 MHz)
port_settings: Info: Max frequency for clock 'clk': 197.24 MHz (PASS at 167.00 MHz)
```
