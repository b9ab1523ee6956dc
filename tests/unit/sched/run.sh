#!/bin/sh
# Build and run the tm_sched unit testbench for both variants and check each trace with the model
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sched/unit}
seeds=${SEEDS:-"1 2 3"}
cycles=${CYCLES:-20000}
sources="$root/rtl/common/tm_pkg.sv $root/rtl/common/tm_sdpram.sv
  $root/rtl/core/sched/tm_sched_pkg.sv $root/rtl/core/sched/tm_sched_ram.sv
  $root/rtl/core/sched/tm_sched_sorter.sv $root/rtl/core/sched/tm_sched_low.sv $root/rtl/core/sched/tm_sched_shaper.sv
  $root/rtl/core/sched/tm_sched.sv
  $root/tests/unit/sched/tb_sched.sv"

mkdir -p "$build"
status=0
for variant in A B; do
  define=""
  [ "$variant" = B ] && define="-DTM_VARIANT_B"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $define --top-module tb_sched \
    -Mdir "$build/obj_$variant" -o tb_sched $sources > "$build/verilator_$variant.log" 2>&1 \
    || { echo "FAIL verilator build of variant $variant (see $build/verilator_$variant.log)"; exit 1; }
  iverilog -g2012 $define -s tb_sched -o "$build/tb_sched_$variant.vvp" $sources \
    || { echo "FAIL icarus build of variant $variant"; exit 1; }

  for seed in $seeds; do
    log="$build/ops_${variant}_$seed.log"
    if "$build/obj_$variant/tb_sched" +seed=$seed +cycles=$cycles +ops="$log" > "$build/run_${variant}_$seed.txt" 2>&1; then
      tail -n 1 "$build/run_${variant}_$seed.txt" | grep -v '^- ' || true
      grep "tb_sched:" "$build/run_${variant}_$seed.txt"
    else
      echo "FAIL simulation of variant $variant seed $seed"; cat "$build/run_${variant}_$seed.txt" | head -20
      status=1
      continue
    fi
    (cd "$root" && python3 -m model check-ops "$log" --variant $variant) || status=1
  done

  # Forwarding cases alone, so a stale flow table read fails here even if the full run hangs
  log="$build/ops_${variant}_forwarding.log"
  if "$build/obj_$variant/tb_sched" +forwarding +ops="$log" > "$build/run_${variant}_forwarding.txt" 2>&1; then
    grep "tb_sched:" "$build/run_${variant}_forwarding.txt"
  else
    echo "FAIL forwarding cases of variant $variant"; grep "ERROR" "$build/run_${variant}_forwarding.txt" | head -5
    status=1
  fi
  (cd "$root" && python3 -m model check-ops "$log" --variant $variant) || status=1

  # Shaped-flow tag wrap, variant B only
  [ "$variant" = B ] || continue
  log="$build/ops_B_wrap.log"
  if "$build/obj_B/tb_sched" +wrap +ops="$log" > "$build/run_B_wrap.txt" 2>&1; then
    grep "tb_sched:" "$build/run_B_wrap.txt"
  else
    echo "FAIL wrap case of variant B"; grep "ERROR" "$build/run_B_wrap.txt" | head -5
    status=1
  fi
  (cd "$root" && python3 -m model check-ops "$log" --variant B) || status=1
done
exit $status
