#!/usr/bin/env bash
# Out-of-context place and route of the queue-delay unit (default) or of its crossing FIFO alone
set -eu
cd "$(dirname "$0")/../../.."
top=${1:-tm_stats_delay}
seed=${SEED:-1}
out=${OUT:-build/stats/ooc}/$top/seed$seed
mkdir -p "$out"

case "$top" in
  tm_stats_delay) files="rtl/common/tm_pkg.sv rtl/common/tm_reset_sync.sv rtl/common/tm_async_fifo.sv rtl/core/stats/tm_stats_delay.sv" ;;
  ooc_delay_fifo) files="rtl/common/tm_reset_sync.sv rtl/common/tm_async_fifo.sv tests/unit/stats/ooc_delay_fifo.sv" ;;
  *)
    echo "ooc.sh: unknown top $top" >&2
    exit 1 ;;
esac

# Targets about a third above each clock, which a full device takes back
printf 'ctx.addClock("sys_clk", 165)\nctx.addClock("sched_clk", 120)\n' > "$out/clocks.py"

yosys -q -l "$out/synth.log" -p "
  read_slang -DSYNTHESIS $files --top $top
  synth_ecp5 -nowidelut -top $top -json $out/design.json
  tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
  --seed "$seed" --pre-pack "$out/clocks.py" --json "$out/design.json" \
  --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1 || true

grep -E "LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD" "$out/stat.txt" || true

# One figure per clock, and every one must be there and pass
clocks=$(grep -c addClock "$out/clocks.py")
grep "Max frequency" "$out/pnr.log" | tail -n "$clocks" > "$out/fmax.txt" || true
cat "$out/fmax.txt"
if [ "$(grep -c "PASS at" "$out/fmax.txt")" -ne "$clocks" ]; then
  echo "ooc.sh: $top misses a clock target, see $out/pnr.log" >&2
  exit 1
fi
