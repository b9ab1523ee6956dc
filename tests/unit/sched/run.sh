#!/bin/sh
# Build and run the tm_sched unit testbench for both variants and check each trace with the model
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/sched/unit}
seeds=${SEEDS:-"1 2 3"}
cycles=${CYCLES:-20000}
jobs=${JOBS:-4}
sources="$root/rtl/common/tm_pkg.sv $root/rtl/common/tm_sdpram.sv
  $root/rtl/core/sched/tm_sched_pkg.sv $root/rtl/core/sched/tm_sched_ram.sv
  $root/rtl/core/sched/tm_sched_sorter.sv $root/rtl/core/sched/tm_sched_low.sv $root/rtl/core/sched/tm_sched_shaper.sv
  $root/rtl/core/sched/tm_sched.sv
  $root/tests/unit/sched/tb_sched.sv"

mkdir -p "$build"
status=0

# One directed case alone, its trace checked by check-ops and its register reads by the model
directed() {
  variant=$1 case=$2 reads=$3
  log="$build/ops_${variant}_$case.log"
  if "$build/obj_$variant/tb_sched" +$case +ops="$log" > "$build/run_${variant}_$case.txt" 2>&1; then
    grep "tb_sched:" "$build/run_${variant}_$case.txt"
  else
    echo "FAIL $case case of variant $variant"; grep "ERROR" "$build/run_${variant}_$case.txt" | head -5
    status=1
  fi
  (cd "$root" && python3 -m model check-ops "$log" --variant $variant) || status=1
  if [ "$reads" -gt 0 ]; then
    python3 "$root/tests/unit/sched/check_registers.py" "$log" --variant $variant --reads $reads || status=1
  fi
}
for variant in A B; do
  define=""
  [ "$variant" = B ] && define="-DTM_VARIANT_B"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j $jobs $define --top-module tb_sched \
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

  # Configuration changes in service, with the fewest register reads each trace must hold
  directed $variant iw_write 1
  directed $variant set_change 18
  directed $variant stopped 1
  directed $variant unconfigured 6
  directed $variant status 60
  directed $variant sweep_access 10
  directed $variant idle_channel 22
  directed $variant report_clear 33
  directed $variant config_gap 2
  if [ "$variant" = B ]; then
    directed B low_change 4
    directed B shaped_set 2
    directed B profile_write 0
    directed B profile_zero 0
    directed B profile_reset 0
  fi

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
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j $jobs $define --top-module tb_sched \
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

# A configuration write that changes the set does not restart the flow
plant restart_on_move A rtl/core/sched/tm_sched.sv \
  's/status.restart \|\| ex_moved \|\| /status.restart || /' \
  set_change "start tag"

# A write to an idle flow does not restart it
plant restart_when_idle A rtl/core/sched/tm_sched.sv \
  's/ \|\| \(!status.nonempty && !status.pending\);/;/' \
  status "status of flow"

# Restart is not cleared when the flow starts waiting
plant restart_kept A rtl/core/sched/tm_sched.sv \
  's/if \(insert\) next_status.restart = 1\x27b0;//' \
  set_change "status of flow"

# A restart keeps the flow's tag instead of taking the set clock
plant restart_clock A rtl/core/sched/tm_sched.sv \
  's/ \|\| restarting;/;/' \
  set_change "start tag"

# A pick removes its winner from the tree of the configured set
plant removal_by_config A rtl/core/sched/tm_sched.sv \
  's/assign tree_set         = wb_op.set;/assign tree_set         = wb_remove ? set_of(wb_state.settings.bonded, wb_state.settings.slot) : wb_op.set;/' \
  set_change ERROR

# A pick charges its length at the inverse weight configured now
plant increment_at_pick A rtl/core/sched/tm_sched.sv \
  's/dt_pick.start \+ TAG_BITS\x27\(dt_status.increment\)/dt_pick.start + TAG_BITS\x27(dt_status.head) * TAG_BITS\x27(dt_settings.iw)/' \
  iw_write "iw write, nearest pick"

