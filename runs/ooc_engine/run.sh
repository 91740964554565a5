#!/bin/sh
# Out-of-context run of the sender engine at 83 MHz
set -e
cd "$(dirname "$0")/../.."
out=build/engine/ooc
mkdir -p "$out"
export TMPDIR=/tmp

sources="rtl/common/readout_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_row_ram.sv rtl/engine/tcp_engine.sv"

echo "== tcp_engine: synthesis"
start=$(date +%s)
yosys -q -l "$out/tcp_engine.yosys.log" -p "read_slang $sources --top tcp_engine; synth_ecp5 -top tcp_engine -json $out/tcp_engine.json; stat"

# nextpnr exits non-zero when the clock fails, so keep its status for the end
echo "== tcp_engine: place and route"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 83 \
  --json "$out/tcp_engine.json" --report "$out/tcp_engine.report.json" > "$out/tcp_engine.nextpnr.log" 2>&1 || status=$?
end=$(date +%s)
echo "== tcp_engine: $((end - start)) s, nextpnr status $status"
grep -E "LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4" "$out/tcp_engine.yosys.log" | tail -7
grep -E "Max frequency|Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_RAMW):" "$out/tcp_engine.nextpnr.log" | tail -6
exit $status
