#!/usr/bin/env python3
# Synthesis summary and checks

import re
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_synth.py YOSYS_LOG")
    text = open(sys.argv[1]).read()
    if "End of script." not in text:
        raise SystemExit("check_synth: yosys log does not end normally")
    # the last statistics block is for the whole design
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        raise SystemExit("check_synth: no statistics in the log")
    stats = blocks[-1]
    cells = {}
    for match in re.finditer(r"^\s+(\d+)\s+(?:[0-9.]+\s+)?\$?([A-Za-z_0-9]+)\s*$", stats, re.M):
        cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
    if not cells:
        raise SystemExit("check_synth: no cell counts parsed")
    luts = cells.get("LUT4", 0)
    brams = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    print(f"LUT4 {luts}  FF {sum(v for k, v in cells.items() if k.startswith('TRELLIS_FF'))}  "
          f"EBR {brams}  PLL {cells.get('EHXPLLL', 0)}  multipliers {cells.get('MULT18X18D', 0)}")
    if cells.get("MULT18X18D", 0) or cells.get("ALU54B", 0):
        raise SystemExit("check_synth: the design must not use multipliers")
    if luts == 0:
        raise SystemExit("check_synth: no LUT found")


if __name__ == "__main__":
    main()
