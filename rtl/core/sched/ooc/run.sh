#!/bin/sh
# Out-of-context synthesis and place and route of the scheduler at 120 MHz
# Usage: run.sh [A|B] [tm_sched|tm_sched_sorter] [seeds, for example "1 2 3"]
set -eu

root=$(cd "$(dirname "$0")/../../../.." && pwd)
variant=${1:-A}
top=${2:-tm_sched}
seeds=${3:-1}
out=${OUT:-$root/build/sched2/ooc}/${top}_$variant
mkdir -p "$out"

define=""
[ "$variant" = B ] && define="-DTM_VARIANT_B"

sources="$root/rtl/common/tm_pkg.sv $root/rtl/common/tm_sdpram.sv $root/rtl/core/sched/tm_sched_pkg.sv"
sources="$sources $root/rtl/core/sched/tm_sched_ram.sv $root/rtl/core/sched/tm_sched_sorter.sv"
sources="$sources $root/rtl/core/sched/tm_sched_low.sv $root/rtl/core/sched/tm_sched_shaper.sv"
sources="$sources $root/rtl/core/sched/tm_sched.sv"

yosys -q -l "$out/synth.log" -p "read_slang $define $sources --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/netlist.json; tee -o $out/stat.txt stat"

# One nextpnr per seed, side by side, because each uses a single core
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 120 --seed "$seed" --json "$out/netlist.json" --report "$out/report_$seed.json" \
    --log "$out/pnr_$seed.log" --quiet &
done
wait

for seed in $seeds; do
  echo "seed $seed: $(grep -E 'Max frequency' "$out/pnr_$seed.log" | tail -n 1)"
done
grep -E "TRELLIS_COMB|DP16KD|MULT18X18D" "$out/pnr_${seeds%% *}.log" | head -n 3
