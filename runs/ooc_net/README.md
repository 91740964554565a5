# Network Units Out of Context

The segment stager, the RGMII MAC and the receive parser of one port are each placed and routed alone at 167 MHz, a third above clk125. The stager and the parser run out of context. The MAC cannot, because nextpnr packs ODDRX1F and IDDRX1F only next to a constrained pad, so it runs as a top level with its RGMII pins in bank 7 (RXC on the PCLKT7_1 ball K4) and its fabric ports on free balls, all listed in `rgmii_mac.lpf`. Both MAC clocks (clk125 and rxc) are timed at 167 MHz.

You run all three with:

```
runs/ooc_net/run.sh
```

which, for each unit, runs

```
yosys -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v tb/sim_lib/dp16kd.sv <package, crossing cells, ebr_sdp, unit> --top <unit> --blackboxed-module DP16KD; synth_ecp5 -noiopad -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 --json <unit>.json --report <unit>.report.json
```

The MAC drops `-noiopad` and `--out-of-context` and adds `--lpf runs/ooc_net/rgmii_mac.lpf`. Logs, netlists and reports are written to `build/net/ooc/`, and `UNITS="rx_parser"` limits the run to the units named. The script prints the routed figures of each unit and exits with an error when any unit misses 167 MHz or fails to route.

## Results

Every block RAM of the three units is an `ebr_sdp` instance with the EBR output register on, so read data follows the address by two edges. Every unit meets 167 MHz on the default seed. Seeds 2 and 3 were placed and routed by hand from the same netlists (`--seed 2`, `--seed 3`) and meet it too.

| Unit | LUT4 | FF | EBR | LUT RAM slices | Fmax, seed 1 (MHz) | Seeds 2 and 3 (MHz) | Run time |
|---|---|---|---|---|---|---|---|
| seg_stager | 2,375 | 1,858 | 2 | 57 | 190.5 | 175.9, 177.9 | 34 s |
| rgmii_mac, clk125 | 774 | 403 | 2 | 9 | 219.0 | 235.6, 227.0 | 17 s |
| rgmii_mac, rxc | | | | | 187.8 | 187.3, 188.3 | |
| rx_parser | 2,288 | 1,714 | 1 | 3 | 183.6 | 191.1, 184.7 | 30 s |

The per-port estimates are 2,000 LUTs and 8 EBR for the MAC and 2,000 LUTs and 4 EBR for the parser. The MAC is well inside both. The parser is 288 LUTs over its LUT estimate, mostly for the widened payload sums and the shortened gateway reply described below, and well inside its EBR. The stager fits the engine budget of 5,000 LUTs and 12 EBR per port if the engine itself stays below 2,625 LUTs.

The worst paths on seed 1 are now plain logic between flops, or the registered EBR output into a LUT RAM write:

```
Info: Critical path report for clock 'clk125' (posedge -> posedge):
Info:   clk-to-q  0.84  0.84 Source u_slots.g_wide.g_cell[1].u_ram.DOB16
Info:      setup  0.00  5.25 Source u_out.mem.0.1$DPRAM_COMB0.WD
Info: Max frequency for clock 'clk125': 190.48 MHz (PASS at 167.00 MHz)
```

In the parser it is a header field compare (5.45 ns), on the MAC receive side the FCS check (5.33 ns) and on the MAC clk125 side the transmit state machine (4.57 ns).

## Causes and fixes

The earlier runs were limited by block RAM reads that yosys mapped with `REGMODE = "NOREG"`, which gave a clock-to-output of 5.05 ns and a path of 6.04 to 6.16 ns against the period of 5.99 ns. The staging slots (512 x 64), the parser frame buffer (2,048 x 8) and the MAC receive FIFO (4,096 x 8, written on rxc) are now `ebr_sdp` instances. Each read was already followed by exactly one flop, which the output register replaces, so no pipeline changed. The EBR clock-to-output is now 0.84 ns.

With the RAMs fixed, the stager was limited by the record length of the resume walk, a byte select from two SRAM words feeding the 17-bit length adder in one cycle (5.90 ns). The selected length is now registered, and the walk takes one more cycle per record (state `F_WALK_SIZE`). The parser was limited by `index < 54`, a carry chain that drove the clock enable of all 432 header flops (5.93 ns). The compare is now made one byte ahead into `header_open`.

