#!/usr/bin/env bash
# Flash controller harness: the flash model's own checks, register cases, slot updates by the
# host tool, and planted faults
# usage: run.sh [quick | slot]
# quick leaves out the whole-slot update and the planted faults, for tests/mutation/faults.csv;
# slot runs only the whole-slot update, for example of a routed build through FLASH_NEW_A_CONFIG
set -u
cd "$(dirname "$0")/../../.."
out=build/flash/unit
mkdir -p "$out"
failed=0
quick=${1:-}
python=${PYTHON:-python3}

sources="rtl/common/tm_pkg.sv rtl/common/tm_sync_bit.sv rtl/shell/ingress/tm_mdio.sv
  rtl/shell/regs/tm_shell_regs.sv rtl/shell/flash/tm_flash_ctrl.sv sim/ecp5/USRMCLK.v"
bench="tb/spi_flash_model.sv tests/unit/flash/tb_flash.sv"

# build NAME SOURCES...
build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 2 -Itb -Itests/unit/flash \
    --top-module tb_flash -Mdir "$out/$1" -o tb_flash "${@:2}" $bench > "$out/$1.build.log" 2>&1 ||
    { echo "FAIL  build $1 (see $out/$1.build.log)"; failed=1; }
}

# plant NAME FILE PERL-EXPRESSION: a copy of the sources with one file changed
plant() {
  rm -rf "$out/$1/src"
  mkdir -p "$out/$1/src"
  cp --parents $sources "$out/$1/src/"
  perl -0pi -e "$3" "$out/$1/src/$2"
  if cmp -s "$2" "$out/$1/src/$2"; then
    echo "FAIL  fault $1 does not apply to $2"; failed=1
  fi
  build "$1" $(for f in $sources; do echo "$out/$1/src/$f"; done)
}

# The flash model alone, each of its checks seen to fail
mkdir -p "$out/model"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY -j 2 --top-module tb_flash_model \
  -Mdir "$out/model" -o tb_flash_model tb/spi_flash_model.sv tests/unit/flash/tb_flash_model.sv \
  > "$out/model.build.log" 2>&1 || { echo "FAIL  build model (see $out/model.build.log)"; failed=1; }
for entry in "good|" "cs_high|chip select high for 30.0 ns" "busy|command 0x06 while busy" \
             "no_wel|page program at 0x000000 without write enable" "mode3|clock high (mode 0)" \
             "fast|clock period 16.0 ns" "setup|MOSI set up 0.0 ns"; do
  IFS='|' read -r name text <<< "$entry"
  log="$out/model_$name.log"
  timeout 120 "$out/model/tb_flash_model" +case=$name > "$log" 2>&1
  if [ -z "$text" ]; then
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then echo "pass  model $name"
    else echo "FAIL  model $name (see $log)"; failed=1; fi
  elif grep -q "^PASS" "$log" || ! grep -q -- "$text" "$log"; then
    echo "FAIL  model $name: the model did not report it (see $log)"; failed=1
  else
    echo "pass  model $name (caught: $(grep -m1 -o -- "$text" "$log"))"
  fi
done

# Images: the card's flash before the update, and the slot A image of another design
sh tests/unit/flash/make_images.sh "$out/images" ${FLASH_NEW_A_CONFIG:-} > "$out/images.log" 2>&1 ||
  { echo "FAIL  images (see $out/images.log)"; failed=1; }
images=$out/images

build good $sources

