#!/bin/bash
# usage: flow/ooc_reassembly.sh OUTPUT_DIR [FREQUENCY_MHZ]
set -euo pipefail
out=$1
frequency=${2:-120}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_slang --top reassembly_unit rtl/common/steer_pkg.sv rtl/parser/reassembly_unit.sv
synth_ecp5 -top reassembly_unit -nowidelut -json $out/reassembly_unit.json
tee -q -o $out/utilization.txt stat
"

# seeds 1 to 4 side by side, one core each
pids=()
for seed in 1 2 3 4; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq "$frequency" --seed "$seed" --json "$out/reassembly_unit.json" \
    --report "$out/seed$seed/report.json" --detailed-timing-report --log "$out/seed$seed/pnr.log" \
    > "$out/seed$seed/pnr.out" 2>&1 &
  pids+=($!)
done

status=0
for seed in 1 2 3 4; do
  if ! wait "${pids[$((seed - 1))]}"; then
    echo "seed $seed: nextpnr-ecp5 failed, see $out/seed$seed/pnr.log"
    status=1
  fi
  line=$(grep "Max frequency for clock 'core_clk'" "$out/seed$seed/pnr.log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "seed $seed: no core_clk frequency in $out/seed$seed/pnr.log"
    status=1
  else
    echo "seed $seed: ${line#Info: }"
  fi
done
exit $status
