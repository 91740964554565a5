#!/bin/sh
# Model loopback tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TB_BUILD_DIR:-$root/build/tb}
case $build in /*) ;; *) build="$root/$build" ;; esac
build="$build/loopback"
mkdir -p "$build"
cd "$build" || exit 1

# build once per content of the sources
sources="tb/sim_lib/ecp5_prims.sv tb/top/delay_line.sv tb/top/tb_pkg.sv tb/top/frontend_model.sv
tb/top/rgmii_host.sv tb/top/sram_model.sv tb/top/lb_lane_decoder.sv tb/top/lb_board.sv
tb/top/lb_sram_ctrl.sv tb/top/tb_loopback.sv"
key=$(cd "$root" && cat $sources tb/top/loopback.sh | sha256sum | cut -c1-16)
if [ ! -x "obj-$key/Vtb_loopback" ]; then
  echo "loopback: building $key"
  (cd "$root" && realpath $sources) > files.f
  verilator --binary --timing -j 0 -O2 -Wno-fatal --top-module tb_loopback \
    -Mdir "obj-$key" -f files.f > "build-$key.log" 2>&1 || { echo "loopback: build failed, see $build/build-$key.log"; echo "0 passed, 1 failed"; exit 1; }
fi

echo "loopback: lane stimulus"
python3 "$root/tb/top/make_lanes.py" case 120 || exit 1

args="+outdir=case +run_us=1200 +lb_throttle=150:200 +cable_pull=r:100:5,l:300:3:1
+drop_seg=0:5,0:6 +link_dark=0:40:55 +bad_fcs=0:3 +ping=0:60 +host_reset=1:1000
+sram_flip=a:1021:7:2"

passed=0
failed=0

# normal run: every check passes
echo "loopback: normal run"
if timeout 600 "./obj-$key/Vtb_loopback" $args > run_normal.log 2>&1 && grep -q "^[0-9]* passed, 0 failed" run_normal.log; then
  grep -E "^(PASS|FAIL)" run_normal.log
  echo "PASS normal run"
  passed=$((passed + 1))
else
  grep -E "^(PASS|FAIL)|ERROR" run_normal.log | head -20
  echo "FAIL normal run, see $build/run_normal.log"
  failed=$((failed + 1))
fi

# planted faults: the named check must fail
for pair in tcp_sum:host ip_sum:host fcs:host window:host turnaround:sram undriven:sram lane_bit:lanes; do
  fault=${pair%%:*}
  check=${pair##*:}
  timeout 600 "./obj-$key/Vtb_loopback" $args +lb_inject=$fault > "run_$fault.log" 2>&1
  if grep -q "^FAIL $check" "run_$fault.log"; then
    echo "PASS planted $fault caught by the $check check"
    passed=$((passed + 1))
  else
    echo "FAIL planted $fault not caught by the $check check, see $build/run_$fault.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
