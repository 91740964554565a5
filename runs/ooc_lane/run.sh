#!/usr/bin/env bash
# Lane out-of-context timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/lane/ooc
mkdir -p "$out"
cd "$out"
export TMPDIR=/tmp

rtl=$(echo $root/rtl/common/{sync_bit,reset_sync,reset_copy,ebr_sdp}.sv \
  $root/rtl/lane/{decoder_8b10b,crc32_byte,lane_rx,lane_fifo,cable_monitor,pulse_cross,cable_core}.sv)

# synthesize one cable without its clock and capture cells
echo "yosys cable_core"
yosys -q -l synth.log -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v $root/tb/sim_lib/dp16kd.sv $rtl --top cable_core --blackboxed-module DP16KD; synth_ecp5 -top cable_core -json cable_core.json; tee -o stat.txt stat"

# place and route, dclk at 133 MHz and clk125 at 167 MHz
seed=${SEED:-1}
echo "nextpnr cable_core, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" \
  --json cable_core.json --pre-pack "$root/runs/ooc_lane/clocks.py" \
  --report report.json > pnr.log 2>&1 || status=$?

echo "results"
grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|CCU2C|MULT18" stat.txt
grep -E "Total LUT4s|Total DFFs|DP16KD:" pnr.log | tail -3
grep -E "Max frequency for clock" pnr.log | tail -2

# fail unless both clocks are reported and pass
if [ "$(grep -E "Max frequency for clock" pnr.log | tail -2 | grep -c PASS)" -ne 2 ]; then
  echo "timing not met (nextpnr exit $status)"
  exit 1
fi
echo "timing met"
