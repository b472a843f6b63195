#!/bin/bash
# Flat timing must fail on constraints with clk_core cut to 400 ps, on a partition SPEF
# that has lost a net, and on constraints without the stream's output delays. The first
# two cases run the slow corner in func mode only, the third in shift mode only.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${FLAT_SELFTEST_OUT:-$ROOT/build/flat/selftest}
PARTITION_SPEF=${FLAT_PARTITION_SPEF:-$ROOT/build/flow/results/asap7/fpt_channel/base/6_final.spef}
rm -rf "$WORK"
mkdir -p "$WORK/sdc"
status=0

# Short period
cp "$ROOT"/flow/fpt_top/*.sdc "$WORK/sdc/"
sed -i 's/-period 888.8 \[get_ports clk_core\]/-period 400 [get_ports clk_core]/' "$WORK/sdc/clock_func.sdc"
if ! grep -q -- '-period 400 \[get_ports clk_core\]' "$WORK/sdc/clock_func.sdc"; then
  echo "selftest: the clk_core period could not be cut"
  exit 1
fi
FLAT_SDC_DIR=$WORK/sdc FLAT_OUT=$WORK/period FLAT_SESSIONS=slow_func \
  "$ROOT/scripts/flat_timing/run.sh" > "$WORK/period.log" 2>&1
result=$?
cat "$WORK/period.log"
if [ $result -ne 0 ] && grep -q "^FAIL slow func: setup slack -" "$WORK/period.log"; then
  echo "selftest: the short period fails as it must"
else
  echo "selftest: the short period was not caught"
  status=1
fi

# Lost net
# The first net of the partition's SPEF is dropped, which leaves its driver unannotated in
# every instance.
awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
  "$PARTITION_SPEF" > "$WORK/partition.spef"
FLAT_PARTITION_SPEF=$WORK/partition.spef FLAT_OUT=$WORK/spef FLAT_SESSIONS=slow_func \
  "$ROOT/scripts/flat_timing/run.sh" > "$WORK/spef.log" 2>&1
result=$?
cat "$WORK/spef.log"
if [ $result -ne 0 ] && grep -q "^FAIL slow func: .*unannotated" "$WORK/spef.log"; then
  echo "selftest: the damaged SPEF fails as it must"
else
  echo "selftest: the damaged SPEF was not caught"
  status=1
fi

# Unconstrained outputs
# Without their output delays the stream's ports are unconstrained endpoints.
rm -rf "$WORK/sdc"
mkdir -p "$WORK/sdc"
cp "$ROOT"/flow/fpt_top/*.sdc "$WORK/sdc/"
sed -i '/^set_output_delay .* \$stream$/d' "$WORK/sdc/ports.sdc"
if grep -q '\$stream$' "$WORK/sdc/ports.sdc"; then
  echo "selftest: the stream's output delays could not be removed"
  exit 1
fi
FLAT_SDC_DIR=$WORK/sdc FLAT_OUT=$WORK/outputs FLAT_SESSIONS=slow_shift \
  "$ROOT/scripts/flat_timing/run.sh" > "$WORK/outputs.log" 2>&1
result=$?
cat "$WORK/outputs.log"
if [ $result -ne 0 ] && grep -q "^FAIL slow shift: [0-9]* unconstrained endpoints" "$WORK/outputs.log"; then
  echo "selftest: the unconstrained outputs fail as they must"
else
  echo "selftest: the unconstrained outputs were not caught"
  status=1
fi

exit $status
