#!/bin/bash
# usage: flow/ooc_reorder.sh OUTPUT_DIR [FREQUENCY_MHZ] [SEED]
set -euo pipefail
out=$1
frequency=${2:-120}
seed=${3:-1}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_slang --top reorder rtl/common/steer_pkg.sv rtl/window/reorder_table.sv rtl/window/reorder_entry_ram.sv rtl/window/reorder_fifo.sv rtl/window/reorder_map_writes.sv rtl/tagger/reorder_tagger.sv rtl/window/reorder_windows.sv rtl/window/reorder.sv
synth_ecp5 -top reorder -nowidelut -json $out/reorder.json
tee -q -o $out/utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$frequency" --seed "$seed" --json "$out/reorder.json" \
  --report "$out/report.json" --log "$out/pnr.log"
