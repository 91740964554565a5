#!/bin/sh
# Network unit testbenches
cd "$(dirname "$0")/../.."
mkdir -p build/net/sim

passed=0
failed=0

common="rtl/common/readout_pkg.sv rtl/net/net_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/skid_buffer.sv rtl/common/pipe_reg.sv rtl/net/net_fifo.sv rtl/net/event_sync.sv"
ram="rtl/common/ebr_sdp.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv"

# Lint every unit
for unit in seg_stager rgmii_mac rx_parser outage_supervisor; do
  echo "lint $unit"
  if verilator --lint-only -Wall -Wno-TIMESCALEMOD tb/net/lint.vlt $common $ram tb/sim_lib/ecp5_prims.sv \
       rtl/net/$unit.sv --top-module $unit > build/net/sim/lint_$unit.log 2>&1; then
    passed=$((passed + 1))
  else
    echo "FAIL: lint $unit"
    cat build/net/sim/lint_$unit.log
    failed=$((failed + 1))
  fi
done

# Run one testbench and add up its result line
run_bench() {
  name=$1
  shift
  echo "run $name $*"
  build/net/sim/$name/Vtb_$name "$@" > build/net/sim/$name$suffix.log 2>&1
  if [ "$suffix" != _fault ]; then
    grep -E "^(FAIL|[a-z]+:)" build/net/sim/$name$suffix.log
  else
    grep -E "^FAIL" build/net/sim/$name$suffix.log | head -2 | sed 's/^FAIL/  expected failure/'
  fi
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" build/net/sim/$name$suffix.log | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL: $name printed no result"
    bench_passed=0
    bench_failed=1
  else
    bench_passed=${result%% passed*}
    bench_failed=${result#*, }
    bench_failed=${bench_failed%% failed}
  fi
}

build() {
  name=$1
  top=$2
  shift 2
  echo "build $name"
  if ! tb/net/build.sh "$name" "$top" "$@"; then
    echo "FAIL: build $name"
    tail -20 "build/net/sim/$name.build.log"
    return 1
  fi
}

# Each bench must pass as it stands
for bench in seg_stager rgmii_mac rx_parser outage_supervisor stale_resume; do
  case $bench in
    seg_stager)        sources="$common rtl/net/seg_stager.sv tb/net/tb_net_pkg.sv tb/net/tb_seg_stager.sv" ;;
    stale_resume)      sources="$common rtl/net/seg_stager.sv tb/net/tb_net_pkg.sv tb/net/tb_stale_resume.sv" ;;
    rgmii_mac)         sources="$common tb/sim_lib/ecp5_prims.sv rtl/net/rgmii_mac.sv tb/net/tb_net_pkg.sv tb/net/tb_rgmii_mac.sv" ;;
    rx_parser)         sources="$common rtl/net/rx_parser.sv tb/net/tb_net_pkg.sv tb/net/tb_rx_parser.sv" ;;
    outage_supervisor) sources="rtl/common/readout_pkg.sv rtl/net/outage_supervisor.sv tb/net/tb_outage_supervisor.sv" ;;
  esac
  if build $bench tb_$bench $sources; then
    suffix=
    run_bench $bench
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))

    # again with random initial values and another seed
    suffix=_random
    run_bench $bench +verilator+rand+reset+2 +verilator+seed+5
    passed=$((passed + bench_passed))
    failed=$((failed + bench_failed))
  else
    failed=$((failed + 1))
  fi
done

# A planted fault must make each of these benches fail
for bench in seg_stager rgmii_mac stale_resume; do
  suffix=_fault
  run_bench $bench +fault
  if [ "$bench_failed" -gt 0 ]; then
    echo "fault in $bench caught ($bench_failed checks failed)"
    passed=$((passed + 1))
  else
    echo "FAIL: fault in $bench not caught"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
