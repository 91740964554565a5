#!/bin/bash
# Model check run
set -u

name=$1
model=$2
shift 2

here=$(cd "$(dirname "$0")" && pwd)
build=${FORMAL_BUILD:-$here/../build/formal}
timeout=${FORMAL_TIMEOUT:-300}
threads=15
expect_fail=0
strip_covers=0
strip_liveness=0
trace=""
constants=()

while [ $# -gt 0 ]; do
  case $1 in
    --no-cover) strip_covers=1 ;;
    --no-liveness) strip_liveness=1 ;;
    --expect-fail) expect_fail=1 ;;
    --threads) threads=$2; shift ;;
    --trace) trace=$2; shift ;;
    *=*) constants+=("$1") ;;
    *) echo "$name: unknown argument $1"; exit 2 ;;
  esac
  shift
done

mkdir -p "$build"
source_file=$build/$name.m
log=$build/$name.log

# Set the constants of this run
cp "$here/$model" "$source_file"
for setting in "${constants[@]}"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $key *: -?[0-9]+;" "$source_file"; then
    echo "$name: constant $key not found in $model"
    exit 2
  fi
  sed -i -E "s/^(  $key *: )-?[0-9]+;/\1$value;/" "$source_file"
done
if [ $strip_covers = 1 ]; then
  sed -i '/^ *cover "/d' "$source_file"
fi
if [ $strip_liveness = 1 ]; then
  sed -i '/^liveness "/d' "$source_file"
fi

# Generate and compile the verifier
deadlock=stuttering
grep -q '^rule "stream complete"' "$source_file" && deadlock=stuck
echo "$name: generating verifier (${constants[*]:-default constants}, $threads threads)"
rumur --threads "$threads" --deadlock-detection $deadlock \
  --output "$build/$name.c" "$source_file" || { echo "$name: FAIL rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "$name: FAIL cc"; exit 1; }

# Run it under the time limit
echo "$name: checking, limit ${timeout} s"
start=$(date +%s%N)
timeout "$timeout" "$build/$name" > "$log" 2>&1
status=$?
elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
printf '%s: exit %d after %d.%03d s, %s\n' "$name" $status $((elapsed / 1000)) \
  $((elapsed % 1000)) "${states:-no state count}"

if [ $status = 124 ]; then
  echo "$name: FAIL time-out after ${timeout} s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL no summary in $log"
  exit 1
fi

error=$(grep -A2 'error trace for the error' "$log" | sed -n 3p)
[ -z "$error" ] && error=$(grep -E 'liveness property .* violated' "$log" | head -1)
error=$(echo "$error" | sed 's/^[[:space:]]*//')
unhit=$(grep -E 'cover ".*" not hit' "$log")

if [ $expect_fail = 1 ]; then
  if [ $status = 0 ] || [ -z "$error" ]; then
    echo "$name: FAIL the mutation was not caught"
    exit 1
  fi
  echo "$name: caught: $error"
  if [ -n "$trace" ]; then
    mkdir -p "$(dirname "$trace")"
    python3 "$here/trace.py" "$log" "$name" > "$trace" \
      || { echo "$name: FAIL trace conversion"; exit 1; }
    echo "$name: trace written to $trace ($(grep -cv '^#' "$trace") events)"
  fi
  echo "$name: PASS"
  exit 0
fi

if [ $status != 0 ] || ! grep -q 'No error found' "$log"; then
  [ -n "$error" ] && echo "$name: $error"
  [ -n "$unhit" ] && echo "$unhit"
  echo "$name: FAIL, see $log"
  exit 1
fi
echo "$name: PASS"
