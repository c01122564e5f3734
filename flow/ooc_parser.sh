#!/bin/bash
# usage: flow/ooc_parser.sh OUTPUT_DIR [FREQUENCY_MHZ] [SEED]
set -euo pipefail
out=$1
frequency=${2:-120}
seed=${3:-1}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

yosys -q -l "$out/synth.log" -p "
read_slang --top parser rtl/common/steer_pkg.sv rtl/parser/parser_fifo.sv rtl/parser/parser_store.sv rtl/parser/parser.sv
synth_ecp5 -top parser -nowidelut -json $out/parser.json
tee -q -o $out/utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$frequency" --seed "$seed" --json "$out/parser.json" \
  --report "$out/report.json" --detailed-timing-report --log "$out/pnr.log"
