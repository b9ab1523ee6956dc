#!/usr/bin/env bash
# Core register accesses around the end of the table clearing, both variants, with planted faults
set -u
cd "$(dirname "$0")/../../.."
out=build/core/unit
mkdir -p "$out"
failed=0

packages="rtl/common/tm_pkg.sv rtl/core/sched/tm_sched_pkg.sv"
modules=$(find rtl/common rtl/core -name '*.sv' ! -name '*_pkg.sv' ! -path '*/ooc/*' | sort)

# build NAME DEFINE SOURCES...
build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 2 $2 \
    --top-module tb_core_regs -Mdir "$out/$1" -o tb_core_regs "${@:3}" > "$out/$1.build.log" 2>&1 \
    || { echo "FAIL  build $1 (see $out/$1.build.log)"; failed=1; }
}

# plant NAME DEFINE FILE PERL-EXPRESSION [FILE PERL-EXPRESSION]...: a copy of the core sources
# with each named file changed
plant() {
  local name=$1 define=$2
  shift 2
  rm -rf "$out/$name/src"
  mkdir -p "$out/$name/src"
  cp --parents $packages $modules "$out/$name/src/"
  while [ $# -gt 0 ]; do
    perl -0pi -e "$2" "$out/$name/src/$1"
    if cmp -s "$1" "$out/$name/src/$1"; then
      echo "FAIL  fault $name does not apply to $1"; failed=1
    fi
    shift 2
  done
  build "$name" "$define" $(for f in $packages $modules; do echo "$out/$name/src/$f"; done) \
    tests/unit/core/tb_core_regs.sv
}

build good_a "" $packages $modules tests/unit/core/tb_core_regs.sv
build good_b "-DTM_VARIANT_B" $packages $modules tests/unit/core/tb_core_regs.sv

# The flag falls a cycle late, so the first access that must be carried out is refused
plant late_a "" rtl/core/regs/tm_core_regs.sv \
  's/logic       clearing;/logic       clearing, busy_before;/; s/clearing <= 1\x27b1;/clearing <= 1\x27b1; busy_before <= 1\x27b1;/; s/if \(!tables_busy\) clearing <= 1\x27b0;/if (!tables_busy) clearing <= busy_before; busy_before <= tables_busy;/'

# Both sweeps end a cycle early, so the last access that must be refused is carried out
plant early_b "-DTM_VARIANT_B" \
  rtl/core/sched/tm_sched.sv 's/sweep_addr == FLOW_INDEX_BITS\x27\(CORE_FLOWS - 1\)/sweep_addr == FLOW_INDEX_BITS\x27(CORE_FLOWS - 2)/' \
  rtl/core/stats/tm_stats.sv 's/\x27\(CORE_FLOWS - 1\)\) begin\n            state       <= IDLE;/\x27(CORE_FLOWS - 2)) begin\n            state       <= IDLE;/'

# The bridge no longer refuses the profiles and the report while clearing
plant report_open_a "" rtl/core/regs/tm_core_regs.sv \
  's/\n *\|\| \(held_addr\[15:8\] == 8\x27h03 && held_addr\[7:0\] <= 8\x27h40\)//'

# name, planted fault (0 = none), text the failing check prints
cases=(
  "good_a|0|"
  "good_b|0|"
  "late_a|1|config read after the carried-out write: read"
  "early_b|1|config write at the last refused edge: read"
  "report_open_a|1|0x0340 read at the last refused edge: read"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r name fault text <<< "$entry"
  log="$out/$name.log"
  if [ ! -x "$out/$name/tb_core_regs" ]; then
    echo "FAIL  $name: not built"; failed=1; continue
  fi
  timeout 300 "$out/$name/tb_core_regs" > "$log" 2>&1
  status=$?
  if [ "$fault" = 0 ]; then
    if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then
      echo "pass  $name: $(grep '^PASS' "$log")"
    else
      echo "FAIL  $name (see $log)"; grep "^FAIL" "$log" | head -5; failed=1
    fi
  else
    if grep -q "^PASS" "$log" || ! grep -q -- "$text" "$log"; then
      echo "FAIL  $name: the planted fault was not caught (see $log)"; failed=1
    else
      echo "pass  $name (fault caught: $(grep -m1 -- "$text" "$log"))"
    fi
  fi
done

exit $failed
