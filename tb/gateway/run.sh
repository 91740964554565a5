#!/usr/bin/env bash
# Register gateway unit tests
set -u
cd "$(dirname "$0")/../.."

build=build/gateway
mkdir -p "$build"

# build the testbench
echo "build gateway testbench"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module tb_gateway -Mdir "$build/obj" \
    rtl/common/readout_pkg.sv rtl/common/ebr_sdp.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv \
    rtl/gateway/port_settings.sv rtl/gateway/reg_gateway.sv tb/gateway/tb_gateway.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "0 passed, 1 failed"
  exit 1
fi

# run it and judge by its summary line
echo "run gateway testbench"
timeout 300 "$build/obj/Vtb_gateway" > "$build/run.log" 2>&1
status=$?
grep -v '^- ' "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "gateway testbench ended without a summary, exit $status"
  echo "0 passed, 1 failed"
  exit 1
fi
failed=${summary#*passed, }
failed=${failed% failed}
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
