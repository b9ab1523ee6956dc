#!/bin/sh
# Out-of-context synthesis and place-and-route of tm_buffer
# The forwarded-clock ODDRX1F cells and the DQ tristate buffers are removed and the IO flops
# left in the fabric, because all of them need a real pad.
set -e
cd "$(dirname "$0")/../../.."
out=build/buffer/ooc
mkdir -p $out

files="rtl/common/tm_pkg.sv rtl/common/tm_sdpram.sv rtl/common/tm_reset_sync.sv rtl/common/tm_sync_bit.sv
rtl/common/tm_async_fifo.sv rtl/shell/buffer/tm_buffer_pkg.sv rtl/shell/buffer/tm_lut_fifo.sv
rtl/shell/buffer/tm_bram_fifo.sv rtl/shell/buffer/tm_sdram_io.sv rtl/shell/buffer/tm_sdram_ctrl.sv
rtl/shell/buffer/tm_buffer_port.sv rtl/shell/buffer/tm_buffer.sv"

yosys -l $out/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --allow-use-before-declare $(echo $files); synth_ecp5 -nowidelut -top tm_buffer; delete t:ODDRX1F t:\$_TBUF_; setattr -unset syn_useioff t:TRELLIS_FF; write_json $out/tm_buffer.json" > /dev/null

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
  --json $out/tm_buffer.json --freq 165 --seed 1 --report $out/report.json \
  -l $out/pnr.log > /dev/null 2>&1
grep -E "Max frequency|TRELLIS_COMB:|DP16KD:|TRELLIS_FF:|TRELLIS_RAMW:" $out/pnr.log | tail -12
