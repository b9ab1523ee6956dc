#!/bin/sh
# Pack a joined image for the device and check its pins and clocks, without placement
# usage: pack.sh JOINED_JSON OUT_DIR
set -eu
joined=$1
out=$2

mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$joined" \
  --lpf constraints/tm_pins.lpf --lpf constraints/tm_timing.lpf \
  --pack-only --write "$out/packed.json" \
  -l "$out/pack.log" -q
