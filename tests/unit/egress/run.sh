#!/usr/bin/env bash
# Egress unit tests: each test must pass, and each planted fault must make its check fail
set -u
cd "$(dirname "$0")/../../.."
out=build/egress/unit
mkdir -p "$out"

common="rtl/common/tm_pkg.sv rtl/common/tm_sync_bit.sv rtl/common/tm_reset_sync.sv rtl/common/tm_sdpram_dc.sv"
egress="rtl/core/egress/tm_framer_fifo.sv rtl/core/egress/tm_link_mux.sv rtl/core/egress/tm_flush_ctrl.sv rtl/core/egress/tm_channel_pipe.sv rtl/core/egress/tm_egress.sv"
bench="tests/unit/egress/tb_link_pkg.sv tests/unit/egress/tb_link_decoder.sv"
failed=0

verilator --lint-only -Wall flow/lint.vlt tests/unit/egress/lint.vlt $common rtl/common/tm_async_fifo.sv $egress --top-module tm_egress || failed=1
verilator --lint-only -Wall flow/lint.vlt tests/unit/egress/lint.vlt $common rtl/common/tm_async_fifo.sv rtl/shell/credit/tm_credit_rx.sv --top-module tm_credit_rx || failed=1
verilator --lint-only -Wall flow/lint.vlt tests/unit/egress/lint.vlt sim/ecp5/ODDRX2F.v rtl/shell/lvds/tm_lvds_tx.sv --top-module tm_lvds_tx || failed=1

build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 4 \
    --top-module "$1" -Mdir "$out/$1" "${@:2}" > "$out/$1.build.log" 2>&1 \
    || { echo "FAIL build $1"; cat "$out/$1.build.log"; failed=1; }
}

build tb_link_mux $common rtl/core/egress/tm_framer_fifo.sv rtl/core/egress/tm_link_mux.sv $bench tests/unit/egress/tb_link_mux.sv
build tb_egress $common rtl/common/tm_async_fifo.sv $egress $bench tests/unit/egress/tb_egress.sv
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 4 -DTM_VARIANT_B \
  --top-module tb_egress -Mdir "$out/tb_egress_b" $common rtl/common/tm_async_fifo.sv $egress $bench \
  tests/unit/egress/tb_egress.sv > "$out/tb_egress_b.build.log" 2>&1 \
  || { echo "FAIL build tb_egress variant B"; cat "$out/tb_egress_b.build.log"; failed=1; }
ln -sf Vtb_egress "$out/tb_egress_b/Vtb_egress_b"
verilator --lint-only -Wall -DTM_VARIANT_B flow/lint.vlt tests/unit/egress/lint.vlt $common rtl/common/tm_async_fifo.sv $egress --top-module tm_egress || failed=1
build tb_credit_rx $common rtl/common/tm_async_fifo.sv rtl/shell/credit/tm_credit_rx.sv tests/unit/egress/tb_link_pkg.sv tests/unit/egress/tb_credit_rx.sv
build tb_lvds_tx sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v rtl/shell/lvds/tm_lvds_tx.sv tests/unit/egress/tb_lvds_tx.sv

# name, arguments, planted fault (0 = none), text the failing check prints
cases=(
  "tb_link_mux|+break=0|0|"
  "tb_link_mux|+break=1|1|header CRC-16"
  "tb_link_mux|+break=2|2|CRC-32"
  "tb_link_mux|+break=3|3|where ALIGN was due"
  "tb_link_mux|+break=4|4|DRR share spread"
  "tb_egress|+test=pacer|0|"
  "tb_egress|+test=pacer +break=1|1|above the cap"
  "tb_egress|+test=pacer +break=2|2|FAIL rate"
  "tb_egress|+test=window|0|"
  "tb_egress|+test=window +break=1|1|bytes committed"
  "tb_egress|+test=credit|0|"
  "tb_egress|+test=credit +break=1|1|idle reload"
  "tb_egress|+test=credit +break=2|2|jump of A"
  "tb_egress|+test=credit +break=3|3|restart count"
  "tb_egress|+test=loss|0|"
  "tb_egress|+test=loss +break=1|1|first burst"
  "tb_egress|+test=loss +break=2|2|while the credit clock was lost"
  "tb_egress|+test=loss +break=3|3|overflow"
  "tb_egress_b|+test=pacer|0|"
  "tb_egress_b|+test=window|0|"
  "tb_egress_b|+test=credit|0|"
  "tb_egress_b|+test=loss|0|"
  "tb_credit_rx|+break=0|0|"
  "tb_credit_rx|+break=1|1|messages delivered"
  "tb_credit_rx|+break=2|2|clock loss"
  "tb_credit_rx|+break=3|3|bad CRC count"
  "tb_lvds_tx|+break=0|0|"
  "tb_lvds_tx|+break=1|1|lane"
  "tb_lvds_tx|+break=2|2|clock lane"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r name args fault text <<< "$entry"
  log="$out/$name.${args//[ +=]/_}.log"
  timeout 300 "$out/$name/V$name" $args > "$log" 2>&1
  status=$?
  if [ "$fault" = 0 ]; then
    if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "%Error" "$log"; then
      echo "pass  $name $args"
    else
      echo "FAIL  $name $args (see $log)"; failed=1
    fi
  else
    if grep -q "^PASS" "$log" || ! grep -q -- "$text" "$log"; then
      echo "FAIL  $name $args: the planted fault was not caught (see $log)"; failed=1
    else
      echo "pass  $name $args (fault caught)"
    fi
  fi
done

# Icarus must compile every bench. tm_async_fifo declares rd_gray after its first use, which
# Icarus refuses, so the Icarus build reads a copy with that declaration moved up.
mkdir -p "$out/icarus"
sed -e '/^  logic \[ADDR_BITS:0\] rd_bin, rd_gray;/d' \
    -e 's/^  \/\/ Storage/  logic [ADDR_BITS:0] rd_bin, rd_gray;\n\n  \/\/ Storage/' \
    rtl/common/tm_async_fifo.sv > "$out/icarus/tm_async_fifo.sv"
icarus() {
  iverilog -g2012 -o "$out/icarus/$1.vvp" -s "$1" "${@:2}" > "$out/icarus/$1.log" 2>&1 \
    && echo "pass  iverilog $1" || { echo "FAIL  iverilog $1"; cat "$out/icarus/$1.log"; failed=1; }
}
icarus tb_link_mux $common rtl/core/egress/tm_framer_fifo.sv rtl/core/egress/tm_link_mux.sv $bench tests/unit/egress/tb_link_mux.sv
icarus tb_egress $common "$out/icarus/tm_async_fifo.sv" $egress $bench tests/unit/egress/tb_egress.sv
icarus tb_credit_rx $common "$out/icarus/tm_async_fifo.sv" rtl/shell/credit/tm_credit_rx.sv tests/unit/egress/tb_link_pkg.sv tests/unit/egress/tb_credit_rx.sv
icarus tb_lvds_tx sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v rtl/shell/lvds/tm_lvds_tx.sv tests/unit/egress/tb_lvds_tx.sv

exit $failed
