#!/bin/sh
# Place and route one joined image and pack its bitstream
# usage: pnr.sh JOINED_JSON OUT_DIR SEED [extra nextpnr options]
# With TM_SHELL_LOCK set to a lock file, the shell cells are bound to its BELs first.
set -eu
joined=$1
out=$2
seed=$3
shift 3

mkdir -p "$out"
rm -f "$out/report.json" "$out/routed.json" "$out/tm.config" "$out/tm.bit" "$out/shell.placement"

# The commit this image was built from, for the lock and the run records
( git rev-parse --short HEAD && git diff --quiet HEAD -- rtl constraints flow ':!flow/tm_shell.lock' ||
  echo modified ) | paste -sd- > "$out/commit"

TM_SHELL_PLACEMENT="$out/shell.placement"
export TM_SHELL_PLACEMENT

# Placement regions apply when TM_FLOORPLAN names a region file
floorplan=""
[ -n "${TM_FLOORPLAN:-}" ] && floorplan="--pre-place flow/floorplan.py"

# Builds against the lock use the static placer too. It copes with bound cells only when every
# cluster is bound whole, which flow/shell_lock.py checks before placement.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$joined" \
  --lpf constraints/tm_pins.lpf --lpf constraints/tm_timing.lpf \
  --placer "${TM_PLACER:-static}" --seed "$seed" \
  $floorplan --pre-place flow/shell_lock.py --post-route flow/shell_lock.py \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  --textcfg "$out/tm.config" \
  -l "$out/pnr.log" -q "$@" || status=$?

# nextpnr also fails on a missed clock target or hold violation after it has written the routed design. That
# verdict belongs to the report, so only other errors stop the stage here.
if [ ! -s "$out/routed.json" ] || [ ! -s "$out/shell.placement" ] ||
   grep '^ERROR:' "$out/pnr.log" | grep -v 'Max frequency for clock' | grep -qv 'Hold/min time violation'; then
  echo "pnr.sh: nextpnr failed with status $status, see $out/pnr.log" >&2
  exit 1
fi

# The USERCODE names the image and the release, with slot F because this image is for JTAG
: "${TM_USERCODE:?pnr.sh: TM_USERCODE is not set}"
ecppack --compress --usercode $((TM_USERCODE)) "$out/tm.config" "$out/tm.bit"
