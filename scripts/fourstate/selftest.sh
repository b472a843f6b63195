#!/bin/bash
# The four-state run must fail on a copy of the RTL whose reset synchronizer never asserts.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=$ROOT/build/fourstate/selftest
rm -rf "$WORK"
mkdir -p "$WORK"
cp -r "$ROOT/rtl" "$WORK/rtl"
cat > "$WORK/rtl/reset_sync.sv" <<'VERILOG'
module reset_sync #(
  parameter bit FIRST = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic first_n
);
  assign reset_n = 1'b1;
  assign first_n = 1'b1;
endmodule
VERILOG

RTL_DIR=$WORK/rtl BUILD_DIR=$WORK "$ROOT/scripts/fourstate/run.sh"
status=$?
if [ $status -ne 0 ] && grep -q "^FOURSTATE FAIL ([0-9]* unknown values)" "$WORK/run.log"; then
  echo "selftest: the broken copy fails as it must"
  exit 0
fi
echo "selftest: the broken copy was not caught"
exit 1
