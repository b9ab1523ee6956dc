#!/bin/sh
# Out-of-context synthesis and place and route of the scheduler at 120 MHz
# Usage: run.sh [A|B] [tm_sched|tm_sched_sorter] [seed]
set -eu

root=$(cd "$(dirname "$0")/../../../.." && pwd)
variant=${1:-A}
top=${2:-tm_sched}
seed=${3:-1}
out=$root/build/sched/ooc/${top}_$variant
mkdir -p "$out"

define=""
[ "$variant" = B ] && define="-DTM_VARIANT_B"

sources="$root/rtl/common/tm_pkg.sv $root/rtl/common/tm_sdpram.sv $root/rtl/core/sched/tm_sched_pkg.sv"
sources="$sources $root/rtl/core/sched/tm_sched_ram.sv $root/rtl/core/sched/tm_sched_sorter.sv"
sources="$sources $root/rtl/core/sched/tm_sched.sv"

yosys -q -l "$out/synth.log" -p "read_slang $define $sources --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/netlist.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --freq 120 --seed "$seed" --json "$out/netlist.json" --report "$out/report.json" \
  --log "$out/pnr.log" --quiet

grep -E "Max frequency|TRELLIS_COMB|DP16KD|MULT18X18D" "$out/pnr.log" | tail -n 6
