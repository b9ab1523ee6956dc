#!/bin/sh
# Configuration flash image of variant A, the golden image and variant B, and the per-slot
# images that the field update writes
# usage: flash.sh OUT_DIR FLASH_MBIT FREQ_MHZ GOLDEN_ADDRESS B_ADDRESS A_CONFIG B_CONFIG GOLDEN_CONFIG
set -eu
out=$1
flash_mbit=$2
freq=$3
golden_address=$4
b_address=$5
a_config=$6
b_config=$7
golden_config=$8

mkdir -p "$out"
rm -f "$out"/*.bit "$out"/*.bin "$out"/*.log

# Only the configuration clock is set here. ecpmulti writes every image again, uncompressed and
# without an SPI mode command, with its own boot address and the multiboot flag, and keeps the
# clock from control register 0.
ecppack --freq "$freq" "$a_config" "$out/a.bit"
ecppack --freq "$freq" "$b_config" "$out/b.bit"
ecppack --freq "$freq" "$golden_config" "$out/golden.bit"

# ecpmulti gives every image the address of the next one and the last one 0, and it always puts
# the golden image second. We want A and B to boot each other and the golden image to boot
# address 0, so three runs each give the right copy of some images and they are spliced.
multi() {
  name=$1
  shift
  ecpmulti --flashsize "$flash_mbit" "$@" --output "$out/$name.bin" > "$out/$name.log" 2>&1 ||
    { echo "flash.sh: ecpmulti failed, see $out/$name.log" >&2; exit 1; }
  grep '^Processing' "$out/$name.log"
}
multi variants --input "$out/a.bit" --input "$out/b.bit" --address "$b_address"
multi golden --input "$out/a.bit" --input "$out/golden.bit" --address "$golden_address"
multi jump --input "$out/a.bit" --golden "$out/golden.bit" --goldenaddr "$golden_address" \
  --input "$out/b.bit" --address "$b_address"
multi swapped --input "$out/b.bit" --input "$out/a.bit" --address "$b_address"

# Variant A and B from the first run, the golden image from the second, the jump command from
# the third
block=65536
cp "$out/jump.bin" "$out/tm_flash.partial"
dd if="$out/variants.bin" of="$out/tm_flash.partial" bs=$block conv=notrunc status=none
dd if="$out/golden.bin" of="$out/tm_flash.partial" bs=$block conv=notrunc status=none \
  skip=$((golden_address / block)) seek=$((golden_address / block)) count=$(((b_address - golden_address) / block))
mv "$out/tm_flash.partial" "$out/tm_flash.bin"

# Per-slot images: the bytes from the slot's address up to the last byte of its image that is
# not 0xFF, each cut from the run that gives the image its boot address
flash_bytes=$((flash_mbit * 131072))
slot() {
  python3 -c 'import sys; data = open(sys.argv[1], "rb").read()[int(sys.argv[2]):int(sys.argv[3])]
open(sys.argv[4], "wb").write(data.rstrip(b"\xff"))' \
    "$out/$1.bin" $(($2)) $(($3)) "$out/slot_$(printf %06x $(($2)))_$4.bin"
}
slot variants 0 "$b_address" a
slot variants "$b_address" "$flash_bytes" b
slot swapped 0 "$b_address" b
slot swapped "$b_address" "$flash_bytes" a
slot golden "$golden_address" "$b_address" golden
ls "$out"/slot_*.bin
