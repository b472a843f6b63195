#!/bin/bash
# Flat timing of fpt_top and its eight partitions at both corners and in both modes, at the
# 1.125 GHz grade or, with FLAT_GRADE=_1200, at the 1.2 GHz grade
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RESULTS=$ROOT/build/flow/results/asap7
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$RESULTS/fpt_top/base/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$RESULTS/fpt_top/base/6_final.spef}
export FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-$RESULTS/fpt_channel/base/6_final.v}
export FLAT_PARTITION_SPEF=${FLAT_PARTITION_SPEF:-$RESULTS/fpt_channel/base/6_final.spef}
export FLAT_SDC_DIR=${FLAT_SDC_DIR:-$ROOT/flow/fpt_top}
export FLAT_GRADE=${FLAT_GRADE:-}
case $FLAT_GRADE in
  "") GRADE_NAME="1.125 GHz" ;;
  _1200) GRADE_NAME="1.2 GHz" ;;
  *) echo "FAIL: unknown grade $FLAT_GRADE"; exit 1 ;;
esac
OUT=${FLAT_OUT:-$ROOT/build/flat/report}
THREADS=${FLAT_THREADS:-2}
SESSIONS=${FLAT_SESSIONS:-slow_func slow_shift fast_func fast_shift}

# Sessions
# They run side by side, each in about 4 GB.
rm -rf "$OUT"
for session in $SESSIONS; do
  mkdir -p "$OUT/$session"
  FLAT_CORNER=${session%_*} FLAT_MODE=${session#*_} FLAT_SESSION_OUT=$OUT/$session \
    sta -no_init -no_splash -threads "$THREADS" -exit "$ROOT/scripts/flat_timing/session.tcl" \
    > "$OUT/$session/session.log" 2>&1 &
done
wait

# Summary
status=0
{
  printf "%-6s %-6s %10s %12s %10s %12s %14s\n" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained
  for session in $SESSIONS; do
    row=$OUT/$session/row.txt
    if [ -s "$row" ]; then
      awk '{ printf "%-6s %-6s %10s %12s %10s %12s %14s\n", $1, $2, $3, $4, $5, $6, $7 }' "$row"
    else
      printf "%-6s %-6s %10s\n" "${session%_*}" "${session#*_}" "no result"
    fi
  done
  echo "Grade: $GRADE_NAME. Times in ps. Paths and logs: $OUT/CORNER_MODE/"
} | tee "$OUT/summary.txt"

# Every warning fails the session, since the SPEF reader reports a net, pin or instance
# that it can't match only by a warning.
for session in $SESSIONS; do
  name="${session%_*} ${session#*_}"
  log=$OUT/$session/session.log
  row=$OUT/$session/row.txt
  if grep -q -E "^(Warning|Error)" "$log"; then
    grep -E "^(Warning|Error)" "$log" | head -5 | sed "s/^/FAIL $name: /"
    status=1
  fi
  if [ ! -s "$row" ]; then
    grep "^FAIL" "$log" || echo "FAIL $name: no result, see $log"
    status=1
    continue
  fi
  if ! awk -v number='^-?[0-9]+(\\.[0-9]+)?$' \
      'NF == 7 && $3 ~ number && $4 ~ number && $5 ~ number && $6 ~ number && $7 ~ /^[0-9]+$/ { found = 1 }
       END { exit !found }' "$row"; then
    echo "FAIL $name: figures can't be read in $row"
    status=1
    continue
  fi
  awk '$3 < 0 { print "FAIL " $1 " " $2 ": setup slack " $3 " ps" }
       $5 < 0 { print "FAIL " $1 " " $2 ": hold slack " $5 " ps" }
       $7 > 0 { print "FAIL " $1 " " $2 ": " $7 " unconstrained endpoints" }' "$row" | grep . && status=1
done

if [ $status -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