The parser changes for the gateway (below) then brought it back under target several times, each time on a long compare or a two-adder fold feeding a decision. The frame checks now run over six states instead of five. Each header field is compared alone in `P_SUM`, the results are combined in `P_CHECK`, the ones-complement sums are folded over two cycles, and the protocol decision is split into a candidate (`P_MATCH`) and the layer 4 sum check (`P_JUDGE`). The gateway command loop counts down (`commands_left`) and keeps its buffer address in a register. The extra state costs one cycle per received frame.

| Run | seg_stager (MHz) | rx_parser (MHz) | rgmii_mac clk125 / rxc (MHz) | Limiting path |
|---|---|---|---|---|
| before, inferred RAM | 162.4 | 165.7 | 165.4 / 198.9 | unregistered EBR read in every unit |
| `ebr_sdp` in all three | 169.4 | 168.6 | 226.5 / 185.0 | stager record length, parser header enable |
| record length registered, `header_open`, gateway checks added | 190.5 | 162.0 | | parser length compare into the protocol decision |
| field compares, folds and decisions split over more states (five runs) | | 147.5 to 168.0 | | parser compares and folds, one after another |
| gateway command test registered (`has_command`) | | 189.1 | | parser protocol candidate |
| payload sums widened to 26 bits | | 175.4 | | parser command count compare into the next state |
| command loop counts down | 190.5 | 183.6 | 219.0 / 187.8 | header field compare |

## Fixes found by the new tests

A TCP segment, UDP datagram or echo request of more than 512 bytes could be dropped, because the parser's layer 4 and ICMP sums were 24 bits wide and lost their carries. Both sums are now 26 bits, which holds 1,024 words of 0xFFFF.

A gateway datagram is dropped when its payload is more than 1,472 bytes. A payload that is not a multiple of 8 bytes is answered for its whole commands only, so the reply carries one answer per whole command and nothing else. The reply's IP and UDP lengths are cut to match, and its IP checksum is updated for the new length. A payload of fewer than 8 bytes gets an empty reply datagram.

The MAC now starts from the inter-frame gap after a reset, because a clk125 reset can cut a frame on the wire and the next frame would otherwise follow it after less than 12 idle bytes.

## Not checked

Hold time was not reported or checked. Paths between the MAC fabric ports and its pins are not timed, because nextpnr has no input or output delays for them. The clock crossings of the MAC (Gray counts, event counters, the receive reset and now the EBR write on rxc against its read on clk125) are not timed by nextpnr at all, and their routed skew bounds were not measured.

## Registered unit boundaries

In the floorplanned device the worst clk125 paths ran between units, with routing 80 to 90% of each path, because no register stood between the middle of the device and a port's quadrant. Every boundary signal of the three units now enters a flop before any logic, or leaves from one. The read return bus and the anchor answer are registered on entry to the stager. Its SRAM read requests and anchor requests leave from skid buffers. The parser's byte input and reply output pass through skid buffers, and it registers the gateway answer and the probe request on entry. The MAC takes both transmit streams through skid buffers and sends its received bytes from an output register of its FIFO. The outage supervisor registers all of its inputs. None of these units counts cycles across a boundary, so the top level can add up to two register stages each way (skid buffers on valid/ready paths, `pipe_reg` on the return bus and the anchor answer) without a change to the units. The stager and parser benches were also run with two such stages on every middle-of-device signal, from wrappers that are not part of the repository, and passed.

`async_fifo` has a new parameter `OUTPUT_REG`. It is off by default. When it is set, the read data and `rd_valid` come from a register at the reader, filled first-word-fall-through, so the LUT-RAM read and the pointer compare are placed beside the reader. The clock crossing itself, Gray pointers through two flops, is unchanged.

Resets now reach only state, valid bits, pointers and counters. The reset fanout fell from 1,042 to 62 flops in the stager and from 1,214 to 63 in the parser, so neither unit needs a second level of reset copies.

## Logic removed

