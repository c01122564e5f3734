#!/bin/bash
# usage: flow/ooc_framer.sh OUTPUT_DIR [FREQUENCY_MHZ] [SEEDS]
set -euo pipefail
out=$1
frequency=${2:-120}
seeds=${3:-1 2 3 4}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_slang --top framer rtl/common/steer_pkg.sv rtl/common/sync_fifo.sv rtl/framer/framer.sv
synth_ecp5 -top framer -nowidelut -json $out/framer.json
tee -q -o $out/utilization.txt stat
"

# one nextpnr per seed, side by side
pids=()
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq "$frequency" --seed "$seed" --json "$out/framer.json" \
    --report "$out/report-$seed.json" --detailed-timing-report --log "$out/pnr-$seed.log" \
    > /dev/null 2>&1 &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  line=$(grep "Max frequency for clock 'core_clk'" "$out/pnr-$seed.log" | tail -1) || line="no core_clk figure"
  echo "seed $seed: $line"
done
exit $status
