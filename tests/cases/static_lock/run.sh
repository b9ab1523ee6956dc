#!/bin/sh
# Static placer with cells bound beforehand, one case per kind of bound cell
cd "$(dirname "$0")/../../.."
out=${STATIC_LOCK_DIR:-build/static_lock}
case_dir=tests/cases/static_lock
mkdir -p $out
unset TM_SHELL_LOCK TM_SHELL_PLACEMENT

yosys -q -l $out/synth.log -p "synth_ecp5 -top counters -json $out/counters.json" $case_dir/counters.v || exit 1

place() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $out/counters.json --placer static --seed 1 \
    --pre-place $case_dir/bind.py --post-route $case_dir/bind.py -l $out/$1.log -q > $out/$1.out 2>&1
}

# Free run, whose record the cases bind to
rm -f $out/free.rec
CASE_RECORD=$out/free.rec place free
if [ ! -s $out/free.rec ]; then
  echo "free run: FAIL (see $out/free.log)"; exit 1
fi

# Cells outside clusters and whole clusters must route on their BELs, and nextpnr-ecp5 0.11 is
# expected to abort on every cluster bound in part
status=0
for case in single-lut:routes flop-on-m:routes block-ram:routes clusters:routes paired-flop:aborts \
            paired-lut:aborts chain-member:aborts clusters-less-one:aborts; do
  role=${case%:*}
  expected=${case#*:}
  rm -f $out/$role.rec $out/$role.bound
  CASE_LOCK=$out/free.rec CASE_BOUND=$out/$role.bound CASE_RECORD=$out/$role.rec CASE_BIND=$role place $role
  code=$?
  bound=$(sed -n 's/^bind: //p' $out/$role.out)
  failure=$(grep -m1 -o 'Assertion failure.*\|ERROR: .*' $out/$role.out)
  if [ -z "$bound" ]; then
    echo "$role: FAIL, nothing bound (see $out/$role.out)"; status=1; continue
  fi
  if [ -s $out/$role.rec ]; then
    held=$(grep -cxFf $out/$role.bound $out/$role.rec)
    total=$(wc -l < $out/$role.bound)
    result="routes, $held of $total bound cells on their BELs"
    outcome=routes
    [ "$held" -eq "$total" ] || outcome=moved
  else
    result="exit $code, ${failure:-no record written}"
    outcome=aborts
    echo "$failure" | grep -q 'Assertion failure' || outcome=other
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "$role: $bound, $result"
  else
    echo "$role: FAIL, expected it $expected: $bound, $result"; status=1
  fi
done
exit $status
