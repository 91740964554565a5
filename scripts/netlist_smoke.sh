#!/bin/sh
# Netlist smoke test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
case_file=${1:-tests/cases/netlist_short.json}
build=${NETLIST_BUILD_DIR:-$root/build/netlist}
case $build in /*) ;; *) build="$root/$build" ;; esac
clear_words=${CLEAR_WORDS:-4096}
cells=${ECP5_CELLS:-/usr/local/share/yosys/ecp5}
export TMPDIR=/tmp
mkdir -p "$build"

for file in rtl/files.f "$cells/cells_bb.v" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
  if [ ! -f "$file" ]; then
    echo "netlist: missing $file"
    echo "FAIL netlist smoke"
    exit 1
  fi
done
rtl=$(grep -v '^[[:space:]]*$' rtl/files.f | grep -v '^#' | tr '\n' ' ')

# Synthesize with the command of the synth target and write the netlist
# as Verilog. The SRAM clear is shortened as in the RTL runs, and the
# netlist's top is renamed, so that tb/netlist/readout_top.sv can take
# the RTL's name and parameter. The pads are left out (-noiopad), and
# the SRAM data pads, which synthesis maps from BB to TRELLIS_IO, are
# written as netlist_pad cells (tb/netlist/yosys_cells.v), because
# Verilator rejects the yosys model of TRELLIS_IO ("tristate in top-level
# IO").
key=$( (cat scripts/netlist_smoke.sh rtl/files.f $rtl tb/sim_lib/dp16kd.sv "$cells/cells_bb.v"; echo "$clear_words"; yosys -V) | sha256sum | cut -c1-16)
netlist="$build/synth-$key/readout_netlist.v"
if [ -f "$netlist" ]; then
  echo "netlist: synthesis $key cached"
else
  echo "netlist: synthesizing $key, log in $build/synth-$key.tmp/yosys.log"
  rm -rf "$build/synth-$key.tmp"
  mkdir -p "$build/synth-$key.tmp"
  start=$(date +%s)
  yosys -l "$build/synth-$key.tmp/yosys.log" -p "read_slang $cells/cells_bb.v tb/sim_lib/dp16kd.sv $rtl \
    --top readout_top --blackboxed-module DP16KD -G CLEAR_WORDS=$clear_words; \
    synth_ecp5 -noiopad -top readout_top -json $build/synth-$key.tmp/readout.json; stat -width; \
    delete t:\$scopeinfo; chtype -map TRELLIS_IO netlist_pad t:TRELLIS_IO; setparam -unset DIR t:netlist_pad; \
    rename readout_top readout_netlist; \
    write_verilog -noattr $build/synth-$key.tmp/readout_netlist.v" > /dev/null
  status=$?
  echo "netlist: synthesis took $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || [ ! -s "$build/synth-$key.tmp/readout_netlist.v" ]; then
    tail -20 "$build/synth-$key.tmp/yosys.log"
    echo "FAIL netlist synthesis"
    exit 1
  fi
  rm -rf "$build/synth-$key"
  mv "$build/synth-$key.tmp" "$build/synth-$key"
fi

# run the case on the netlist
NETLIST="$netlist" TB_BUILD_DIR="$build/tb" CLEAR_WORDS=$clear_words TB_TIMEOUT=${TB_TIMEOUT:-14400} \
  sh tb/top/run.sh "$case_file"
