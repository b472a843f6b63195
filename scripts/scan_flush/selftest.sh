#!/bin/bash
# The flush must fail on a damaged copy of a netlist: usage selftest.sh LEVEL NETLIST...
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
WORK=$ROOT/build/scan_flush/selftest
LEVEL=$1
shift
rm -rf "$WORK"
mkdir -p "$WORK"

FLUSH_LEVEL=$LEVEL FLUSH_NETLISTS="$*" DAMAGE_OUT=$WORK/damaged.v FLOW_HOME=$FLOW_HOME \
  openroad -no_init -no_splash -threads 2 -exit "$ROOT/scripts/scan_flush/damage.tcl" > "$WORK/damage.log" 2>&1
grep "^damage:" "$WORK/damage.log"
if [ ! -s "$WORK/damaged.v" ]; then
  tail -5 "$WORK/damage.log"
  echo "selftest: FAIL, no damaged copy"
  exit 1
fi

# Chain 1 must fail in the trace, chain 2 in the shift, and chain 0 must still pass.
BUILD_DIR=$WORK "$ROOT/scripts/scan_flush/run.sh" "$LEVEL" "$WORK/damaged.v" > "$WORK/run.log" 2>&1
status=$?
cat "$WORK/run.log"
if [ $status -ne 0 ] \
  && grep -q "^chain 1: .* trace broken, FAIL" "$WORK/run.log" \
  && grep -q "^chain 2: .* bits wrong .* FAIL" "$WORK/run.log" \
  && grep -q "^chain 0: .* PASS" "$WORK/run.log" \
  && grep -q "^SCAN FLUSH FAIL" "$WORK/run.log"; then
  echo "selftest: the damaged copy fails on chains 1 and 2 as it must"
  exit 0
fi
echo "selftest: FAIL, the damaged copy was not caught"
exit 1
