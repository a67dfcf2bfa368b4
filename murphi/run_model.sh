#!/bin/bash
# run_model.sh MODEL RUN_DIR THREADS EXPECT [CONSTANT=VALUE ...], where
# EXPECT is pass or the error text that the run must stop on
set -euo pipefail

model=$1
run_dir=$2
threads=$3
expect=$4
shift 4

name=$(basename "$run_dir")
source_file=$run_dir/$name.m
log=$run_dir/$name.log
mkdir -p "$run_dir"
if ! command -v rumur > /dev/null; then
  echo "FAIL $name: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
cp "$model" "$source_file"

for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$source_file"; then
    echo "FAIL $name: constant $constant not in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$run_dir/$name.c" "$source_file"
cc -O2 -mcx16 -o "$run_dir/$name" "$run_dir/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$run_dir/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: stopped after 300 s" >&2
  exit 1
fi
if [ -z "$explored" ]; then
  echo "FAIL $name: no state count in $log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $name: $(grep -m 1 -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^\s*//')" >&2
    exit 1
  fi
  echo "PASS $name: $explored, ${seconds} s"
else
  if [ "$status" -eq 0 ] || ! grep -q '1 error(s) found' "$log" || ! grep -qF "$expect" "$log"; then
    echo "FAIL $name: expected the error '$expect', see $log" >&2
    exit 1
  fi
  echo "PASS $name: stops on '$expect' as expected, $explored, ${seconds} s"
fi
