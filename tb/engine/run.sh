#!/bin/bash
# TCP engine unit testbench
set -u
cd "$(dirname "$0")/../.."

build=build/tests/engine
mkdir -p "$build"

# Build
echo "building tcp_engine testbench"
if ! verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_engine -Mdir "$build/obj" \
    rtl/common/*.sv rtl/engine/*.sv tb/engine/tb_engine.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run
echo "running"
"$build/obj/Vtb_engine" "$@" 2>&1 | grep -v '^- ' | tee "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failed=${summary#*passed, }
failed=${failed% failed}
[ "$failed" -eq 0 ]
