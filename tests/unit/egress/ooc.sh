#!/usr/bin/env bash
# Out-of-context place and route of the channel pipeline (default) or of the whole tm_egress
set -eu
cd "$(dirname "$0")/../../.."
top=${1:-tm_channel_pipe}
seed=${SEED:-1}
out=${OUT:-build/egress/ooc}/$top/seed$seed
mkdir -p "$out"

common="rtl/common/tm_pkg.sv rtl/common/tm_sync_bit.sv rtl/common/tm_reset_sync.sv rtl/common/tm_async_fifo.sv rtl/common/tm_sdpram_dc.sv"
egress="rtl/core/egress/tm_framer_fifo.sv rtl/core/egress/tm_link_mux.sv rtl/core/egress/tm_flush_ctrl.sv rtl/core/egress/tm_channel_pipe.sv rtl/core/egress/tm_egress.sv"

# Targets about a third above each clock, which a full device takes back
case "$top" in
  tm_channel_pipe)
    files="rtl/common/tm_pkg.sv rtl/core/egress/tm_channel_pipe.sv"
    printf 'ctx.addClock("clk", 120)\n' > "$out/clocks.py" ;;
  tm_egress)
    files="$common $egress"
    printf 'ctx.addClock("clk", 120)\nctx.addClock("sys_clk", 165)\nctx.addClock("egress_clk", 165)\n' \
      > "$out/clocks.py" ;;
  *)
    echo "ooc.sh: unknown top $top" >&2
    exit 1 ;;
esac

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
