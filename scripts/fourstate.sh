#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${FOURSTATE_BUILD:-build/fourstate}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# TOOLS
for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "fourstate FAIL: $tool is not installed"
    exit 1
  fi
done

# The kit's clock-gate model drives its latch from the delayed signals of $setuphold. Icarus
# connects them from version 13 on and leaves them floating before, which gives an X clock.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "fourstate FAIL: Icarus ${version:-of unknown version} is too old for the kit's clock-gate model"
  exit 1
fi
if [ ! -f "$cell_model" ]; then
  echo "fourstate FAIL: kit cell model $cell_model not found"
  exit 1
fi
mkdir -p "$build"

# One build and run of a level's bench. Registers and memories start at X, which is the
# simulator's default, so nothing is initialized here. Concurrent assertions of the RTL
# are dropped because Icarus does not support them; immediate ones stay active.
status=0
run_level() {
  local level=$1
  shift
  local log=$build/$level.log

  if ! iverilog -g2012 -gsupported-assertions -s "fourstate_${level}_tb" -o "$build/$level.vvp" \
      "tests/fourstate/fourstate_${level}_tb.sv" "$@" models/*.v -l "$cell_model" \
      > "$build/$level.build.log" 2>&1; then
    echo "$level FAIL: build failed, see $build/$level.build.log"
    status=1
    return
  fi

  vvp -n "$build/$level.vvp" > "$log" 2>&1
  local code=$?
  local result
  result=$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)
  local errors
  errors=$(grep -c -E '^(ERROR|FATAL)' "$log")

  if [ "$code" -ne 0 ] || [ -z "$result" ]; then
    echo "$level FAIL: simulation ended without a result (exit $code), see $log"
    status=1
    return
  fi

  # An assertion of the RTL that fires fails the level even when the outputs stayed known
  if [ "$errors" -ne 0 ]; then
    case $result in
      PASS*) result="FAIL: $errors assertion errors in the RTL, see $log" ;;
      *) result="$result; $errors assertion errors in the RTL, see $log" ;;
    esac
  fi
  echo "$level $result"
  case $result in
    PASS*) ;;
    *) status=1 ;;
  esac
}

# LEVELS
run_level engine rtl/common/*.sv rtl/engine/*.sv
run_level tagger rtl/common/*.sv rtl/engine/*.sv rtl/tagger/*.sv

exit $status
