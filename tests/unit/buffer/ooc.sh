#!/bin/sh
# Out-of-context synthesis and place-and-route of tm_buffer
# usage: ooc.sh [seed ...]   (default seed 1; seeds run side by side)
# The forwarded-clock ODDRX1F cells and the DQ tristate buffers are removed and the IO flops
# left in the fabric, because all of them need a real pad.
set -e
cd "$(dirname "$0")/../../.."
out=${BUFFER_OOC_DIR:-build/buffer/ooc}
mkdir -p $out

files="rtl/common/tm_pkg.sv rtl/common/tm_sdpram.sv rtl/common/tm_reset_sync.sv rtl/common/tm_sync_bit.sv rtl/common/tm_reg_slice.sv
rtl/common/tm_async_fifo.sv rtl/shell/buffer/tm_buffer_pkg.sv rtl/shell/buffer/tm_buffer_ram.sv rtl/shell/buffer/tm_lut_fifo.sv
rtl/shell/buffer/tm_bram_fifo.sv rtl/shell/buffer/tm_push_fifo.sv rtl/shell/buffer/tm_push_sender.sv rtl/shell/buffer/tm_sdram_io.sv rtl/shell/buffer/tm_sdram_ctrl.sv
rtl/shell/buffer/tm_buffer_port.sv rtl/shell/buffer/tm_buffer.sv"

yosys -l $out/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --allow-use-before-declare $(echo $files); synth_ecp5 -nowidelut -top tm_buffer; delete t:ODDRX1F t:\$_TBUF_; setattr -unset syn_useioff t:TRELLIS_FF; write_json $out/tm_buffer.json" > /dev/null

# Logic depth between the units, from the netlist
status=0
if ! python3 tests/unit/buffer/interface_check.py $out/tm_buffer.json > $out/interfaces.md; then
  echo "interface check: FAIL (see $out/interfaces.md)"; status=1
fi
tail -1 $out/interfaces.md

seeds=${*:-1}
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
    --json $out/tm_buffer.json --freq 165 --seed $seed --report $out/report$seed.json \
    -l $out/pnr$seed.log > /dev/null 2>&1 &
done
wait

for seed in $seeds; do
  if ! grep -q "Max frequency for clock *'sys_clk'" $out/pnr$seed.log; then
    echo "seed $seed: no timing report (see $out/pnr$seed.log)"; status=1
  fi
  grep -E "Max frequency" $out/pnr$seed.log | tail -2 | sed "s/^/seed $seed: /"
done
grep -E "TRELLIS_COMB:|DP16KD:|TRELLIS_FF:|TRELLIS_RAMW:" $out/pnr$(echo $seeds | cut -d' ' -f1).log | tail -4
exit $status
