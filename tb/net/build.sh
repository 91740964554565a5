#!/bin/sh
# Build one unit testbench: build.sh NAME TOP FILES...
set -e
name=$1
top=$2
shift 2
cd "$(dirname "$0")/../.."
verilator --binary --timing -O1 -Itb/net -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module "$top" -Mdir "build/net/sim/$name" \
  rtl/common/ebr_sdp.sv tb/sim_lib/dp16kd.sv tb/sim_lib/pdpw16kd.sv "$@" > "build/net/sim/$name.build.log" 2>&1