if [ -z "$quick" ]; then
  # The initial poll takes a busy part for idle
  plant no_poll rtl/shell/flash/tm_flash_ctrl.sv 's/if \(flash_status\[0\]\) begin/if (flash_status[0] && final_poll) begin/'

  # The golden range ends at 0x5FFFFF
  plant golden_half rtl/shell/flash/tm_flash_ctrl.sv 's/address\[23:22\] == 2\x27b01/address[23:21] == 3\x27b010/'

  # A PROGRAM or ERASE leaves the unlock armed
  plant unlock_kept rtl/shell/flash/tm_flash_ctrl.sv 's/if \(access_wdata\[2:0\] == OP_PROGRAM \|\| access_wdata\[2:0\] == OP_ERASE\) armed <= 1\x27b0;//'

  # The CRC of a command starts from the last one's
  plant crc_carry rtl/shell/flash/tm_flash_ctrl.sv 's/poll_timer      <= \x270;\n(\s*)crc             <= \x271;/poll_timer      <= \x270;/'

  # The page program poll gets the erase limit
  plant program_limit rtl/shell/flash/tm_flash_ctrl.sv 's/poll_timer >= PROGRAM_LIMIT/poll_timer >= ERASE_LIMIT/'

  # The page goes out with its second and third byte of each word swapped
  plant byte_order rtl/shell/flash/tm_flash_ctrl.sv 's/shift      <= next_word;/shift      <= {next_word[31:24], next_word[15:8], next_word[23:16], next_word[7:0]};/'
fi

# run_case NAME BUILD TEXT PLUSARGS...: a register case, passing (TEXT empty) or caught by TEXT
run_case() {
  local name=$1 binary=$out/$2/tb_flash text=$3
  local log="$out/$name.log"
  shift 3
  if [ ! -x "$binary" ]; then echo "FAIL  $name: not built"; failed=1; return; fi
  timeout 1200 "$binary" "$@" > "$log" 2>&1
  verdict "$name" "$text" "$log"
}

verdict() {
  local name=$1 text=$2 log=$3
  if [ -z "$text" ]; then
    if grep -q "^PASS" "$log" && ! grep -q "^FAIL\|%Error" "$log"; then
      echo "pass  $name: $(grep -m1 '^PASS' "$log")"
    else
      echo "FAIL  $name (see $log)"; grep "^FAIL\|%Error\|flash_update\|check_flash\|flash_expect" "$log" | head -5; failed=1
    fi
  elif ! grep -q "^FAIL\|%Error" "$log" || ! grep -q -- "$text" "$log"; then
    echo "FAIL  $name: the planted fault was not caught (see $log)"; failed=1
  else
    echo "pass  $name (fault caught: $(grep -m1 -- "$text" "$log" | cut -c1-140))"
  fi
}

