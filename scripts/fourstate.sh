#!/bin/sh
# Four-state power-up run in Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${FOURSTATE_BUILD_DIR:-$root/build/fourstate}
case $build in /*) ;; *) build="$root/$build" ;; esac
run_us=${RUN_US:-200}
clear_words=${CLEAR_WORDS:-4096}
cells=${ECP5_CELLS:-/usr/local/share/yosys/ecp5}
export TMPDIR=/tmp
mkdir -p "$build"

fail() {
  echo "FAIL $1"
  exit 1
}

for file in rtl/files.f "$cells/cells_bb.v" tb/fourstate/tb_fourstate.sv; do
  [ -f "$file" ] || fail "missing $file"
done
rtl=$(grep -v '^[[:space:]]*$' rtl/files.f | grep -v '^#' | tr '\n' ' ')

# Elaborate the RTL into plain Verilog, because Icarus does not parse all
# of its SystemVerilog. Only processes are lowered. An if on an unknown
# condition becomes a multiplexer that merges both sides, so this model
# shows at least every X that the RTL shows.
echo "fourstate: elaborating the RTL, log in $build/elaborate.log"
yosys -q -l "$build/elaborate.log" -p "read_slang $cells/cells_bb.v tb/sim_lib/dp16kd.sv $rtl \
  --top readout_top --blackboxed-module DP16KD -G CLEAR_WORDS=$clear_words; \
  hierarchy -top readout_top; proc; bwmuxmap; opt_clean; delete t:\$scopeinfo; \
  write_verilog -noattr $build/readout_elab.v" > /dev/null 2>&1 \
  || { tail -20 "$build/elaborate.log"; fail "elaboration"; }

# compile with the cell models
echo "fourstate: compiling with Icarus"
iverilog -g2012 -o "$build/tb_fourstate.vvp" -s tb_fourstate -P tb_fourstate.CLEAR_WORDS=$clear_words \
  "$build/readout_elab.v" tb/sim_lib/ecp5_prims.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv \
  tb/fourstate/tb_fourstate.sv > "$build/compile.log" 2>&1 \
  || { head -20 "$build/compile.log"; fail "Icarus compile"; }

# run from power-up with every register unknown
echo "fourstate: running $run_us us, log in $build/sim.log"
start=$(date +%s)
vvp -n "$build/tb_fourstate.vvp" +run_us="$run_us" > "$build/sim.log" 2>&1
status=$?
echo "fourstate: simulation took $(( $(date +%s) - start )) s"
grep -E "^(PASS|FAIL)|ERROR|reset ended" "$build/sim.log"
[ $status -eq 0 ] || fail "simulation exit status $status"
if grep -q "^0 failed" "$build/sim.log" && ! grep -q "^FAIL" "$build/sim.log"; then
  echo "PASS four-state run"
else
  fail "four-state run"
fi
