#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${LATENCY_BUILD:-build/latency}
design=designs/tagger.json
tagger=rtl/tagger/djt_tagger.sv
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# TOOLS
for tool in verilator make jq timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "latency FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$cell_model" ]; then
  echo "latency FAIL: kit cell model $cell_model not found"
  exit 1
fi

status=0

# BOUNDS
# No assertion spans the whole track path, so it is counted as the broadcast assertion's
# depth plus the registers on either side: the port skid and the trim register before it,
# the engine input register and the bank write after it.
front_cycles=2
engine_cycles=2
track_limit=8
result_limit=6

# Prints the single $past depth that the assertions on these signals use, or nothing.
past_depth() {
  local depths
  depths=$(grep -oE "\\\$past\\($1, *[0-9]+\\)" "$tagger" | sed -E 's/.*, *([0-9]+)\)$/\1/' | sort -u)
  if [ "$(grep -c . <<< "$depths")" -eq 1 ]; then
    echo "$depths"
  fi
}

broadcast_cycles=$(past_depth 'trim[01]_(valid|data)')
result_cycles=$(past_depth 'engine_score_(valid|data)\[e\]')

if [ -z "$broadcast_cycles" ] || [ -z "$result_cycles" ]; then
  echo "latency FAIL: no single latency found in the assertions of $tagger"
  status=1
else
  track_cycles=$((front_cycles + broadcast_cycles + engine_cycles))
  echo "track path: $track_cycles cycles from trk*_data to the bank write in every engine" \
       "($front_cycles to the trim register, $broadcast_cycles asserted to the engine pins," \
       "$engine_cycles in the engine), limit $track_limit"
  echo "result path: $result_cycles cycles from score_valid to tag_valid with tag_ready high," \
       "asserted, limit $result_limit"
  if [ "$track_cycles" -gt "$track_limit" ]; then
    echo "latency FAIL: track path of $track_cycles cycles is over the specification's $track_limit"
    status=1
  fi
  if [ "$result_cycles" -gt "$result_limit" ]; then
    echo "latency FAIL: result path of $result_cycles cycles is over the specification's $result_limit"
    status=1
  fi
fi

# BUILD
mkdir -p "$build"
rtl_files=$(jq -r '.files[]' "$design")
bench_files=$(jq -r '.bench.files[]' "$design")
bench_top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")

# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -j 4 --timescale "$timescale" \
    -Wno-SPECIFYIGN -Wno-ZERODLY --top-module "$bench_top" --Mdir "$build/obj" -o "$bench_top" \
    $bench_files $rtl_files models/*.v "$cell_model" > "$build/build.log" 2>&1; then
  echo "latency FAIL: build failed, see $build/build.log"
  grep -m 1 '%Error' "$build/build.log"
  exit 1
fi

# RUNS
runs=0
passed=0

while read -r plusargs; do
  runs=$((runs + 1))
  name=$(sed -E 's/\+[a-z_]+=//g; s/ +/_/g' <<< "$plusargs")
  log=$build/$name.log

  # shellcheck disable=SC2086
  timeout 300 "$build/obj/$bench_top" $plusargs +period_ns=0.889 +verilator+quiet \
    > "$log" 2>&1
  code=$?

  # Verilator reports $finish after the bench's own last line, so that report is set aside.
  last=$(grep -vE '^- .*: Verilog \$finish$' "$log" | tail -n 1)
  failed_assertions=$(grep -c 'Assertion failed' "$log")

  if [ "$failed_assertions" -ne 0 ]; then
    echo "FAIL $plusargs: $failed_assertions assertion failures, see $log"
    grep -m 3 'Assertion failed' "$log"
    status=1
  elif [ "$code" -ne 0 ]; then
    echo "FAIL $plusargs: simulation exit code $code, see $log"
    status=1
  elif [ "$last" != "BENCH PASS" ]; then
    echo "FAIL $plusargs: last line is '$last', see $log"
    status=1
  else
    echo "PASS $plusargs"
    passed=$((passed + 1))
  fi
done < <(jq -r '.bench.plusargs[]' "$design")

if [ "$runs" -eq 0 ]; then
  echo "latency FAIL: no bench runs listed in $design"
  exit 1
fi

if [ "$status" -eq 0 ]; then
  echo "latency PASS: $passed of $runs runs"
elif [ "$passed" -eq "$runs" ]; then
  echo "latency FAIL: every run passed, but a latency is over the specification's limit"
else
  echo "latency FAIL: $passed of $runs runs passed"
fi
exit $status
