#!/bin/bash
# Scan flush of a level's final netlists: usage run.sh LEVEL NETLIST... (the top's first, then the partition's)
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCRIPTS=$ROOT/scripts/scan_flush
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_DIR=${BUILD_DIR:-$ROOT/build/scan_flush}
JOBS=${FLUSH_JOBS:-2}

fail() {
  echo "SCAN FLUSH FAIL ($1)"
  exit 1
}

if [ $# -lt 2 ]; then
  fail "usage: run.sh LEVEL NETLIST..."
fi
LEVEL=$1
shift
WORK=$BUILD_DIR/$LEVEL
MODEL=$ROOT/rtl/models/fakeregfile_128x64.v

# Tools and inputs
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$@" "$MODEL"; do
  [ -s "$file" ] || fail "no $file"
done
rm -rf "$WORK"
mkdir -p "$WORK"

# Cell models
# Yosys writes the models from the kit's Liberty files but leaves out the clock gates,
# whose function is a state table, so their latch model is written here for each ICG cell
# that the netlists use.
LIBS=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for library in $LIBS/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib*; do
  commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$commands write_verilog -noattr $WORK/cells.v" > "$WORK/yosys.log" 2>&1 || fail "cell models, see $WORK/yosys.log"

for cell in $(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$@" | sort -u); do
  cat <<VERILOG
module $cell (input CLK, input ENA, input SE, output GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
VERILOG
done > "$WORK/clock_gates.v"

# Chains from the netlist
start=$SECONDS
FLUSH_LEVEL=$LEVEL FLUSH_DIR=$WORK FLUSH_NETLISTS="$*" FLOW_HOME=$FLOW_HOME \
  openroad -no_init -no_splash -threads $JOBS -exit "$SCRIPTS/trace.tcl" > "$WORK/trace.log" 2>&1
trace_status=$?
grep "^trace:" "$WORK/trace.log"
if [ ! -s "$WORK/chains.svh" ] || [ ! -s "$WORK/level.svh" ]; then
  grep -i "error" "$WORK/trace.log" | head -5
  fail "no chains traced, see $WORK/trace.log"
fi
trace_time=$((SECONDS - start))

# Shift in Verilator
# Each partition module is built once as a hierarchical block, which cut the top's build
# from seven minutes to about three. The C++ is built without optimisation, which
# cuts the build to a third and costs little in a run of a few thousand cycles.
{
  echo '`verilator_config'
  for module in $(grep -ho '^module [A-Za-z0-9_]*' "$@" | cut -d' ' -f2 | grep -vx "$LEVEL"); do
    echo "hier_block -module \"$module\""
  done
} > "$WORK/blocks.vlt"

start=$SECONDS
verilator --binary --timing --hierarchical -j $JOBS -Wno-fatal -Wno-lint -Wno-style \
  --top-module flush_tb -I"$WORK" --Mdir "$WORK/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$WORK/blocks.vlt" \
  "$SCRIPTS/flush_tb.sv" "$@" "$WORK/cells.v" "$WORK/clock_gates.v" "$MODEL" > "$WORK/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  grep "%Error" "$WORK/verilator.log" | head -10
  fail "compile, see $WORK/verilator.log"
fi
build_time=$((SECONDS - start))

start=$SECONDS
"$WORK/obj/Vflush_tb" > "$WORK/flush.log" 2>&1
grep "^chain\|^shift" "$WORK/flush.log"
echo "times: trace $trace_time s, build $build_time s, shift $((SECONDS - start)) s"

failed=""
[ $trace_status -eq 0 ] || failed="trace"
grep -q "^shift: 0 of" "$WORK/flush.log" || failed="${failed:+$failed, }shift"
[ -z "$failed" ] || fail "$failed"
echo "SCAN FLUSH PASS"
