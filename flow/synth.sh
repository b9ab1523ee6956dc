#!/bin/sh
# Synthesize one part of the chip on its own
# usage: synth.sh TOP MODULE_NAME OUT_DIR [read_slang arguments and sources]
set -eu
top=$1
name=$2
out=$3
shift 3

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
pads=$(dirname "$0")/ecp5_io_bb.v
mkdir -p "$out"

# The part keeps its own ports as they are, so nothing is optimized across the boundary.
# Library cell models are dropped from the netlist, because the join reads them once.
rename=""
if [ "$top" != "$name" ]; then
  rename="rename $top $name"
fi

yosys -q -l "$out/$name.log" -p "
  read_slang -v $cells -v $pads $* --top $top
  synth_ecp5 -nowidelut -top $top
  $rename
  tee -q -o $out/$name.stat.json stat -json
  delete =A:blackbox =A:whitebox
  write_json $out/$name.json
"
