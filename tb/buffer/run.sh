#!/bin/bash
# Buffer path unit tests

set -u
cd "$(dirname "$0")/../.."
out=build/buffer
mkdir -p "$out"

passed=0
failed=0

result() {
  if [ "$2" = ok ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# tally one simulation log, which must end with its own count line
sim_ok() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  [ -n "$line" ] || return 1
  [ "$(echo "$line" | awk '{print $3}')" = 0 ] && [ "$(echo "$line" | awk '{print $1}')" -gt 0 ]
}

sim_failed_some() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  [ -n "$line" ] && [ "$(echo "$line" | awk '{print $3}')" -gt 0 ]
}

common="rtl/common/readout_pkg.sv rtl/common/reset_copy.sv rtl/common/skid_buffer.sv"
prims="tb/sim_lib/ecp5_prims.sv"
ebr="rtl/common/ebr_sdp.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv"
ctrl="rtl/buffer/sram_io.sv rtl/buffer/sram_ctrl.sv"
router="rtl/buffer/frag_router.sv"

echo "lint: sram_ctrl"
if verilator --lint-only -Wall --timescale 1ns/1ps tb/buffer/lint.vlt $common $prims $ctrl \
     --top-module sram_ctrl > $out/lint_sram_ctrl.log 2>&1; then
  result "lint sram_ctrl" ok
else
  cat $out/lint_sram_ctrl.log
  result "lint sram_ctrl" bad
fi

echo "lint: frag_router"
if verilator --lint-only -Wall --timescale 1ns/1ps tb/buffer/lint.vlt $common $ebr $router \
     --top-module frag_router > $out/lint_frag_router.log 2>&1; then
  result "lint frag_router" ok
else
  cat $out/lint_frag_router.log
  result "lint frag_router" bad
fi

for tb in tb_sram_ctrl tb_frag_router; do
  echo "build: $tb"
  if ! iverilog -g2012 -o $out/$tb.vvp $common $prims $ebr $ctrl $router \
         tb/buffer/sram_model.sv tb/buffer/$tb.sv > $out/$tb.build.log 2>&1; then
    grep -v "sorry: constant selects\|Static variable initialization" $out/$tb.build.log
    result "$tb build" bad
    continue
  fi

  echo "run: $tb"
  vvp -n $out/$tb.vvp | tee $out/$tb.log | grep -v '^PASS'
  if sim_ok $out/$tb.log; then result "$tb" ok; else result "$tb" bad; continue; fi

  # The same bench must fail when a stored bit is flipped behind its back.
  # Skip this when the bench already fails, since it shows nothing then.
  echo "run: $tb with an injected SRAM fault, which must fail"
  vvp -n $out/$tb.vvp +inject > $out/$tb.inject.log
  grep '^FAIL\|passed,' $out/$tb.inject.log
  if sim_failed_some $out/$tb.inject.log; then result "$tb catches the fault" ok; else result "$tb catches the fault" bad; fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
