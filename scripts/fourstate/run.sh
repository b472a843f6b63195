#!/bin/bash
# Four-state run of fpt_top in Icarus, which fails when a control output is unknown after reset
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/fourstate}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD_DIR"

# The kit ships the ICG cells only as RVT models. We take the latch primitive and the cells that
# the RTL names from that file and give them the LVT names, since the function is the same.
CELL_MODEL=$BUILD_DIR/icg_cells.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } /^endprimitive/ && keep { exit }' "$CELLS"
  for cell in $(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[LRS]L\?' "$RTL_DIR"/*.sv | sort -u); do
    base=${cell%_ASAP7_75t_*}
    sed -n "/^module ${base}_ASAP7_75t_R (/,/^endmodule/p" "$CELLS" | sed "s/${base}_ASAP7_75t_R/${cell}/"
  done
} > "$CELL_MODEL"

iverilog -g2012 -o "$BUILD_DIR/fourstate.vvp" -s fourstate_tb \
  "$ROOT/scripts/fourstate/fourstate_tb.sv" "$RTL_DIR"/*.sv "$RTL_DIR/models/fakeregfile_128x64.v" \
  "$CELL_MODEL" > "$BUILD_DIR/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$BUILD_DIR/compile.log" | head -20
  echo "FOURSTATE FAIL (compile)"
  exit 1
fi

vvp -n "$BUILD_DIR/fourstate.vvp" > "$BUILD_DIR/run.log" 2>&1
grep -v "^VCD\|\$finish" "$BUILD_DIR/run.log" | tail -12
grep -q "^FOURSTATE PASS" "$BUILD_DIR/run.log"
