#!/bin/sh
# Top-level test of one case
set -u

if [ $# -ne 1 ]; then
  echo "usage: tb/top/run.sh CASE" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
case_file=$1
[ -f "$case_file" ] || case_file="tests/cases/$1.json"
name=$(basename "$case_file" .json)
build=${TB_BUILD_DIR:-$root/build/tb}
case $build in /*) ;; *) build="$root/$build" ;; esac
outdir="$build/run/$name"
clear_words=${CLEAR_WORDS:-4096}
limit=${TB_TIMEOUT:-3600}
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

step() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# stimulus and expected streams
echo "run: model case $case_file"
rm -rf "$outdir"
mkdir -p "$outdir"
python3 -m model.case "$case_file" "$outdir" > "$outdir/model_case.log" 2>&1
status=$?
step $status "model case"
if [ $status -ne 0 ] || [ ! -f "$outdir/tb_args.txt" ]; then
  tail -5 "$outdir/model_case.log"
  [ $status -eq 0 ] && step 1 "tb_args.txt written"
  finish
fi

# sources: the RTL list, the cell models and the testbench
if [ ! -f rtl/files.f ]; then
  step 1 "rtl/files.f present"
  finish
fi
# NETLIST takes a synthesized netlist with the ECP5 cell models of yosys
# in place of the RTL
sources=$(grep -v '^[[:space:]]*$' rtl/files.f | grep -v '^#')
flags="--binary --timing -j 0 -O2 -Wno-fatal --top-module tb_top -GCLEAR_WORDS=$clear_words"
netlist=${NETLIST:-}
if [ -n "$netlist" ]; then
  cells=${ECP5_CELLS:-/usr/local/share/yosys/ecp5}
  sources="$netlist tb/netlist/readout_top.sv tb/netlist/yosys_cells.v $cells/common_sim.vh $cells/ccu2c_sim.vh"
  # Split the evaluation into small functions and compile them lightly,
  # because the compiler takes hours over the netlist's large functions.
  flags="$flags -I$cells -DNETLIST_CLEAR_WORDS=$clear_words -Wno-lint -Wno-style -Wno-SPECIFYIGN
    --output-split-cfuncs 5000 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0"
  echo "run: netlist $netlist"
fi
sources="$sources tb/sim_lib/ecp5_prims.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv tb/top/delay_line.sv tb/top/tb_pkg.sv
tb/top/frontend_model.sv tb/top/rgmii_host.sv tb/top/sram_model.sv tb/top/tb_top.sv"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "run: missing source $file"
    step 1 "sources present"
    finish
  fi
done

# COVERAGE=1 adds line coverage, written to coverage.dat in the run folder
coverage=${COVERAGE:-0}
plusargs=""
if [ "$coverage" = 1 ]; then
  sources="tb/top/coverage.vlt $sources"
  flags="$flags --coverage-line"
  plusargs="+verilator+coverage+file+$outdir/coverage.dat"
fi

# build, cached on the content of every input
key=$( (cat $sources rtl/files.f; echo "$flags"; verilator --version) | sha256sum | cut -c1-16)
objdir="$build/obj-$key"
# Runs that need the same build take turns, so that one never removes the
# folder that another is building.
mkdir -p "$build"
exec 9> "$objdir.lock"
flock 9
if [ -x "$objdir/Vtb_top" ]; then
  echo "run: build $key cached"
  step 0 "build"
else
  echo "run: building $key"
  start=$(date +%s)
  rm -rf "$objdir.tmp"
  mkdir -p "$objdir.tmp"
  realpath $sources > "$objdir.tmp/files.f"
  # shellcheck disable=SC2086
  verilator $flags -Mdir "$objdir.tmp" -f "$objdir.tmp/files.f" > "$objdir.tmp/build.log" 2>&1
  status=$?
  echo "run: build took $(( $(date +%s) - start )) s"
  if [ $status -eq 0 ] && [ -x "$objdir.tmp/Vtb_top" ]; then
    rm -rf "$objdir"
    mv "$objdir.tmp" "$objdir"
    step 0 "build"
  else
    grep -E "%Error" "$objdir.tmp/build.log" | head -20
    step 1 "build (log in $objdir.tmp/build.log)"
    finish
  fi
fi
flock -u 9

# simulate, after removing the streams of any earlier run
rm -f "$outdir"/recv*.bin "$outdir/coverage.dat"
echo "run: simulating, log in $outdir/sim.log"
args=$(grep -v '^[[:space:]]*$' "$outdir/tb_args.txt" | tr '\n' ' ')
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$limit" "$objdir/Vtb_top" +outdir="$outdir" $plusargs $args > "$outdir/sim.log" 2>&1
status=$?
echo "run: simulation took $(( $(date +%s) - start )) s"
grep -E "^(PASS|FAIL)|ERROR|tb_top:|host [0-9]: [0-9]+ (frames|gateway datagrams)" "$outdir/sim.log" | head -60
if [ $status -eq 124 ]; then
  step 1 "simulation finished within $limit s"
elif [ $status -ne 0 ]; then
  step 1 "simulation exit status $status"
elif grep -q "^[0-9]* passed, 0 failed" "$outdir/sim.log"; then
  step 0 "simulation checks"
else
  step 1 "simulation checks"
fi

if [ "$coverage" = 1 ]; then
  [ -s "$outdir/coverage.dat" ]
  step $? "coverage written to $outdir/coverage.dat"
fi

# compare the received streams with the model
echo "run: model check"
python3 -m model.check "$case_file" "$outdir" > "$outdir/model_check.log" 2>&1
status=$?
tail -20 "$outdir/model_check.log"
step $status "model check"
finish
