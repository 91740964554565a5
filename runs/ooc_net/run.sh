#!/bin/sh
# Out-of-context runs of the port units at 167 MHz
set -e
cd "$(dirname "$0")/../.."
out=build/net/ooc
mkdir -p "$out"
export TMPDIR=/tmp

cells="/usr/local/share/yosys/ecp5/cells_bb.v tb/sim_lib/dp16kd.sv"
common="rtl/common/readout_pkg.sv rtl/net/net_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/skid_buffer.sv rtl/common/pipe_reg.sv rtl/common/ebr_sdp.sv rtl/net/net_fifo.sv rtl/net/event_sync.sv"

for unit in ${UNITS:-seg_stager rgmii_mac rx_parser}; do
  # The MAC keeps its pads, because nextpnr packs ODDRX1F and IDDRX1F only
  # next to a constrained pin. Its RGMII pins are placed in bank 7.
  context=--out-of-context
  pads=-noiopad
  if [ "$unit" = rgmii_mac ]; then
    context="--lpf runs/ooc_net/rgmii_mac.lpf"
    pads=
  fi

  echo "== $unit: synthesis"
  start=$(date +%s)
  yosys -q -l "$out/$unit.yosys.log" -p "read_slang $cells $common rtl/net/$unit.sv --top $unit --blackboxed-module DP16KD; synth_ecp5 $pads -top $unit -json $out/$unit.json; stat"

  echo "== $unit: place and route"
  # nextpnr exits with an error when a clock misses its frequency
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 $context --placer static --freq 167 \
    --json "$out/$unit.json" --report "$out/$unit.report.json" > "$out/$unit.nextpnr.log" 2>&1; then
    failed="$failed $unit"
  fi
  end=$(date +%s)
  echo "== $unit: $((end - start)) s"
  grep -E "Total (LUT4s|DFFs)|DP16KD:|TRELLIS_RAMW:" "$out/$unit.nextpnr.log" || true
  sed -n '/Routing complete/,$p' "$out/$unit.nextpnr.log" | grep -E "ERROR|Max frequency" || true
done

# report every unit that missed 167 MHz or did not route
if [ -n "${failed:-}" ]; then
  echo "== failed:$failed"
  exit 1
fi
echo "== every unit meets 167 MHz"
