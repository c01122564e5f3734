#!/bin/bash
# release runs of one clean checkout side by side, each logged in build/release
set -u
cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
seeds=${SEEDS:-1 2 3 4}
started=$(date +%s)

# The models run first, beside the netlist and the simulator of the
# regression only: each model run has a wall-clock limit of 300 s, which the
# longest run passed only unloaded (254 s beside the place and route).
make model > "$out/model.log" 2>&1 &
model=$!
make synth > "$out/synth.log" 2>&1 || { echo "release: synth FAILED, log $out/synth.log"; exit 1; }
make sim-build > "$out/sim-build.log" 2>&1 || { echo "release: sim-build FAILED, log $out/sim-build.log"; exit 1; }
failed=0
if wait "$model"; then
  echo "release: model passed"
else
  echo "release: model FAILED, log $out/model.log"
  failed=1
fi

# place and route is single-threaded and the longest, so it starts first and
# the simulations run at a lower priority beside it
declare -A jobs
for seed in $seeds; do
  make pnr SEED="$seed" > "$out/pnr-$seed.log" 2>&1 &
  jobs[pnr-$seed]=$!
done
for target in sim-long sim-release "coverage COVERAGE_JOBS=4" sim-netlist sim-netlist-fault reset-faults "-f tb/top.mk BUILD=$PWD/build/sim sim-sweep"; do
  name=${target%% *}
  [ "$name" = -f ] && name=sim-sweep
  nice -n 10 make $target > "$out/$name.log" 2>&1 &
  jobs[$name]=$!
done

for name in "${!jobs[@]}"; do
  if wait "${jobs[$name]}"; then
    echo "release: $name passed"
  else
    echo "release: $name FAILED, log $out/$name.log"
    failed=$((failed + 1))
  fi
done
echo "release: $failed failed, $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