Most of the stager's carry chains were the pipelined TCP and IP header sums, nine to seventeen adders that ran in parallel. The header words are now summed one per cycle into one accumulator while the segment waits for its sums, and the IP sum takes the accumulator after the four address words. This costs nine cycles per segment in `F_PREP`, which stays below the shortest frame time. The high half of R is taken from the borrow of the tail gap, because its low half is always the descriptor's offset. R and F now come from one adder, and bytes outside the segment are stored as zeros, so the lane mask and the three-way sink multiplexer are gone.

In the parser the 336-bit ARP shift register is replaced by a byte table that is read over the two stages of the reply stream, and the sixteen 16-bit port compares are replaced by a search of one connection per cycle while the rest of the header arrives.

## Results

Each unit was synthesized with `synth_ecp5` as in `run.sh` (with `rtl/common/skid_buffer.sv` added to the sources) and placed and routed with `--placer static --freq 167` on seeds 1 and 2. LUT4 is the nextpnr total, which counts every carry cell as two.

| Unit | LUT4 before | LUT4 after | CCU2C before / after | FF before / after | Fmax before, seeds 1 / 2 (MHz) | Fmax after, seeds 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| seg_stager | 2,437 | 2,265 | 429 / 303 | 1,896 / 1,795 | 183.7 / 180.6 | 187.6 / 180.6 |
| rx_parser | 2,288 | 2,070 | 318 / 314 | 1,714 / 1,606 | 180.0 / 191.1 | 187.1 / 191.1 |
| rgmii_mac, clk125 | 762 | 750 | 78 / 78 | 403 / 455 | 228.8 / 215.2 | 211.8 / 208.6 |
| rgmii_mac, rxc | | | | | 200.9 / 204.1 | 189.4 / 181.0 |

```
Info: Max frequency for clock 'clk125': 187.58 MHz (PASS at 167.00 MHz)    seg_stager, seed 1
Info: Max frequency for clock 'clk125': 180.64 MHz (PASS at 167.00 MHz)    seg_stager, seed 2
Info: Max frequency for clock 'clk125': 187.13 MHz (PASS at 167.00 MHz)    rx_parser, seed 1
Info: Max frequency for clock 'clk125': 191.06 MHz (PASS at 167.00 MHz)    rx_parser, seed 2
```

The stager is now limited by the adder that forms R and F (5.33 ns, 3.0 ns of it logic), the parser by the reply stream's index compare into its enable (5.34 ns, 4.1 ns of it routing).

Two intermediate versions failed and were changed before these runs. The first ARP table was read in one cycle, a 42-way byte select that limited the parser to 170 MHz, so it now uses the reply stream's two stages. The first serial header sum selected the word and added it in one cycle, which cost 437 LUT4 on the accumulator alone, and the next one missed 167 MHz on seed 2 (149 MHz) through the descriptor handshake. The word is now registered before the sum, `desc_ready` comes from a flop, and the last transmit byte and the 33-record limit of the resume walk are flagged a cycle ahead.

The unit benches (`tb/net/run.sh`, 424 checks) and the top-level smoke case pass. The smoke case also passes with a copy of the top level that sets `OUTPUT_REG` on the descriptor and una FIFOs and puts two register stages each way on the stager's read, return, anchor request and anchor answer paths.

## Not checked

The two-stage tolerance of the parser's gateway and supervisor signals was run in its unit bench only, not in the top level. The MAC's crossings are still not timed by nextpnr, and seed 3 was not run.

## Kept copies of the wide enables

The parser (`f475dce`) and the stager (`cf2e900`) give every clk125 net of more than about 50 loads kept copies, for the full device, where these nets spread (`runs/pnr_fanout`). The parser's header shift enable of 432 loads becomes nine lane enables, its index compares become flags, the option walker runs a cycle behind and the decision flags are one-hot. The stager follows the descriptor FIFO while idle from kept copies of its next-idle flag. `run.sh` on the RTL of `b99b80c`, default seed:

| Unit | LUT4 | FF | Fmax (MHz) |
|---|---|---|---|
| seg_stager | 2,262 | 1,883 | 179.79 |
| rgmii_mac, clk125 / rxc | 750 | 455 | 214.92 / 203.50 |
| rx_parser | 2,074 | 1,660 | 202.68 |

```
Info: Max frequency for clock 'clk125': 202.68 MHz (PASS at 167.00 MHz)
== every unit meets 167 MHz
```
