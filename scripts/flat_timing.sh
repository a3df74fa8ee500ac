#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-build/lib}
export FLAT_DIR=${FLAT_DIR:-build/flat}
export SDC_DIR=${SDC_DIR:-constraints/tagger}
export FLAT_VIEWS=$FLAT_DIR/views
ENGINE_DIR=${ENGINE_DIR:-build/engine}
TAGGER_DIR=${TAGGER_DIR:-build/tagger}
NUM_THREADS=${NUM_THREADS:-4}

# SOURCE DATABASES
# Each level's latest database: each after its ECO or its route, the tagger also after its
# repair round or with its clock tree, else both as placed.
if [[ -f $ENGINE_DIR/eco.odb ]]; then
  engine_source=eco
elif [[ -f $ENGINE_DIR/final.odb ]]; then
  engine_source=final
else
  engine_source=placed
fi
if [[ -f $TAGGER_DIR/repair.odb ]]; then
  tagger_source=repair
elif [[ -f $TAGGER_DIR/eco.odb ]]; then
  tagger_source=eco
elif [[ -f $TAGGER_DIR/final.odb ]]; then
  tagger_source=final
elif [[ -f $TAGGER_DIR/cts.odb ]]; then
  tagger_source=cts
else
  tagger_source=placed
fi
if [[ $engine_source == placed || $tagger_source == placed ]]; then
  engine_source=placed
  tagger_source=placed
fi
describe() {
  case $1 in
    repair|eco|final) echo "extracted by OpenRCX from the routed database" ;;
    *) echo "estimated from the placement (estimate_parasitics -placement)" ;;
  esac
}
parasitics="engine $(describe $engine_source), tagger $(describe $tagger_source)"
if [[ $tagger_source == placed ]]; then
  clocks="ideal, since neither level has a clock tree yet"
else
  clocks="propagated through both levels' trees"
fi
export FLAT_SOURCE=$tagger_source
for input in "$ENGINE_DIR/$engine_source.odb" "$TAGGER_DIR/$tagger_source.odb" "$SDC_DIR/func.sdc" "$SDC_DIR/shift.sdc"; do
  if [[ ! -r $input ]]; then
    echo "flat timing: cannot read $input" >&2
    exit 1
  fi
done

rm -rf "$FLAT_DIR"
mkdir -p "$FLAT_VIEWS" "$FLAT_DIR/logs"

# Runs sessions in the background, at most one a thread.
running=0
failed=0
start() {
  local log=$1
  shift
  if (( running >= NUM_THREADS )); then
    wait -n || failed=1
    running=$((running - 1))
  fi
  "$@" > "$FLAT_DIR/logs/$log.log" 2>&1 &
  running=$((running + 1))
}
finish() {
  while (( running > 0 )); do
    wait -n || failed=1
    running=$((running - 1))
  done
}

# LEVEL VIEWS
for level in engine tagger; do
  directory=${level^^}_DIR
  source_name=${level}_source
  FLAT_STEP=views FLAT_LEVEL=$level FLAT_SOURCE=${!source_name} FLAT_DB=${!directory}/${!source_name}.odb \
    start "views_$level" openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
done
finish
if (( failed )); then
  tail -n 20 "$FLAT_DIR"/logs/views_*.log >&2
  echo "flat timing: the level views could not be written" >&2
  exit 1
fi

# TIMING
for mode in func shift; do
  for corner in slow fast; do
    FLAT_STEP=timing FLAT_MODE=$mode FLAT_CORNER=$corner \
      start "${mode}_$corner" sta -no_init -exit -threads 1 scripts/flat_timing.tcl
  done
done
finish

# REPORT
{
  echo "Flat timing of djt_tagger with eight djt_engine instances"
  echo "Databases: $ENGINE_DIR/$engine_source.odb, $TAGGER_DIR/$tagger_source.odb"
  echo "Parasitics: $parasitics"
  echo "Clocks: $clocks"
  echo "Tables of each engine port's budget and flat slack: $FLAT_DIR/*/port_budgets.rpt"
  echo
  for mode in func shift; do
    for corner in slow fast; do
      summary=$FLAT_DIR/${mode}_$corner/summary.txt
      if [[ -f $summary ]]; then
        cat "$summary"
      else
        log=$FLAT_DIR/logs/${mode}_$corner.log
        echo "$mode $corner: no result ($(grep -m1 '^Error' "$log" || echo "see $log"))"
      fi
    done
  done
} | tee "$FLAT_DIR/report.txt"

if (( failed )); then
  echo "flat timing: FAIL" >&2
  exit 1
fi
echo "flat timing: PASS"
