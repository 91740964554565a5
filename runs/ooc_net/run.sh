#!/bin/sh
# Out-of-context runs of the port units at 167 MHz
set -e
cd "$(dirname "$0")/../.."
out=build/net/ooc
mkdir -p "$out"
export TMPDIR=/tmp

common="rtl/common/readout_pkg.sv rtl/net/net_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/net/net_fifo.sv rtl/net/event_sync.sv"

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
  yosys -q -l "$out/$unit.yosys.log" -p "read_verilog -lib /usr/local/share/yosys/ecp5/cells_bb.v; read_slang $common rtl/net/$unit.sv --top $unit; synth_ecp5 $pads -top $unit -json $out/$unit.json; stat"

  echo "== $unit: place and route"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 $context --placer static --freq 167 \
    --json "$out/$unit.json" --report "$out/$unit.report.json" > "$out/$unit.nextpnr.log" 2>&1 || true
  end=$(date +%s)
  echo "== $unit: $((end - start)) s"
  grep -E "ERROR|Max frequency|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW|TRELLIS_IO|IOLOGIC)" "$out/$unit.nextpnr.log" | tail -12
done