# update NAME BUILD TEXT TOOL-ARGUMENTS... -- PLUSARGS...: the host tool on the harness's pipes,
# then the flash dump compared with what the tool should have written
update() {
  local name=$1 binary=$out/$2/tb_flash text=$3
  local log="$out/$name.log" base="$out/$name.pipe"
  shift 3
  local tool=() plusargs=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do tool+=("$1"); shift; done
  [ $# -gt 0 ] && shift
  plusargs=("$@")
  if [ ! -x "$binary" ]; then echo "FAIL  $name: not built"; failed=1; return; fi
  rm -f "$base.req" "$base.ack" "$out/$name.dump" "$out/$name.json"
  mkfifo "$base.req" "$base.ack"
  timeout 900 $python tools/flash_update.py "${tool[@]}" --pipe "$base" --report "$out/$name.json" > "$log.tool" 2>&1 &
  local tool_pid=$!
  timeout 900 "$binary" +case=update +pipe="$base" +flash_image="$images/initial.bin" \
    +flash_dump="$out/$name.dump" "${plusargs[@]}" > "$log" 2>&1 &
  local sim_pid=$!
  wait $tool_pid
  local tool_status=$?
  # A tool that stopped before it opened the pipes leaves the harness waiting for requests
  $python -c 'import os, sys
try:
    handle = os.open(sys.argv[1], os.O_WRONLY | os.O_NONBLOCK)
    os.write(handle, b"end\n")
except OSError:
    pass' "$base.req"
  wait $sim_pid
  cat "$log.tool" >> "$log"
  [ $tool_status -eq 0 ] || echo "FAIL flash_update exit $tool_status" >> "$log"
  if [ -f "$out/$name.dump" ]; then
    check_dump "$name" "${tool[@]}" >> "$log" 2>&1 || echo "FAIL the flash after the update" >> "$log"
  else
    echo "FAIL no flash dump" >> "$log"
  fi
  verdict "$name" "$text" "$log"
}

# expect NAME TEXT: the case was reached as its log shows
expect() {
  if ! grep -q -- "$2" "$out/$1.log"; then
    echo "FAIL  $1: '$2' not in its log, so its case was not reached"; failed=1
  fi
}

# The dump against the flash before and the tool's ranges, and for a whole slot A the flash
# check against the slot's build with every other byte unchanged
check_dump() {
  local name=$1
  shift
  local image=$1 slot=0x000000 ranges=()
  shift
  while [ $# -gt 0 ]; do
    case $1 in
      --slot) case $2 in a) slot=0x000000;; golden) slot=0x400000;; b) slot=0x800000;; *) slot=$2;; esac; shift 2;;
      --range) ranges+=(--range "$2"); shift 2;;
      *) shift;;
    esac
  done
  $python tb/flash_expect.py "$out/$name.dump" --before "$images/initial.bin" --image "$image" --slot $slot \
    "${ranges[@]}" || return 1
  if [ ${#ranges[@]} -eq 0 ] && [ $slot = 0x000000 ]; then
    $python tools/check_flash.py "$out/$name.dump" --flash-mbit 128 --freq 38.8 --jump 0x400000 \
      --release 1.4 --image "a:0x000000:0x800000:$images/new_a.bit" --slot-bytes 0x400000 --unchanged "$images/initial.bin" \
      --work "$out/$name.check" --out "$out/$name.flash.md" || return 1
  fi
}

img=$images/new_a.img
part=(--range 0:0x800 --range 0x10000:0x800)

if [ "$quick" = slot ]; then
  update update_full good "" "$img" --slot a -- +limit_ns=2.0e9
  exit $failed
fi

run_case ops good ""  +case=ops
run_case protect good "" +case=protect
run_case busy good "" +case=busy
run_case poll good "" +case=poll
run_case timeout_program good "" +case=timeout_program
update update_reset_program good "" "$img" --slot a "${part[@]}" -- +fault=reset +fault_on=program +fault_count=3
expect update_reset_program "fault reset met program"
expect update_reset_program "lost, the controller was reset"
update update_reset_erase good "" "$img" --slot a "${part[@]}" -- +fault=reset +fault_on=erase +fault_count=2 \
  +flash_erase_ns=200000
expect update_reset_erase "fault reset met erase"
expect update_reset_erase "lost, the controller was reset"
update update_power_erase good "" "$img" --slot a "${part[@]}" -- +fault=power +fault_on=erase +fault_count=2 \
  +flash_erase_ns=200000 +fault_into_ns=100000
expect update_power_erase "fault power met erase"
expect update_power_erase "power lost"
update update_corrupt good "" "$img" --slot a "${part[@]}" -- +fault=corrupt +fault_on=program +fault_count=12
expect update_corrupt "left one bit unprogrammed"
expect update_corrupt "block 0x010000: CRC of"
update update_golden good "" "$images/new_golden.img" --slot golden --unlock-golden "${part[@]}" --
update update_b good "" "$images/new_b.img" --slot b "${part[@]}" --
if [ -z "$quick" ]; then
  update update_full good "" "$img" --slot a -- +limit_ns=2.0e9
  run_case timeout_first_poll good "" +case=timeout_first_poll +limit_ns=6.0e9

  run_case no_poll no_poll "while busy" +case=poll
  run_case golden_half golden_half "PROGRAM at the golden slot's last page" +case=protect
  run_case unlock_kept unlock_kept "a second PROGRAM after one unlock" +case=protect
  run_case crc_carry crc_carry "CRC of no bytes reads" +case=ops
  run_case program_limit program_limit "still busy" +case=timeout_program +limit_ns=30.0e6
  update update_byte_order byte_order "failed 4 times" "$img" --slot a "${part[@]}" --
fi

exit $failed
