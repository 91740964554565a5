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

## Registered boundary and latency parameters

For the floorplan, every signal between the gateway and another region now leaves from a flop and enters one. The status word, the parity event, `mdio_in`, `st_ready`, `st_rdata`, `set_rdata[4]`, `engine_ready` and `cmd_ready` are registered on entry. Each parser's command enters a register of one entry with `gw_req_ready` from a flop, and the supervisor and engine command channels pass through `skid_buffer`. A setting is offered to an engine only while `cmd_ready` was high in the cycle before, so that a supervisor command does not queue behind a setting held by a stalled engine. The reads wait in one state for a number of cycles set by two parameters, `ST_READ_LATENCY` and `SET_READ_LATENCY`, which give the register stages that the top level adds on the stream-table and settings-bus round trips. The request classification, the parity select and the decode of the written register are registered ahead of their use, which removed the first three limiting paths. Datapath registers no longer take a reset, the configuration registers, the control logic and each group of eight counters take their own `reset_copy`, and `port_settings` splits its reset between the address block and the TCP ports.

The gateway testbench now runs twice: with the buses wired straight, and with three register stages each way on the settings bus and two each way on the stream table (`SET_READ_LATENCY = 6`, `ST_READ_LATENCY = 4`). Both pass 19 of 19. Three tests that send several commands back to back now wait for the expected number of answers, up to 400 cycles, instead of a fixed ten cycles, because a command now spends one more cycle in the input register. A gateway built with the latency parameters ignored failed 8 of the 19 tests in the staged configuration.

Runs with `SEED=n sh runs/ooc_gateway/run.sh`:

| Figure | Before (seeds 1 / 2 / 3) | After (seeds 1 / 2 / 3) |
|---|---|---|
| `reg_gateway` Fmax | 170.13 / 178.64 / 165.76 MHz | 201.69 / 178.13 / 184.77 MHz |
| `port_settings` Fmax | 216.17 / 197.94 / 205.13 MHz | 193.27 / 198.14 / 199.96 MHz |
| worst `reg_gateway` path | request address through the base-block read multiplexer, which took `mdio_in` unregistered, 4.3 to 4.7 ns routing | engine command stage: spare-entry flag into the data enables, 3.7 to 4.3 ns routing |

| Unit (yosys `stat` of `synth_ecp5`) | LUT4 | CCU2C | Flip-flops | EBR | Largest reset net |
|---|---|---|---|---|---|
| `reg_gateway` before | 2,335 | 302 | 1,409 | 1 | 1,409 |
| `reg_gateway` after | 2,702 | 304 | 2,522 | 1 | 179 |
| `port_settings` before | 686 | 0 | 488 | 0 | 440 |
| `port_settings` after | 693 | 0 | 490 | 0 | 256 |

The eight command stages and the input registers cost about 370 LUT4 and 1,100 flip-flops. Lines from the run on seed 1:

```
Info:     Total LUT4s:      3310/83640     3%
Info:      Total DFFs:      2522/83640     3%
Info: Max frequency for clock 'clk': 201.69 MHz (PASS at 167.00 MHz)
```

The unchanged gateway missed 167 MHz on seed 3 (165.76 MHz). The earlier rows of this record used seed 1 alone.

## Kept copies (`cf2e900`)

The gateway chooses the offered setting into a register one cycle after the last change and loads its request, answer and address registers from copies. The port settings keep copies of their decode and read address. `run.sh` on the RTL of `b99b80c`, default seed:

| Unit | LUT4 | FF | Fmax (MHz) |
|---|---|---|---|
| reg_gateway | 3,305 | 2,820 | 190.51 |
| port_settings | 506 | 616 | 239.46 |
