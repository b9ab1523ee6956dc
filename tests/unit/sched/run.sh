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

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY $define --top-module tb_sched \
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

  # A narrow flow activating just behind a pick that realigns its set
  log="$build/ops_${variant}_realign.log"
  if "$build/obj_$variant/tb_sched" +realign +ops="$log" > "$build/run_${variant}_realign.txt" 2>&1; then
    grep "tb_sched:" "$build/run_${variant}_realign.txt"
  else
    echo "FAIL realign clock case of variant $variant"; grep "ERROR" "$build/run_${variant}_realign.txt" | head -5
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

  # An entry landing in the calendar slot being scanned, variant B only
  log="$build/ops_B_calendar.log"
  if "$build/obj_B/tb_sched" +calendar +ops="$log" > "$build/run_B_calendar.txt" 2>&1; then
    grep "tb_sched:" "$build/run_B_calendar.txt"
  else
    echo "FAIL calendar case of variant B"; grep "ERROR" "$build/run_B_calendar.txt" | head -5
    status=1
  fi
  (cd "$root" && python3 -m model check-ops "$log" --variant B) || status=1
done

# Planted faults: a copy of the sources with one line changed, built and run on its own case,
# which must then fail with the given text (or, for "model", fail check-ops)
plant() {
  name=$1 variant=$2 file=$3 expression=$4 case=$5 text=$6
  work="$build/fault_$name"
  rm -rf "$work"
  mkdir -p "$work"
  copy="$work/$(basename "$file")"
  cp "$root/$file" "$copy"
  perl -0pi -e "$expression" "$copy"
  if cmp -s "$root/$file" "$copy"; then
    echo "FAIL fault $name does not apply to $file"; status=1; return
  fi
  define=""
  [ "$variant" = B ] && define="-DTM_VARIANT_B"
  faulty=$(echo $sources | tr ' ' '\n' | sed "s|^$root/$file\$|$copy|")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY $define --top-module tb_sched \
    -Mdir "$work/obj" -o tb_sched $faulty > "$work/verilator.log" 2>&1 \
    || { echo "FAIL fault $name: build (see $work/verilator.log)"; status=1; return; }
  "$work/obj/tb_sched" +$case +ops="$work/ops.log" > "$work/run.txt" 2>&1 || true
  if [ "$text" = model ]; then
    if (cd "$root" && python3 -m model check-ops "$work/ops.log" --variant $variant) > "$work/check.txt" 2>&1; then
      echo "FAIL fault $name: not caught, the trace matches the model"; status=1
    else
      echo "pass fault $name caught: $(head -n 1 "$work/check.txt")"
    fi
  elif grep -q -- "$text" "$work/run.txt"; then
    echo "pass fault $name caught: $(grep -m1 -- "$text" "$work/run.txt")"
  else
    echo "FAIL fault $name: not caught (see $work/run.txt)"; status=1
  fi
}

# The walk scans a slot while an entry for it is still landing
plant calendar_guard B rtl/core/sched/tm_sched_shaper.sv \
  's/assign slot_ready    = slot_started && .*;/assign slot_ready    = slot_started;/' \
  calendar "calendar case: late flow not picked"

# A pick just ahead forwards only the clock of its own set and of the wide set
plant realign_forward A rtl/core/sched/tm_sched.sv \
  's/ex_op.group == dt_op.group;/ex_op.group == dt_op.group\n                         \&\& (ex_op.set == dt_op.set || dt_op.set == 3\x27(WIDE_SET));/; s/wb_pick_clock     <= pick_clocks\[dt_op.set\];/wb_pick_clock     <= (dt_op.set == 3\x27(WIDE_SET)) ? pick_clocks[WIDE_SET] : ex_pick_clock;/' \
  realign model

exit $status