# An iw of 0 is charged as 0
plant unconfigured_charge A rtl/core/sched/tm_sched.sv \
  's/ex_inverse_weight <= \(dt_settings.iw == \x270\) \? \x271 : dt_settings.iw;/ex_inverse_weight <= dt_settings.iw;/' \
  unconfigured "held up their set"

# The count of 0x0340 wraps instead of saturating
plant report_wrap A rtl/core/sched/tm_sched.sv \
  's/else if \(report_count != \x271\) report_count/else report_count/' \
  unconfigured "saturated: 0x0340"

# A removal goes to the low-latency list or the tree by the configured class
plant removal_by_class B rtl/core/sched/tm_sched.sv \
  's/assign update_low = wb_remove \? wb_op.low : /assign update_low = /' \
  low_change model

# A release of a held flow ignores its restart
plant release_restart B rtl/core/sched/tm_sched.sv \
  's/step.restarting   = step.insert && restart;/step.restarting   = step.insert \&\& restart \&\& kind != OP_RELEASE;/' \
  shaped_set "shaped set case: start tag"

# A profile write reaches the shaper from the data stage, so the operation just ahead of it
# reads the new value. From the execute stage it would still come after that read.
plant profile_early B rtl/core/sched/tm_sched.sv \
  's/assign profile_write = wb_op.valid && wb_op.kind == OP_PROFILE;/assign profile_write = dt_op.valid \&\& dt_op.kind == OP_PROFILE;/' \
  profile_write "a check ahead of the write used the new depth"

# A status read in the sweep after EV_CLEAR returns the queue table as it stands
plant status_in_sweep A rtl/core/sched/tm_sched.sv \
  's/if \(wb_op.flow_status && !wb_op.during_sweep\)/if (wb_op.flow_status)/' \
  sweep_access "status of flow"

# A write issued in the sweep writes its restart back once the sweep has ended
plant restart_in_sweep A rtl/core/sched/tm_sched.sv \
  's/write_queue = !ex_op.during_sweep;/write_queue = 1\x27b1;/' \
  sweep_access "status of flow"

# The same removal by the configured set, with the flow left on a channel that stops asking
plant removal_off_channel A rtl/core/sched/tm_sched.sv \
  's/assign tree_set         = wb_op.set;/assign tree_set         = wb_remove ? set_of(wb_state.settings.bonded, wb_state.settings.slot) : wb_op.set;/' \
  idle_channel "picked with no packet queued"

# A configuration write clears restart
plant restart_cleared A rtl/core/sched/tm_sched.sv \
  's/next_status.restart = status.restart \|\| ex_moved \|\| \(!status.nonempty && !status.pending\);/next_status.restart = 1\x27b0;/' \
  idle_channel "status of flow"

# A clearing write of 0x0340 wins over a head set of its own cycle
plant report_clear_last A rtl/core/sched/tm_sched.sv \
  's/end else if \(wb_op.valid && wb_unconfigured\) begin/end else if (wb_op.valid \&\& wb_unconfigured \&\& !report_clear) begin/' \
  report_clear "after a clear in the cycle of the head set"

# unconfigured_seen follows bit 31 of 0x0340 through a clear
plant report_seen_follows A rtl/core/sched/tm_sched.sv \
  's/unconfigured_seen <= report_seen && !report_clear && !report_quiet;/unconfigured_seen <= report_seen;/' \
  report_clear "unconfigured_seen high"

# Five cycles after a write, so the arrival behind it reads the old set from the early copy
plant config_gap_five A rtl/core/sched/tm_sched.sv \
  's/CONFIG_GAP  = 6;/CONFIG_GAP  = 5;/' \
  config_gap "gap case: channel 1 picked flow"

# A write to profile 0 passes the engine like the other profiles
plant profile_zero_engine B rtl/core/sched/tm_sched.sv \
  's/\n\s*&& sreg_addr\[5:2\] != \x270;/;/' \
  profile_zero "Y lines for the writes to profile 0"

# A sched_clk reset leaves the profile fields as they were
plant profile_reset_kept B rtl/core/sched/tm_sched_shaper.sv \
  's/for \(int p = 0; p < \(1 << PROFILE_BITS\); p\+\+\) field_written\[p\] <= \x270;/;/' \
  profile_reset "profile reset case: field 0 reads"

exit $status
