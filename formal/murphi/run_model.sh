#!/bin/sh
# =============================================================================
# run_model.sh : generate, compile and run one rumur verifier
# =============================================================================
# usage: run_model.sh MODEL NAME SWITCH EXPECT
#   SWITCH  "CONSTANT=VALUE" to override in a copy of MODEL.m, several
#           separated by commas, or "-"
#   EXPECT  "pass", or the error text the run must stop on

set -u
model=$1
name=$2
switch=$3
expect=$4

build=${BUILD:-../../build/murphi}
threads=${THREADS:-2}
limit=${TIMEOUT:-300}
mkdir -p "$build"

# Model copy with the constants changed
source="$build/$name.m"
cp "$model.m" "$source"
if [ "$switch" != "-" ]; then
  for pair in $(echo "$switch" | tr ',' ' '); do
    constant=${pair%%=*}
    value=${pair#*=}
    grep -q "^  $constant: " "$source" || { echo "FAIL $name: no constant $constant"; exit 1; }
    sed -i "s/^\(  $constant: *\)[^;]*;/\1$value;/" "$source"
  done
fi

rumur --threads "$threads" --deadlock-detection stuttering \
  --output "$build/$name.c" "$source" || { echo "FAIL $name: rumur"; exit 1; }
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "FAIL $name: compile"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $build/$name.log"
  exit 1
fi

if [ "$expect" = "pass" ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -A2 'error trace for' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
  exit 1
fi

# counterexample run: must stop on the expected error
if [ $status -ne 0 ] && grep -q -- "$expect" "$build/$name.log"; then
  echo "PASS $name: counterexample \"$expect\" after $states states, $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", exit $status"
exit 1
