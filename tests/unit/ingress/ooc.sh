#!/bin/bash
# Out-of-context timing of one ingress port on the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/../../.."

freq=${1:-165}
seed=${2:-1}
out=${INGRESS_OOC_DIR:-build/ingress/ooc}/seed$seed
mkdir -p "$out"

# The library cells go through read_slang, because a cell read with read_verilog -lib loses
# its parameters and the input delays set DEL_VALUE.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib +/ecp5/cells_io.vh
  read_slang -v $cells rtl/common/tm_pkg.sv rtl/common/tm_reset_sync.sv \
    rtl/common/tm_sdpram_dc.sv rtl/common/tm_reg_slice.sv rtl/shell/ingress/tm_ingress_fifo.sv \
    rtl/shell/ingress/tm_ingress_rx.sv rtl/shell/ingress/tm_ingress_port.sv \
    tests/unit/ingress/ooc_top.sv --top ooc_ingress_port
  synth_ecp5 -nowidelut -top ooc_ingress_port -json $out/tm_ingress_port.json
  tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
  --freq "$freq" --seed "$seed" --json "$out/tm_ingress_port.json" \
  --report "$out/report.json" --log "$out/pnr.log"

grep -E "Max frequency for clock|TRELLIS_COMB|DP16KD|TRELLIS_FF" "$out/pnr.log" | tail -5
