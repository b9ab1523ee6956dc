#!/usr/bin/env bash
# Receive delay register path: Verilator run and planted faults
set -u
cd "$(dirname "$0")/../../.."
out=build/rxdelay/unit
mkdir -p "$out"
failed=0

sources="rtl/common/tm_pkg.sv rtl/common/tm_reset_sync.sv rtl/common/tm_sync_bit.sv rtl/common/tm_sdpram_dc.sv
  rtl/common/tm_reg_slice.sv sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v rtl/shell/ingress/tm_ingress_fifo.sv
  rtl/shell/ingress/tm_ingress_rx.sv rtl/shell/ingress/tm_ingress_port.sv rtl/shell/ingress/tm_mdio.sv
  rtl/shell/regs/tm_shell_regs.sv"

# build NAME SOURCES...
build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 2 \
    --top-module tb_rx_delay -Mdir "$out/$1" -o tb_rx_delay "${@:2}" tests/unit/rxdelay/tb_rx_delay.sv \
    > "$out/$1.build.log" 2>&1 || { echo "FAIL  build $1 (see $out/$1.build.log)"; failed=1; }
}

# plant NAME FILE PERL-EXPRESSION [FILE PERL-EXPRESSION]: a copy of the sources with files changed
plant() {
  local name=$1
  rm -rf "$out/$name/src"
  mkdir -p "$out/$name/src"
  cp --parents $sources "$out/$name/src/"
  shift
  while [ $# -ge 2 ]; do
    perl -0pi -e "$2" "$out/$name/src/$1"
    if cmp -s "$1" "$out/$name/src/$1"; then
      echo "FAIL  fault $name does not apply to $1"; failed=1
    fi
    shift 2
  done
  build "$name" $(for f in $sources; do echo "$out/$name/src/$f"; done)
}

build good $sources

# The delay control on the receive domain reset, so that a receive reset reloads 46 taps
plant rx_reset rtl/shell/ingress/tm_ingress_port.sv 's/\.delay_rst         \(rx_config_rst\)/.delay_rst         (rx_rst)/'

# Steps start without waiting for a gap, so the taps move under a frame
plant no_gap rtl/shell/ingress/tm_ingress_rx.sv \
  's/delay_taps != delay_target && quiet_cycles >= 2\x27d2/delay_taps != delay_target/; s/if \(line_quiet\) begin\n(\s*)delay_move  <= 1\x27b1;/if (1\x27b1) begin\n$1delay_move  <= 1\x27b1;/'

# The return of the receive clock asks for no reload, so the cells stay a tap off the count
plant no_reload rtl/shell/ingress/tm_ingress_port.sv 's/\n\s*if \(clock_back\) reload_pending <= 1\x27b1;//'

# moving as it was before its fix: the reload transfer is acknowledged when the reload starts,
# and the busy term is not held for the count's extra flop. Either half alone keeps moving set
# in these cases, so both are taken out.
plant ack_at_start rtl/shell/ingress/tm_ingress_rx.sv 's/\(reload_taken && !reloading\)/reloading/' \
  rtl/shell/ingress/tm_ingress_port.sv 's/delay_busy \|\| busy_last \|\|/delay_busy ||/'

# A reset of the sys_clk side ends without a reload
plant no_reset_reload rtl/shell/ingress/tm_ingress_port.sv 's/reload_pending <= 1\x27b1;\n(\s*)delay_moving   <= 1\x27b1;/reload_pending <= 1\x27b0;\n$1delay_moving   <= 1\x27b1;/'

# The first beat change marks the clock back, with no settle time
plant no_settle rtl/shell/ingress/tm_ingress_port.sv 's/ && beat_regular && settle_count == SETTLE_BEATS - 1\x27b1;/;/'

# name, planted fault (0 = none), text the failing check prints
cases=(
  "good|0|"
  "rx_reset|1|the receive reset reloaded 46 taps"
  "no_gap|1|MOVE rose"
  "no_reload|1|glitch in a step and loss of the receive clock: cell"
  "ack_at_start|1|moving clear with"
  "no_reset_reload|1|PLL A reset over the return: cell"
  "no_settle|1|after the runt burst"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r name fault text <<< "$entry"
  log="$out/$name.log"
  if [ ! -x "$out/$name/tb_rx_delay" ]; then
    echo "FAIL  $name: not built"; failed=1; continue
  fi
  timeout 300 "$out/$name/tb_rx_delay" > "$log" 2>&1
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
