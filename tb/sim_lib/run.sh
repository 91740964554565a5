#!/bin/sh
# Cell model checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${SIM_LIB_BUILD_DIR:-$root/build/sim_lib}
case $build in /*) ;; *) build="$root/$build" ;; esac
mkdir -p "$build"
passed=0
failed=0

step() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# judge a log by its PASS and FAIL lines
judge() {
  grep -E "^(PASS|FAIL)" "$1"
  grep -q "^0 failed" "$1" && ! grep -q "^FAIL" "$1"
}

# PLL at three reference offsets, in Verilator and Icarus
echo "sim_lib: building the PLL check"
verilator --binary --timing -Wno-fatal -Wno-lint --top-module tb_pll -Mdir "$build/pll" \
  tb/sim_lib/ecp5_prims.sv tb/sim_lib/tb_pll.sv > "$build/pll_build.log" 2>&1
step $? "Verilator build of tb_pll"
iverilog -g2012 -o "$build/tb_pll.vvp" tb/sim_lib/ecp5_prims.sv tb/sim_lib/tb_pll.sv > "$build/pll_iverilog.log" 2>&1
step $? "Icarus build of tb_pll"

for ppm in 30 -100 0; do
  echo "sim_lib: PLL at $ppm ppm"
  "$build/pll/Vtb_pll" +ppm=$ppm > "$build/pll_verilator_$ppm.log" 2>&1
  judge "$build/pll_verilator_$ppm.log"
  step $? "Verilator PLL at $ppm ppm"
  vvp -n "$build/tb_pll.vvp" +ppm=$ppm > "$build/pll_icarus_$ppm.log" 2>&1
  judge "$build/pll_icarus_$ppm.log"
  step $? "Icarus PLL at $ppm ppm"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
