#!/bin/bash
set -euo pipefail
out=$1
seed=$2
netlist=$3
lpf=$4
mkdir -p "$out"

# placement and routing
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --placer static --seed "$seed" \
  --pre-place "$(dirname "$0")/qspi_region.py" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/placed.json" --textcfg "$out/card_top.config" \
  --log "$out/pnr.log" || status=$?

# clocks, hold and crossing bounds, also for a run that nextpnr failed
python3 "$(dirname "$0")/../scripts/pnr_report.py" --report "$out/report.json" --log "$out/pnr.log" \
  --netlist "$out/placed.json" \
  > "$out/check.md" || check=$?
tail -n 1 "$out/check.md"
[ "${status:-0}" -eq 0 ] || { echo "nextpnr failed with status $status"; exit 1; }
[ "${check:-0}" -eq 0 ] || exit 1

# bitstream
ecppack --compress "$out/card_top.config" "$out/card_top.bit"

# receive input delay read back from the bitstream
python3 "$(dirname "$0")/../scripts/check_rx_delay.py" --bitstream "$out/card_top.bit" --lpf "$lpf" \
  --rtl "$(dirname "$0")/../rtl/top/card_top.sv" > "$out/rx_delay.md" || rx_delay=$?
tail -n 1 "$out/rx_delay.md"
[ "${rx_delay:-0}" -eq 0 ] || exit 1
