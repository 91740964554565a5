#!/usr/bin/env bash
# Register gateway unit tests
set -u
cd "$(dirname "$0")/../.."

build=build/gateway
mkdir -p "$build"
sources="rtl/common/readout_pkg.sv rtl/common/reset_copy.sv rtl/common/skid_buffer.sv rtl/common/ebr_sdp.sv
  tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv rtl/gateway/port_settings.sv rtl/gateway/reg_gateway.sv
  tb/gateway/tb_gateway.sv"
passed=0
failed=0

# build and run one configuration, judged by its summary line
run() {
  local name=$1
  shift
  echo "build gateway testbench, $name"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module tb_gateway -Mdir "$build/$name" "$@" $sources > "$build/$name.build.log" 2>&1; then
    grep -E "%Error|error:" "$build/$name.build.log" | head -20
    echo "FAIL $name: build"
    failed=$((failed + 1))
    return
  fi

  echo "run gateway testbench, $name"
  timeout 300 "$build/$name/Vtb_gateway" > "$build/$name.run.log" 2>&1
  local status=$?
  grep -v '^- ' "$build/$name.run.log"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.run.log" | tail -1)
  if [ "$status" -eq 0 ] && [ -n "$summary" ] && [[ $summary == *" 0 failed" ]]; then
    echo "PASS $name: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $name: ${summary:-no summary, exit $status}"
    failed=$((failed + 1))
  fi
}

# settings bus and stream table wired straight, then through register stages
run direct
run staged -GSET_STAGES=3 -GST_STAGES=2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
