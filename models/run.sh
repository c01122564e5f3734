#!/bin/sh
set -eu

build=$1
name=$2
model=$3
expect=$4
shift 4
mkdir -p "$build"

# constants of the run
cp "$model" "$build/$name.m"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $const: " "$build/$name.m" || { echo "$name: no constant $const in $model" >&2; exit 1; }
  sed -i "s/^  $const: .*;/  $const: $value;/" "$build/$name.m"
done

# A run that must pass prints no trace, so it keeps no scalarset schedules and
# no packed state, which makes it about a sixth faster.
speed=
if [ "$expect" = pass ]; then
  speed="--scalarset-schedules off --pack-state off"
fi
rumur --threads "${THREADS:-3}" --deadlock-detection "${DEADLOCK:-stuttering}" $speed --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
  result="did not finish within 300 s"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    result=pass
  else
    result="unexpected error: $(grep -m 1 -E 'failed|Assertion|deadlock|not hit' "$build/$name.log" || echo "exit status $status")"
  fi
elif [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  result="counterexample found as expected"
else
  result="expected counterexample not found (exit status $status)"
fi

echo "$name | $* | ${explored:-no summary} | ${seconds} s | $result" | tee -a "$build/results.txt"
case $result in
  pass|"counterexample found as expected") exit 0 ;;
  *) exit 1 ;;
esac
