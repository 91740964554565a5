# Network Units Out of Context

The segment stager, the RGMII MAC and the receive parser of one port are each placed and routed alone at 167 MHz, a third above clk125. The stager and the parser run out of context. The MAC cannot, because nextpnr packs ODDRX1F and IDDRX1F only next to a constrained pad, so it runs as a top level with its RGMII pins in bank 7 (RXC on the PCLKT7_1 ball K4) and its fabric ports on free balls, all listed in `rgmii_mac.lpf`. Both MAC clocks (clk125 and rxc) are timed at 167 MHz.

You run all three with:

```
runs/ooc_net/run.sh
```

which, for each unit, runs

```
yosys -p "read_verilog -lib /usr/local/share/yosys/ecp5/cells_bb.v; read_slang <package, crossing cells, unit> --top <unit>; synth_ecp5 -noiopad -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 --json <unit>.json --report <unit>.report.json
```

The MAC drops `-noiopad` and `--out-of-context` and adds `--lpf runs/ooc_net/rgmii_mac.lpf`. Logs, netlists and reports are written to `build/net/ooc/`, and `UNITS="rx_parser"` limits the run to the units named.

## Results

| Unit | LUT4 | FF | EBR | LUT RAM slices | Fmax (MHz) | Run time |
|---|---|---|---|---|---|---|
| seg_stager | 2,401 | 1,905 | 2 | 57 | 162.4 | 30 s |
| rgmii_mac, clk125 | 784 | 411 | 2 | 9 | 165.4 | 19 s |
| rgmii_mac, rxc | | | | | 198.9 | |
| rx_parser | 2,074 | 1,539 | 1 | 3 | 165.7 | 32 s |

No unit meets 167 MHz. The estimates per port are 2,000 LUTs and 8 EBR for the MAC and 2,000 LUTs and 4 EBR for the parser. The MAC is well inside both. The parser is 74 LUTs over its estimate and well inside its EBR. The stager uses 2,401 LUTs and 2 EBR, which fits the engine budget of 5,000 LUTs and 12 EBR per port if the engine itself stays below 2,600 LUTs.

## Limiting path

Yosys maps every inferred block RAM with `REGMODE = "NOREG"` and never uses the EBR output register. The EBR clock-to-output is then 5.05 ns, and with the shortest route into the next flop the path is 6.04 to 6.16 ns, against a period of 5.99 ns. This path limits all three units (the MAC on its clk125 side):

```
Info: Critical path report for clock 'clk125' (posedge -> posedge):
Info:   clk-to-q  5.05  5.05 Source buffer.0.0.DOB4
Info:      setup  0.00  6.04 Source buf_q1_TRELLIS_FF_Q_4.M
ERROR: Max frequency for clock 'clk125': 165.67 MHz (FAIL at 167.00 MHz)
```

A separate synthesis of one DP16KD instance with `REGMODE_B = "OUTREG"` (not kept in the repository) reports a clock-to-output of 0.84 ns and 447 MHz for the same structure, so the two-cycle read that the units already use would close with margin once the output register is used. Note that this needs either a shared RAM wrapper that instantiates DP16KD or PDPW16KD with the output register, or a flow step that sets the mode and absorbs the flop behind the EBR. The units are written for either, because every EBR read is already followed by exactly one flop.

Placement alone moves the result by a few percent. The stager ranged from 159.6 to 166.4 MHz over its last six runs with small logic changes, and before its last change its worst path (6.27 ns) ran from the fetch state into the payload sum. That sum now starts from a registered copy of the word, and the EBR path (6.16 ns) is again the worst.

## Fixes and their effect

The first runs had several long paths, which were fixed one at a time with the unit testbenches rerun after each change. The middle row follows these changes: segment sizes, flags and protocol decisions registered, the slot descriptor copied at frame start, the parser header shifted in instead of decoded by index, header and reply bytes selected as eight-byte words over two stages, the checksum sums built as an adder tree, and `no_rw_check` on the EBRs. The final row adds read credits in the MAC, registered FIFO room and frame checks, byte-position flags set one byte ahead in the parser, a split resume-walk step and a registered sum input in the stager.

| Run | seg_stager (MHz) | rx_parser (MHz) | rgmii_mac clk125 / rxc (MHz) |
|---|---|---|---|
| first | 108.9 | 112.7 | did not pack out of context |
| middle | 156.5 | 162.5 | 164.5 / 162.0 |
| final | 162.4 | 165.7 | 165.4 / 198.9 |

The `no_rw_check` attribute was needed because yosys otherwise adds a read-during-write bypass (an address compare and a 64-bit mux) between the EBR and the first flop. Every slot and buffer read in these units is known never to meet a write to the same word.

## Not checked

Hold time was not reported or checked in these runs. Paths between the MAC fabric ports and its pins are not timed, because nextpnr has no input or output delays for them. The clock crossings of the MAC (Gray counts, event counters, the receive reset) are not timed by nextpnr at all, and their routed skew bounds were not measured.
