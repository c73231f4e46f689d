#!/bin/sh
# run.sh BUILD_DIR NAME MODEL EXPECT [CONSTANT VALUE]...
# EXPECT is "pass", or the message of the error that the variant must reach.
set -u
build=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"
while [ $# -ge 2 ]; do
  sed -i "s/^\(  $1 : \).*;/\1$2;/" "$source"
  grep -q "^  $1 : $2;" "$source" || { echo "$name: no constant $1 in $model"; exit 1; }
  shift 2
done

rumur -q --threads "${MODEL_THREADS:-2}" --deadlock-detection stuck \
  --output "$build/$name.c" "$source" || exit 1
${CC:-cc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
summary=$(grep -E 'states, .* rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after ${MODEL_TIMEOUT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, $summary"
    grep 'cover ".*" hit' "$build/$name.log" | sed 's/^[[:space:]]*/  /'
    if grep -q 'cover ".*" hit 0 times' "$build/$name.log"; then
      echo "$name: FAIL, a cover was never hit"
      exit 1
    fi
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  grep -A2 'error trace for' "$build/$name.log" | tail -1
  exit 1
fi
if [ $status -eq 1 ] && grep -A2 'error trace for' "$build/$name.log" | grep -qF "$expect"; then
  echo "$name: counterexample as expected ($expect), $summary"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $build/$name.log"
grep -A2 'error trace for' "$build/$name.log" | tail -1
exit 1
