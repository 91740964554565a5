#!/usr/bin/env bash
# Lane unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane
mkdir -p "$build"
cd "$root"

passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

rtl="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/ebr_sdp.sv rtl/lane/decoder_8b10b.sv
     rtl/lane/crc32_byte.sv rtl/lane/lane_rx.sv rtl/lane/lane_fifo.sv
     rtl/lane/cable_monitor.sv rtl/lane/pulse_cross.sv rtl/lane/cable_core.sv
     rtl/lane/cable_rx.sv"

# Verilator 5.046 loses assignments made across a timing control inside
# nested loops when its life optimization is on, so it is turned off here.
sim_flags="--binary --timing -fno-life -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8"

# lint the RTL
echo "lint"
if verilator --lint-only -Wall --timing --timescale 1ns/1ps tb/lane/lint.vlt $rtl \
     tb/sim_lib/ecp5_prims.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv --top-module cable_rx > "$build/lint.log" 2>&1; then
  pass "verilator -Wall lint of cable_rx"
else
  cat "$build/lint.log"
  fail "verilator -Wall lint of cable_rx"
fi

# build the testbenches
echo "build decoder testbench"
verilator $sim_flags --Mdir "$build/decoder" -o tb_decoder tb/lane/tb_lane_pkg.sv \
  rtl/lane/decoder_8b10b.sv rtl/lane/crc32_byte.sv tb/lane/tb_decoder.sv \
  --top-module tb_decoder > "$build/decoder_build.log" 2>&1 \
  || { cat "$build/decoder_build.log"; fail "decoder testbench build"; }

echo "build cable testbench"
verilator $sim_flags --Mdir "$build/cable" -o tb_cable tb/lane/tb_lane_pkg.sv $rtl \
  tb/sim_lib/ecp5_prims.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv tb/lane/tb_cable.sv \
  --top-module tb_cable > "$build/cable_build.log" 2>&1 \
  || { cat "$build/cable_build.log"; fail "cable testbench build"; }

echo "build lock window testbench"
verilator $sim_flags --Mdir "$build/lock_window" -o tb_lock_window tb/lane/tb_lane_pkg.sv \
  rtl/common/reset_copy.sv rtl/lane/decoder_8b10b.sv rtl/lane/crc32_byte.sv rtl/lane/lane_rx.sv tb/lane/tb_lock_window.sv \
  --top-module tb_lock_window > "$build/lock_window_build.log" 2>&1 \
  || { cat "$build/lock_window_build.log"; fail "lock window testbench build"; }

# run one testbench and judge it by its summary line
run() {
  local name=$1 log=$2
  shift 2
  echo "run $name"
  if [ ! -x "$1" ]; then
    fail "$name (no binary)"
    return
  fi
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)|^\[|^  " "$log"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && [[ $summary == *" 0 failed" ]]; then
    pass "$name: $summary"
  else
    fail "$name: ${summary:-no summary, exit $status}"
  fi
}

run "decoder and CRC" "$build/decoder.log" "$build/decoder/tb_decoder"
run "cable at +100 ppm" "$build/cable_plus.log" "$build/cable/tb_cable" +ppm=100 +seed=1 +verilator+seed+1
run "cable at -100 ppm" "$build/cable_minus.log" "$build/cable/tb_cable" +ppm=-100 +seed=2 +verilator+seed+2
run "cable at 0 ppm" "$build/cable_zero.log" "$build/cable/tb_cable" +ppm=0 +seed=3 +verilator+seed+3
run "loss of lock over a sliding window" "$build/lock_window.log" "$build/lock_window/tb_lock_window"

# a planted bad fragment listed as required must make the scoreboard fail
echo "run planted fault"
if [ -x "$build/cable/tb_cable" ]; then
  timeout 600 "$build/cable/tb_cable" +ppm=50 +seed=4 +plant > "$build/cable_plant.log" 2>&1
  grep -E "FAIL|lane [0-9]: fragment" "$build/cable_plant.log" | head -8
  if grep -q "FAIL good fragments around bad ones arrive, bad ones never" "$build/cable_plant.log"; then
    pass "planted fault is caught by the scoreboard"
  else
    fail "planted fault is caught by the scoreboard"
  fi
else
  fail "planted fault (no binary)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
