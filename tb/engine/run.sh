#!/bin/bash
# TCP engine unit testbench
set -u
cd "$(dirname "$0")/../.."

build=build/tests/engine
mkdir -p "$build"

mode=tests
if [ "${1:-}" = "--faults" ]; then
  mode=faults
  shift
fi

# Build
echo "building tcp_engine testbench"
if ! verilator --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_engine -Mdir "$build/obj" \
    rtl/common/*.sv rtl/engine/*.sv tb/engine/tb_engine.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Corrupt one engine output at a time and expect the named test to catch it
if [ "$mode" = faults ]; then
  detected=0
  missed=0
  for fault in rst_seq:enable_mask_close_and_reopen probe_len:persist_probe una:send_and_ack; do
    name=${fault%%:*}
    test=${fault#*:}
    echo "fault $name, test $test"
    "$build/obj/Vtb_engine" +corrupt="$name" +only="$test" "$@" 2>&1 | grep -v '^- ' > "$build/fault_$name.log"
    grep -m 2 '^ERROR' "$build/fault_$name.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/fault_$name.log" | tail -1)
    failed=${summary#*passed, }
    failed=${failed% failed}
    if [ -n "$summary" ] && [ "$failed" -gt 0 ] && grep -q "test $test FAILED" "$build/fault_$name.log"; then
      echo "fault $name detected"
      detected=$((detected + 1))
    else
      echo "fault $name NOT detected"
      missed=$((missed + 1))
    fi
  done
  echo "$detected passed, $missed failed"
  [ "$missed" -eq 0 ]
  exit
fi

# Run, with every counterexample trace of the models
traces=$(ls tests/cases/formal/*.trace 2>/dev/null | paste -sd, -)
if [ -z "$traces" ]; then
  echo "no traces in tests/cases/formal"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "running, traces: $traces"
"$build/obj/Vtb_engine" +traces="$traces" "$@" 2>&1 | grep -v '^- ' | tee "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failed=${summary#*passed, }
failed=${failed% failed}
[ "$failed" -eq 0 ]
