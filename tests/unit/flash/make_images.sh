#!/bin/sh
# Flash images for the flash controller harness, from small LFE5U-85F designs
# usage: make_images.sh OUT_DIR [NEW_A_CONFIG]
# NEW_A_CONFIG is the design written into slot A, by default tests/cases/flash/small85.config;
# a routed build's tm.config (make pnr-a) can take its place.
set -eu
out=$1
new_a=${2:-tests/cases/flash/small85.config}
mkdir -p "$out"

# The three images of the card before the update: the flash check's LFE5U-25F cases moved to
# the LFE5U-85F
for image in a b golden; do
  sed 's/^\.device LFE5U-25F$/.device LFE5U-85F/' "tests/cases/flash/$image.config" > "$out/$image.config"
  grep -q '^\.device LFE5U-85F$' "$out/$image.config"
done
flow/flash.sh "$out/before" 128 38.8 0x400000 0x800000 14 "$out/a.config" "$out/b.config" "$out/golden.config" > /dev/null
cp "$out/before/tm_flash.bin" "$out/initial.bin"

# The per-slot images of the new design that make flash writes, one for each slot, and the
# build bitstream of slot A's, marked for JTAG as flow/pnr.sh does
flow/flash.sh "$out/after" 128 38.8 0x400000 0x800000 14 "$new_a" "$out/b.config" "$out/golden.config" > /dev/null
cp "$out/after/slot_000000_a.bin" "$out/new_a.img"
cp "$out/after/slot_800000_b.bin" "$out/new_b.img"
cp "$out/after/slot_400000_golden.bin" "$out/new_golden.img"
ecppack --compress --usercode $((0x544D14AF)) "$new_a" "$out/new_a.bit"
echo "images in $out: new slot A image $(wc -c < "$out/new_a.img") bytes"
