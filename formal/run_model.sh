#!/bin/sh
# Usage: run_model.sh MODEL MUTANT pass|fail BUILD_DIR
set -u

model=$1
mutant=$2
expect=$3
build=$4
here=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
name=$model.mutant$mutant
label=$model
if [ "$mutant" != 0 ]; then
  label="$model mutant $mutant"
fi

fail() {
  echo "FAIL $label: $1"
  exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur is not installed (Debian package rumur)"
command -v cc >/dev/null 2>&1 || fail "no C compiler"
[ -f "$here/$model.m" ] || fail "$here/$model.m is missing"
mkdir -p "$build" || fail "cannot make $build"

# pick the variant
sed "s/^  MUTANT: 0;\$/  MUTANT: $mutant;/" "$here/$model.m" > "$build/$name.m"
grep -q "^  MUTANT: $mutant;\$" "$build/$name.m" || fail "no MUTANT constant to set"

# generate and compile the verifier
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur rejected the model, see $build/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || fail "the verifier did not compile, see $build/$name.cc.log"

# run it
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
log=$build/$name.log
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -n 1)
reason=$(awk '/error trace for the error:/ { found = 1; next } found && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$log")
uncovered=$(grep -c 'not hit' "$log")

if [ "$status" -eq 124 ]; then
  fail "no verdict within $limit s, see $log"
fi
[ -n "$states" ] || fail "no state count in $log (exit $status)"

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ "$uncovered" -eq 0 ]; then
    echo "PASS $label: $states in $seconds s"
    exit 0
  fi
  [ "$uncovered" -eq 0 ] || fail "$(grep 'not hit' "$log" | sed 's/^[[:space:]]*//' | paste -sd ';' -)"
  fail "${reason:-exit $status} ($states in $seconds s, trace in $log)"
fi

if [ "$status" -ne 0 ] && [ -n "$reason" ]; then
  echo "CAUGHT $label: $reason ($states in $seconds s)"
  exit 0
fi
fail "mutant not caught ($states in $seconds s, exit $status)"
