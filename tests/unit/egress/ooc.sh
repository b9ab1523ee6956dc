#!/usr/bin/env bash
# Out-of-context place and route of the channel pipeline at 120 MHz
set -eu
cd "$(dirname "$0")/../../.."
out=build/egress/ooc
mkdir -p "$out"
seed=${SEED:-1}

yosys -q -l "$out/synth.log" -p "
  read_slang -DSYNTHESIS rtl/common/tm_pkg.sv rtl/core/egress/tm_channel_pipe.sv --top tm_channel_pipe
  synth_ecp5 -nowidelut -top tm_channel_pipe -json $out/pipe.json
  tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
  --seed "$seed" --freq 120 --json "$out/pipe.json" --report "$out/report.json" \
  -l "$out/pnr.log"

grep -A12 "Device utilisation" "$out/pnr.log"
grep "Max frequency" "$out/pnr.log"
