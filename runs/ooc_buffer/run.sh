#!/usr/bin/env bash
# Buffer path timing runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/buffer/ooc
mkdir -p "$out"
cd "$out"
export TMPDIR=/tmp

cells="/usr/local/share/yosys/ecp5/cells_bb.v $root/tb/sim_lib/dp16kd.sv"
blackboxes="--blackboxed-module DP16KD"
pkg="$root/rtl/common/readout_pkg.sv $root/rtl/common/ebr_sdp.sv $root/rtl/common/reset_copy.sv $root/rtl/common/skid_buffer.sv"
status=0

# report the figures of one run and fail it unless the clock passes
summary() {
  grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|CCU2C|MULT18" "$1.stat.txt" || true
  grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO|IOLOGIC):" "$1.pnr.log" | tail -6 || true
  if ! grep -E "Max frequency for clock" "$1.pnr.log" | tail -1 | grep -q PASS; then
    grep -E "Max frequency for clock|ERROR" "$1.pnr.log" | tail -2
    echo "$1: timing not met"
    status=1
  else
    grep -E "Max frequency for clock" "$1.pnr.log" | tail -1
    echo "$1: timing met"
  fi
  # name the ends of the worst path
  awk '/Critical path report for clock/ {on = 1; n = 0} on && /Source|Sink/ {line[++n] = $0} on && /ns logic/ {on = 0}
       END {if (n) {print line[1]; print line[n]}}' "$1.pnr.log"
}

# router out of context at 167 MHz
if [[ " ${UNITS:-frag_router sram_ctrl} " == *" frag_router "* ]]; then
  echo "yosys frag_router"
  yosys -q -l frag_router.synth.log -p "read_slang $cells $pkg $root/rtl/buffer/frag_router.sv --top frag_router $blackboxes; synth_ecp5 -top frag_router -json frag_router.json; tee -q -o frag_router.stat.txt stat"
  echo "nextpnr frag_router"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 \
    --json frag_router.json --report frag_router.report.json > frag_router.pnr.log 2>&1 || true
  summary frag_router
fi

# Controller with its pins placed as on the board, because nextpnr packs
# ODDRX1F and IDDRX1F only next to a constrained pin.
if [[ " ${UNITS:-frag_router sram_ctrl} " == *" sram_ctrl "* ]]; then
  echo "yosys sram_ctrl"
  yosys -q -l sram_ctrl.synth.log -p "read_slang $cells $pkg $root/rtl/buffer/sram_io.sv $root/rtl/buffer/sram_ctrl.sv $root/runs/ooc_buffer/sram_ctrl_timing.sv --top sram_ctrl_timing $blackboxes; synth_ecp5 -top sram_ctrl_timing -json sram_ctrl.json; tee -q -o sram_ctrl.stat.txt stat"
  # take the SRAM pins from the board constraints, the rest from the wrapper
  grep -E '"sram_[ab]_' "$root/constraints/pins.lpf" > sram_ctrl.lpf
  [ "$(grep -c '^LOCATE COMP "sram_' sram_ctrl.lpf)" = 124 ] || { echo "sram_ctrl.lpf: expected 124 SRAM pins"; exit 1; }
  cat "$root/runs/ooc_buffer/sram_ctrl.lpf" >> sram_ctrl.lpf
  echo "nextpnr sram_ctrl"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --lpf sram_ctrl.lpf \
    --json sram_ctrl.json --report sram_ctrl.report.json > sram_ctrl.pnr.log 2>&1 || true
  summary sram_ctrl
fi

exit $status
