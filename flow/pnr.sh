#!/bin/sh
# Place and route one joined image and pack its bitstream
# usage: pnr.sh JOINED_JSON OUT_DIR SEED [extra nextpnr options]
set -eu
joined=$1
out=$2
seed=$3
shift 3

mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$joined" \
  --lpf constraints/tm_pins.lpf --lpf constraints/tm_timing.lpf \
  --placer static --seed "$seed" \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  --textcfg "$out/tm.config" \
  -l "$out/pnr.log" -q "$@"

ecppack --compress "$out/tm.config" "$out/tm.bit"
