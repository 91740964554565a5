#!/bin/sh
# Out-of-context run of the register gateway and one port's settings at 167 MHz
set -e
seed=${SEED:-1}
cd "$(dirname "$0")/../.."
out=build/gateway/ooc
mkdir -p "$out"
export TMPDIR=/tmp

cells="/usr/local/share/yosys/ecp5/cells_bb.v tb/sim_lib/dp16kd.sv"
common="rtl/common/readout_pkg.sv rtl/common/reset_copy.sv rtl/common/skid_buffer.sv rtl/common/ebr_sdp.sv"
failed=

for unit in reg_gateway port_settings; do
  echo "== $unit: synthesis"
  start=$(date +%s)
  yosys -q -l "$out/$unit.yosys.log" -p "read_slang $cells $common rtl/gateway/$unit.sv --top $unit --blackboxed-module DP16KD; synth_ecp5 -noiopad -top $unit -json $out/$unit.json; stat"

  echo "== $unit: place and route"
  # nextpnr exits with an error when a clock misses its frequency
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" --freq 167 \
    --json "$out/$unit.json" --report "$out/$unit.report.json" > "$out/$unit.nextpnr.log" 2>&1; then
    failed="$failed $unit"
  fi
  end=$(date +%s)
  echo "== $unit: $((end - start)) s"
  grep -E "Total (LUT4s|DFFs)|DP16KD:|TRELLIS_RAMW:" "$out/$unit.nextpnr.log" || true
  sed -n '/Routing complete/,$p' "$out/$unit.nextpnr.log" | grep -E "ERROR|Max frequency" || true
done

if [ -n "$failed" ]; then
  echo "== failed:$failed"
  exit 1
fi
echo "== every unit meets 167 MHz"
